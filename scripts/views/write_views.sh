#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
scripts=$root/scripts/views

design=kariba_bf
views=$(realpath -m "${VIEWS_DIR:-build/views}")
work=$(realpath -m "${VIEWS_WORK:-build/views_work}")
results=$(realpath -m "${VIEWS_RESULTS:-build/kariba_bf/results/ihp-sg13g2/kariba_bf/base}")
reports=$(realpath -m "${VIEWS_REPORTS:-build/kariba_bf/reports/ihp-sg13g2/kariba_bf/base}")
signoff=$(realpath -m "${VIEWS_SIGNOFF:-build/signoff/kariba_bf}")
signoff_bist=$(realpath -m "${VIEWS_SIGNOFF_BIST:-build/signoff/kariba_bf_bist}")
revision=${VIEWS_REVISION:-HEAD}
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
modes=(func bist shift)
start=$SECONDS
failed=0

fail() {
  echo "FAIL: $*"
  echo "VIEWS FAILED after $((SECONDS - start)) s"
  exit 1
}

# TOOLS
for tool in openroad sta verilator yosys sha256sum; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
python3 -c "import klayout.db" 2>/dev/null || fail "the klayout Python module can't be imported"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# INPUTS
database=$results/6_final.odb
gds=$results/6_final.gds
for file in "$database" "$gds" "$reports/scan_chains.rpt"; do
  [ -s "$file" ] || fail "no $file"
done
for corner in "${corners[@]}"; do
  [ -s "$signoff/parasitics/$corner.spef" ] || fail "sign-off wrote no $signoff/parasitics/$corner.spef"
done
for folder in "$signoff" "$signoff_bist"; do
  for net in VDD VSS; do
    [ -s "$folder/ir/$net.log" ] || fail "sign-off wrote no drop report $folder/ir/$net.log"
  done
done

