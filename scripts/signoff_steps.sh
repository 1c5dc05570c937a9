#!/usr/bin/env bash
# Runs the sign-off command and the project's own netlist checks on the final database.
# The sign-off run takes most of the time (its DRC decks, LVS, mutants and equivalence), so the
# project's checks run beside it, each on one thread, and the BIST-window power run follows it.
set -u
cd "$(dirname "$0")/.."

results=build/kariba_bf/results/ihp-sg13g2/kariba_bf/base
reports=build/kariba_bf/reports/ihp-sg13g2/kariba_bf/base
cores=${NUM_CORES:-8}
signoff_cores=${SIGNOFF_CORES:-$cores}
passed=0
failed=0
mkdir -p build/signoff_steps

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"build/signoff_steps/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $((SECONDS - start)) s"
    tail -n 20 "build/signoff_steps/$name.log"
  fi
}

# SIGN-OFF, IN THE BACKGROUND
# SIGNOFF OPEN exits 0 with every miss on the pending list, so the verdict line is printed as well.
# --record writes the run's main figures to runs/signoff.csv, which is committed with the release.
start=$SECONDS
signoff run signoff/kariba_bf.toml -j "$signoff_cores" --record >build/signoff_steps/signoff.log 2>&1 &
signoff_pid=$!

# PROJECT CHECKS
step unit_pipeline sh tests/unit/run_unit.sh
step floorplan make --no-print-directory check-floorplan CHECK_DB=$PWD/$results/6_final.odb
step scan_flush bash scripts/netsim_scan.sh "$results/6_final.v" "$reports/scan_chains.rpt"
step xprop_synth env NETSIM_BUILD=build/netsim/xprop_synth bash scripts/netsim_xprop.sh "$results/1_2_yosys.v"
step xprop_final env NETSIM_BUILD=build/netsim/xprop_final bash scripts/netsim_xprop.sh "$results/6_final.v"
step bist_final bash scripts/netsim_bist.sh "$results/6_final.v" bist_pad bist_spi

# SIGN-OFF RESULT
wait "$signoff_pid"
status=$?
if [ "$status" -eq 0 ]; then
  passed=$((passed + 1))
  echo "PASS  signoff  $((SECONDS - start)) s"
else
  failed=$((failed + 1))
  echo "FAIL  signoff  $((SECONDS - start)) s"
  tail -n 20 build/signoff_steps/signoff.log
fi
grep -h "^SIGNOFF" build/signoff_steps/signoff.log || true

# The same grid under the parallel BIST of all twelve macros (review finding R2): power and drop only.
step signoff_bist signoff run signoff/kariba_bf_bist.toml --only power,ir -j "$cores" --out build/signoff/kariba_bf_bist
grep -h "^SIGNOFF" build/signoff_steps/signoff_bist.log || true

echo "$passed passed, $failed failed"
test "$failed" -eq 0
