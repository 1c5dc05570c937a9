#!/usr/bin/env bash
# Builds releases 1.0, 1.1 and 1.2 from the checkout and signs each off: the sign-off command on each
# release's configuration, the BIST-window power runs, and the project's own checks on each final
# netlist.
#
# Schedule. One sign-off run's own process holds about 17 to 20 GiB for most of its hour, and the DRC and
# LVS tools that it starts up to 13 GiB more (runs/run_n.rst), so on a machine of 48 GiB with no swap
# only one sign-off run goes at a time. Beside it run only builds and checks of a few GiB: the patched RTL's syntheses beside
# release 1.0's flow, the two ECOs beside release 1.0's sign-off, and the project's netlist checks
# beside each sign-off. Threads: the sign-off run takes SIGNOFF_CORES (10), the ECO beside it
# ECO_CORES (4) and a project check one, which keeps to 15 cores.
#
# With RECORD=1 every sign-off run renews its rows of runs/signoff.csv; otherwise the record check
# compares each run with the committed rows, except for a configuration that has none yet, whose first
# run records them. build/signoff_steps/memory.csv samples the machine's memory every 10 s; its peak
# and the time from start to end are printed last.
set -u
cd "$(dirname "$0")/.."

results=build/kariba_bf/results/ihp-sg13g2/kariba_bf/base
reports=build/kariba_bf/reports/ihp-sg13g2/kariba_bf/base
rev1p1_results=build/kariba_bf_rev1p1/results/ihp-sg13g2/kariba_bf/base
rev1p2_results=build/kariba_bf_rev1p2/results/ihp-sg13g2/kariba_bf/base
cores=${NUM_CORES:-8}
signoff_cores=${SIGNOFF_CORES:-10}
eco_cores=${ECO_CORES:-4}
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

# RELEASE 1.2 ALONE
# With ONLY=rev1p2 (make signoff-rev1p2) the script builds release 1.2 on the release 1.1 database that
# build/kariba_bf_rev1p1 holds, and signs off release 1.2 only; build/kariba_bf must hold the release
# 1.0 build that it came from (for the scan chain report).
if [ "${ONLY:-}" = rev1p2 ]; then
  step rev1p2_build make --no-print-directory rev1p2 NUM_CORES="$cores"
  if [ "$failed" -eq 0 ]; then
    (
      passed=0
      failed=0
      netlist_checks _rev1p2 "$rev1p2_results" "$reports"
      echo "$passed $failed" >build/signoff_steps/checks_rev1p2.count
    ) &
    checks_pid=$!
    signoff_release kariba_bf_rev1p2 "$((signoff_cores + eco_cores))"
    wait "$checks_pid"
    read -r checks_passed checks_failed <build/signoff_steps/checks_rev1p2.count || checks_failed=1
    passed=$((passed + ${checks_passed:-0}))
    failed=$((failed + ${checks_failed:-1}))
    signoff_bist kariba_bf_rev1p2
  fi
  kill "$sampler_pid"
  wait "$sampler_pid" 2>/dev/null
  echo "time from start to end: $(((SECONDS - run_start) / 60)) min"
  python3 scripts/memory_sampler.py summary build/signoff_steps/memory.csv
  finish memory $? "$SECONDS"
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
  exit
fi

# RELEASE 1.0, WITH THE PATCHED RTL'S SYNTHESES BESIDE IT
# Releases 1.1 and 1.2 synthesise their patched RTL for the equivalence check only; neither needs
# release 1.0's build.
synth_start=$SECONDS
(make --no-print-directory rev1p1-synth >build/signoff_steps/rev1p1_synth.log 2>&1 &&
  make --no-print-directory rev1p2-synth >build/signoff_steps/rev1p2_synth.log 2>&1) &
synth_pid=$!
if ! make --no-print-directory final; then
  echo "FAIL  make final"
  kill "$sampler_pid"
  exit 1
fi
wait "$synth_pid"
finish rev_synth $? "$synth_start"

# SIGN-OFF OF RELEASE 1.0; BESIDE IT THE TWO ECOS AND THE PROJECT'S CHECKS OF RELEASE 1.0
# Release 1.2's ECO starts from release 1.1's final database.
eco_start=$SECONDS
(make --no-print-directory rev1p1-eco NUM_CORES="$eco_cores" >build/signoff_steps/rev1p1_eco.log 2>&1 &&
  make --no-print-directory rev1p2-eco NUM_CORES="$eco_cores" >build/signoff_steps/rev1p2_eco.log 2>&1) &
eco_pid=$!
(
  passed=0
  failed=0
  step unit_pipeline sh tests/unit/run_unit.sh
  step xprop_synth env NETSIM_BUILD=build/netsim/xprop_synth bash scripts/netsim_xprop.sh "$results/1_2_yosys.v"
  netlist_checks "" "$results" "$reports"
  echo "$passed $failed" >build/signoff_steps/checks_rev1p0.count
) &
checks_pid=$!
signoff_release kariba_bf "$signoff_cores"
wait "$checks_pid"
read -r checks_passed checks_failed <build/signoff_steps/checks_rev1p0.count || checks_failed=1
passed=$((passed + ${checks_passed:-0}))
failed=$((failed + ${checks_failed:-1}))
wait "$eco_pid"
eco_status=$?
finish rev1p1_rev1p2_eco "$eco_status" "$eco_start"
signoff_bist kariba_bf

# RELEASE 1.1 AND 1.2
# The ECOs' scan chains are release 1.0's, so their flush reads release 1.0's chain report.
if [ "$eco_status" -eq 0 ]; then
  for release in rev1p1 rev1p2; do
    eval "rev_results=\$${release}_results"
    (
      passed=0
      failed=0
      netlist_checks "_$release" "$rev_results" "$reports"
      echo "$passed $failed" >"build/signoff_steps/checks_$release.count"
    ) &
    checks_pid=$!
    signoff_release "kariba_bf_$release" "$((signoff_cores + eco_cores))"
    wait "$checks_pid"
    read -r checks_passed checks_failed <"build/signoff_steps/checks_$release.count" || checks_failed=1
    passed=$((passed + ${checks_passed:-0}))
    failed=$((failed + ${checks_failed:-1}))
    signoff_bist "kariba_bf_$release"
  done
fi

kill "$sampler_pid"
wait "$sampler_pid" 2>/dev/null
echo "time from start to end: $(((SECONDS - run_start) / 60)) min"
python3 scripts/memory_sampler.py summary build/signoff_steps/memory.csv
finish memory $? "$SECONDS"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
