#!/usr/bin/env bash
# Runs the sign-off command and the project's own netlist checks on the final databases of release 1.0
# and of release 1.1, the ECO on it.
# The sign-off runs take most of the time (their DRC decks, LVS, mutants and equivalence), so release
# 1.1's synthesis runs beside release 1.0's flow, the ECO and the project's checks beside release 1.0's
# sign-off (the checks on one thread each), release 1.1's sign-off starts as soon as its GDS is written,
# and the BIST-window power runs follow release 1.0's sign-off. With RECORD=1 both sign-off runs renew
# their rows of runs/signoff.csv; otherwise the record check compares the run with the committed rows,
# except for a configuration that has none yet.
set -u
cd "$(dirname "$0")/.."

results=build/kariba_bf/results/ihp-sg13g2/kariba_bf/base
reports=build/kariba_bf/reports/ihp-sg13g2/kariba_bf/base
rev_results=build/kariba_bf_rev1p1/results/ihp-sg13g2/kariba_bf/base
cores=${NUM_CORES:-8}
signoff_cores=${SIGNOFF_CORES:-$cores}
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
passed=0
failed=0
mkdir -p build/signoff_steps

finish() {
  local name=$1 status=$2 start=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -n 20 "build/signoff_steps/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"build/signoff_steps/$name.log" 2>&1
  finish "$name" $? "$start"
}

netlist_checks() {
  local tag=$1 results=$2 reports=$3
  step "floorplan$tag" make --no-print-directory check-floorplan CHECK_DB=$PWD/$results/6_final.odb
  step "scan_flush$tag" bash scripts/netsim_scan.sh "$results/6_final.v" "$reports/scan_chains.rpt"
  step "xprop_final$tag" env NETSIM_BUILD=build/netsim/xprop_final$tag bash scripts/netsim_xprop.sh "$results/6_final.v"
  step "bist_final$tag" env NETSIM_BUILD=build/netsim/bist$tag bash scripts/netsim_bist.sh "$results/6_final.v" bist_pad bist_spi
}

# RELEASE 1.0, WITH RELEASE 1.1'S SYNTHESIS BESIDE IT
# The patched RTL's synthesis (for the ECO's equivalence check) needs nothing of release 1.0's build.
synth_start=$SECONDS
make --no-print-directory rev1p1-synth >build/signoff_steps/rev1p1_synth.log 2>&1 &
synth_pid=$!
make --no-print-directory final || { echo "FAIL  make final"; exit 1; }
wait "$synth_pid"
finish rev1p1_synth $? "$synth_start"

# SIGN-OFF OF RELEASE 1.0 AND THE ECO, IN THE BACKGROUND
# SIGNOFF OPEN exits 0 with every miss on the pending list, so the verdict line is printed as well.
release_start=$SECONDS
signoff run signoff/kariba_bf.toml -j "$signoff_cores" "${record[@]}" >build/signoff_steps/signoff.log 2>&1 &
release_pid=$!
eco_start=$SECONDS
make --no-print-directory rev1p1-eco >build/signoff_steps/rev1p1_eco.log 2>&1 &
eco_pid=$!

# PROJECT CHECKS OF RELEASE 1.0
step unit_pipeline sh tests/unit/run_unit.sh
step xprop_synth env NETSIM_BUILD=build/netsim/xprop_synth bash scripts/netsim_xprop.sh "$results/1_2_yosys.v"
netlist_checks "" "$results" "$reports"

# RELEASE 1.1
wait "$eco_pid"
eco_status=$?
finish rev1p1_eco "$eco_status" "$eco_start"

# SIGN-OFF OF RELEASE 1.1, IN THE BACKGROUND, BESIDE RELEASE 1.0'S
# A configuration with no row in runs/signoff.csv has nothing to compare with, and the record check fails
# on it ("has no row"), so its first run records: its rows are then committed as that release's record.
# The two runs overlap from here on, which saves most of an hour-long run; the ECO's flow has ended by
# then, so only the two sign-off runs and one project check share the memory.
rev_record=("${record[@]}")
if ! grep -q '^kariba_bf_rev1p1,' runs/signoff.csv; then
  rev_record=(--record)
  echo "NOTE  runs/signoff.csv has no row for kariba_bf_rev1p1: its sign-off records its first rows"
fi
rev_start=$SECONDS
rev_pid=
if [ "$eco_status" -eq 0 ]; then
  signoff run signoff/kariba_bf_rev1p1.toml -j "$signoff_cores" "${rev_record[@]}" >build/signoff_steps/signoff_rev1p1.log 2>&1 &
  rev_pid=$!

  # PROJECT CHECKS OF RELEASE 1.1
  # The ECO's scan chains are release 1.0's, so its flush reads release 1.0's chain report.
  netlist_checks _rev1p1 "$rev_results" "$reports"
fi

wait "$release_pid"
finish signoff $? "$release_start"
grep -h "^SIGNOFF" build/signoff_steps/signoff.log || true

# BIST WINDOWS
# The same grid under the parallel BIST of all twelve macros (review finding R2): power and drop only.
step signoff_bist signoff run signoff/kariba_bf_bist.toml --only power,ir -j "$cores" --out build/signoff/kariba_bf_bist
grep -h "^SIGNOFF" build/signoff_steps/signoff_bist.log || true
if [ -n "$rev_pid" ]; then
  step signoff_bist_rev1p1 signoff run signoff/kariba_bf_rev1p1_bist.toml --only power,ir -j "$cores" \
    --out build/signoff/kariba_bf_rev1p1_bist
  grep -h "^SIGNOFF" build/signoff_steps/signoff_bist_rev1p1.log || true
  wait "$rev_pid"
  finish signoff_rev1p1 $? "$rev_start"
  grep -h "^SIGNOFF" build/signoff_steps/signoff_rev1p1.log || true
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