# Sign-off's report names the database it judged, and its parasitics and drop reports belong to that one.
# An ECO's report also names the database that its [frozen] table starts from, so the entry is taken
# by its path, not by its file name.
database_sum=$(sha256sum "$database" | cut -d' ' -f1)
for folder in "$signoff" "$signoff_bist"; do
  judged=$(python3 -c '
import json, os, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
print(" ".join(digest for path, digest in inputs.items()
               if os.path.realpath(os.path.join(sys.argv[2], path)) == sys.argv[3]))' \
    "$folder/report.json" "$root" "$(realpath "$database")" 2>/dev/null)
  [ "$judged" = "$database_sum" ] || fail "$folder/report.json does not name $database (sha256 $database_sum)"
done
echo "ok: sign-off in $signoff and $signoff_bist judged $database"

# FOLDERS
# Both folders are emptied first, so each must be a views folder of an earlier run or new.
for folder in "$views" "$work"; do
  if [ -d "$folder" ] && [ -n "$(ls -A "$folder")" ] && [ ! -f "$folder/.views" ]; then
    fail "$folder holds other files"
  fi
  rm -rf "$folder"
  mkdir -p "$folder" || fail "can't make $folder"
  touch "$folder/.views"
done
mkdir -p "$work/logs"

# The constraints, benches and simulation scripts are taken from a commit, not from the working tree.
tree=$work/tree
mkdir -p "$tree"
git -C "$root" archive "$revision" flow/constraints scripts/netsim_bist.sh scripts/netsim_scan.sh \
  scripts/netsim_cells.sh tb tests | tar -x -C "$tree" || fail "can't take the files of $revision"
echo "ok: constraints, benches and simulation scripts of $revision ($(git -C "$root" rev-parse --short "$revision"))"

export VIEWS_DESIGN=$design VIEWS_DIR=$views VIEWS_WORK=$work VIEWS_DB=$database

# A session passes when it exits with 0, prints its PASSED line and gives no warning.
session() {
  local name=$1 tool=$2 script=$3
  local log=$work/logs/$name.log
  local status
  if [ "$tool" = openroad ]; then
    (cd "$tree" && openroad -no_splash -threads 1 -exit "$scripts/$script") >"$log" 2>&1
  else
    (cd "$tree" && sta -no_splash -exit "$scripts/$script") >"$log" 2>&1
  fi
  status=$?
  grep -h -e '^ok: ' -e '^FAIL: ' -e '^  ' "$log"
  if grep -q -E '^(\[WARNING|\[ERROR|Warning|Error)' "$log"; then
    echo "FAIL: $name: warnings or errors in $log"
    grep -m 3 -E '^(\[WARNING|\[ERROR|Warning|Error)' "$log" | sed 's/^/  /'
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q '^PASSED ' "$log"; then
    echo "FAIL: $name ended with status $status and no PASSED line, see $log"
    tail -n 3 "$log" | sed 's/^/  /'
    return 1
  fi
}

check() {
  session "$@" || failed=$((failed + 1))
}

# NETLISTS AND ABSTRACT
session export openroad export.tcl || fail "export"
netlist=$views/$design.v
VIEWS_MACROS=$(awk '$1 ~ /^RM_IHPSG13_/ { print $1 }' "$netlist" | sort -u | tr '\n' ' ')
[ -n "$VIEWS_MACROS" ] || fail "no SRAM macro in $netlist"
export VIEWS_MACROS VIEWS_NETLIST=$netlist

# SIMULATIONS
# The gate-level runs take most of the time and run beside the rest, one after the other: the BIST
# from the pad and from SPI (as sign-off's steps run it), then the scan flush. They run in a process
# group of their own, which is ended if the target stops early.
simulate() {
  NETSIM_BUILD=$work/netsim bash "$tree/scripts/netsim_bist.sh" "$netlist" bist_pad bist_spi \
    >"$work/logs/netsim_bist.log" 2>&1
  echo $? >"$work/logs/netsim_bist.status"
  NETSIM_BUILD=$work/netsim bash "$tree/scripts/netsim_scan.sh" "$netlist" "$reports/scan_chains.rpt" \
    >"$work/logs/netsim_scan.log" 2>&1
  echo $? >"$work/logs/netsim_scan.status"
}
export -f simulate
export work tree netlist reports
setsid bash -c simulate &
simulations=$!
trap 'kill -- -"$simulations" 2>/dev/null' EXIT
trap 'exit 1' INT TERM

# MODE CONSTRAINTS
for mode in "${modes[@]}"; do
  VIEWS_MODE=$mode VIEWS_SDC_SOURCE=flow/constraints/$mode.sdc VIEWS_SDC_OUT=$views/${design}_$mode.sdc \
    VIEWS_FINGERPRINT=$work/sdc_$mode.source.txt session "sdc_$mode" sta mode_sdc.tcl || fail "sdc $mode"
done

# TIMING MODELS
for corner in "${corners[@]}"; do
  VIEWS_CORNER=$corner VIEWS_SPEF=$signoff/parasitics/$corner.spef VIEWS_SDC=$views/${design}_func.sdc \
    session "model_$corner" openroad model.tcl || fail "model $corner"
done

# COPIES
copy() {
  cp "$1" "$views/$2" && cmp -s "$1" "$views/$2" || fail "can't copy $1"
}
copy "$gds" "$design.gds"
for corner in "${corners[@]}"; do
  copy "$signoff/parasitics/$corner.spef" "${design}_$corner.spef"
done
for net in VDD VSS; do
  copy "$signoff/ir/$net.log" "ir_workload_$net.log"
  copy "$signoff_bist/ir/$net.log" "ir_bist_$net.log"
done

# READ-BACK
echo "read-back:"
VIEWS_LEF=$views/$design.lef check lef openroad check_lef.tcl
VIEWS_SUPPLIES=0 check netlist openroad check_netlist.tcl
VIEWS_NETLIST=$views/$design.pg.v VIEWS_SUPPLIES=1 check netlist_supplies openroad check_netlist.tcl
libraries=()
for corner in "${corners[@]}"; do
  libraries+=("$corner" "$views/${design}_$corner.lib")
done
VIEWS_LIBERTY="${libraries[*]}" check liberty sta check_liberty.tcl
for corner in "${corners[@]}"; do
  VIEWS_CORNER=$corner VIEWS_SPEF=$views/${design}_$corner.spef check "spef_$corner" sta check_spef.tcl
done
for mode in "${modes[@]}"; do
  VIEWS_MODE=$mode VIEWS_SDC=$views/${design}_$mode.sdc VIEWS_SDC_OUT=$work/sdc_$mode.again.sdc \
    VIEWS_FINGERPRINT=$work/sdc_$mode.view.txt VIEWS_FINGERPRINT_REFERENCE=$work/sdc_$mode.source.txt \
    check "sdc_${mode}_view" sta mode_sdc.tcl
done

# The GDS must hold one top cell of the die's size, the seal ring (EdgeSeal, 39/0) and fill (datatype 22).
python3 - "$views/$design.gds" "$design" "$views/$design.lef" >"$work/logs/gds.log" 2>&1 <<'EOF'
import re, sys
import klayout.db as db

path, design, lef = sys.argv[1:]
size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", open(lef).read()).groups()]
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    sys.exit(f"FAIL: gds: can't be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"FAIL: gds: top cells {tops}, expected {design}")
top = layout.top_cell()
box = top.dbbox()
if abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
    sys.exit(f"FAIL: gds: {box.width()} x {box.height()} um, the abstract {size[0]} x {size[1]} um")

def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    found = 0
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        found += 1
        iterator.next()
    return found

seal = shapes(39, 0)
fills = {name: shapes(layer, 22) for name, layer in
         [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
          ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]}
empty = [name for name, count in fills.items() if not count]
if not seal or empty:
    sys.exit(f"FAIL: gds: {seal} seal ring shapes, no fill on {empty}")
print(f"ok: gds: top cell {design}, {box.width():.3f} x {box.height():.3f} um, {seal} seal ring shapes, "
      f"fill on {len(fills)} layers ({sum(fills.values())} shapes)")
EOF
gds_status=$?
cat "$work/logs/gds.log"
if [ $gds_status -ne 0 ]; then
  grep -q '^FAIL: ' "$work/logs/gds.log" || echo "FAIL: gds: the read-back ended with status $gds_status"
  failed=$((failed + 1))
fi

# Each drop report must give the worst drop of its net.
for report in "$views"/ir_*.log; do
  drop=$(sed -n 's/^Worstcase IR drop: *\([0-9.e+-]*\) V$/\1/p' "$report")
  percent=$(sed -n 's/^Percentage drop *: *\([0-9.]*\) %$/\1/p' "$report")
  if [ -n "$drop" ] && [ -n "$percent" ] && grep -q '^SCRIPT FINISHED$' "$report"; then
    echo "ok: $(basename "$report"): worst drop $drop V, $percent %"
  else
    echo "FAIL: $(basename "$report") has no complete IR report"
    failed=$((failed + 1))
  fi
done

# SIMULATION LOGS
wait "$simulations"
for run in bist scan; do
  status=$(cat "$work/logs/netsim_$run.status" 2>/dev/null || echo none)
  grep -h -e 'BENCH PASS' -e '^  bist' -e '^chain' -e '^chains' -e 'FAIL' "$work/logs/netsim_$run.log"
  cp "$work/logs/netsim_$run.log" "$views/netsim_$run.log"
  pass_line=$([ "$run" = bist ] && echo 'BIST PASS' || echo 'SCAN PASS')
  if [ "$status" = 0 ] && [ "$(tail -n 1 "$views/netsim_$run.log")" = "$pass_line" ]; then
    echo "ok: $run simulation of $design.v: $pass_line"
  else
    echo "FAIL: $run simulation ended with status $status, see $work/logs/netsim_$run.log"
    failed=$((failed + 1))
  fi
done
for log in bist/logs/bist_pad.log bist/logs/bist_spi.log scan/scan_flush.log; do
  if [ -s "$work/netsim/$log" ]; then
    cp "$work/netsim/$log" "$views/"
  else
    echo "FAIL: the simulation wrote no $log"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed checks failed; $views has no manifest"

# MANIFEST
(
  cd "$views" || exit 1
  printf '%-34s %12s  %s\n' file bytes sha256
  for file in *; do
    printf '%-34s %12s  %s\n' "$file" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
  done
) >"$work/manifest.txt" || fail "can't write the manifest"
mv "$work/manifest.txt" "$views/manifest.txt"
cat "$views/manifest.txt"
echo "VIEWS PASSED: $(($(wc -l <"$views/manifest.txt") - 1)) files in $views, $((SECONDS - start)) s"
