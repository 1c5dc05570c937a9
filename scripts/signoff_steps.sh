#!/usr/bin/env bash
# Builds the release from the checkout and signs it off: the sign-off command on its configuration, the
# BIST-window power run, and the project's own checks on the final netlist.
#
# Schedule. The sign-off run's own process holds about 17 to 20 GiB for most of its hour, and the DRC and
# LVS tools that it starts up to 13 GiB more (runs/run_n.rst), so on a machine of 48 GiB with no swap
# only checks of a few GiB run beside it. Threads: the sign-off run takes SIGNOFF_CORES (12) and each
# project check one.
#
# With RECORD=1 the sign-off run renews its rows of runs/signoff.csv; otherwise the record check
# compares the run with the committed rows, except for a configuration that has none yet, whose first
# run records them. build/signoff_steps/memory.csv samples the machine's memory every 10 s; its peak
# and the time from start to end are printed last.
set -u
cd "$(dirname "$0")/.."

results=build/kariba_bf/results/ihp-sg13g2/kariba_bf/base
reports=build/kariba_bf/reports/ihp-sg13g2/kariba_bf/base
cores=${NUM_CORES:-8}
signoff_cores=${SIGNOFF_CORES:-12}
passed=0
failed=0
mkdir -p build/signoff_steps
run_start=$SECONDS

python3 scripts/memory_sampler.py sample build/signoff_steps/memory.csv --interval 10 &
sampler_pid=$!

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

# A configuration with no row in runs/signoff.csv has nothing to compare with, and the record check fails
# on it ("has no row"), so its first run records: its rows are then committed as that release's record.
record_flag() {
  local name=$1
  if [ "${RECORD:-0}" = 1 ]; then
    echo --record
  elif ! grep -q "^$name," runs/signoff.csv; then
    echo "NOTE  runs/signoff.csv has no row for $name: its sign-off records its first rows" >&2
    echo --record
  fi
}

# One release's sign-off run, in the foreground; the verdict line is printed as well, since SIGNOFF
# OPEN exits 0 with every miss on the pending list.
signoff_release() {
  local name=$1 threads=$2
  local start=$SECONDS
  signoff run "signoff/$name.toml" -j "$threads" $(record_flag "$name") >"build/signoff_steps/signoff_$name.log" 2>&1
  finish "signoff_$name" $? "$start"
  grep -h "^SIGNOFF" "build/signoff_steps/signoff_$name.log" || true
}

# The BIST window's power and drop: the same grid under the parallel BIST of all twelve macros (review
# finding R2).
signoff_bist() {
  local name=$1
  step "signoff_${name}_bist" signoff run "signoff/${name}_bist.toml" --only power,ir -j "$cores" \
    --out "build/signoff/${name}_bist"
  grep -h "^SIGNOFF" "build/signoff_steps/signoff_${name}_bist.log" || true
}

netlist_checks() {
  local tag=$1 results=$2 reports=$3
  step "floorplan$tag" make --no-print-directory check-floorplan CHECK_DB=$PWD/$results/6_final.odb
  step "scan_flush$tag" bash scripts/netsim_scan.sh "$results/6_final.v" "$reports/scan_chains.rpt"
  step "xprop_final$tag" env NETSIM_BUILD=build/netsim/xprop_final$tag bash scripts/netsim_xprop.sh "$results/6_final.v"
  step "bist_final$tag" env NETSIM_BUILD=build/netsim/bist$tag bash scripts/netsim_bist.sh "$results/6_final.v" bist_pad bist_spi
}

# LAYOUT
if ! make --no-print-directory final; then
  echo "FAIL  make final"
  kill "$sampler_pid"
  exit 1
fi

# SIGN-OFF, WITH THE PROJECT'S CHECKS BESIDE IT
(
  passed=0
  failed=0
  step unit_pipeline sh tests/unit/run_unit.sh
  # the kit's TM2.bR, which its deck as installed does not report (scripts/tm2_wide_space.py)
  step tm2_wide_space python3 scripts/tm2_wide_space.py "$results/6_final.gds"
  step xprop_synth env NETSIM_BUILD=build/netsim/xprop_synth bash scripts/netsim_xprop.sh "$results/1_2_yosys.v"
  netlist_checks "" "$results" "$reports"
  echo "$passed $failed" >build/signoff_steps/checks.count
) &
checks_pid=$!
signoff_release kariba_bf "$signoff_cores"
wait "$checks_pid"
read -r checks_passed checks_failed <build/signoff_steps/checks.count || checks_failed=1
passed=$((passed + ${checks_passed:-0}))
failed=$((failed + ${checks_failed:-1}))
signoff_bist kariba_bf

kill "$sampler_pid"
wait "$sampler_pid" 2>/dev/null
echo "time from start to end: $(((SECONDS - run_start) / 60)) min"
python3 scripts/memory_sampler.py summary build/signoff_steps/memory.csv
finish memory $? "$SECONDS"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
