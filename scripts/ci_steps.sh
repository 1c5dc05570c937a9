#!/usr/bin/env bash
# Runs the landing checks and ends with a pass and fail count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  $seconds s"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  $seconds s"
    tail -n 40 "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"build/ci/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# FUNCTION, in the background on four cores while the flow runs on eight
# The goals are judged in the full sign-off only, since one of them is the die area of the final layout.
function_start=$SECONDS
signoff run signoff/kariba_bf.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_function \
  >build/ci/signoff_function.log 2>&1 &
function_pid=$!

# CORE PIPELINE LATENCY
step unit_pipeline sh tests/unit/run_unit.sh
grep -h "FIGURE" build/ci/unit_pipeline.log || true

# RESET SYNCHRONISER RELEASE
step formal make formal

# LAYOUT RULE SCRIPTS ON THEIR BAD INPUTS
step layout_rules bash tests/layout_rules/run.sh

# FLOW THROUGH GLOBAL PLACEMENT
step flow_to_placement make ci-flow

# THE FILL STAGE'S pSD BAND CHECK ON THE PLACED DATABASE, AND ON IT WITH ONE FILLER TAKEN OUT
step tap_band env DB="$PWD/build/kariba_bf/results/ihp-sg13g2/kariba_bf/base/3_place.odb" \
  openroad -exit -no_init -threads 4 tests/layout_rules/tap_band.tcl

# CONSTRAINTS ON THE PLACED DATABASE
step signoff_early make early
grep -h "^PASS\|^FAIL\|^N/A\|^SIGNOFF" build/ci/signoff_early.log || true

wait "$function_pid"
record signoff_function $? $((SECONDS - function_start))
grep -h "^PASS\|^FAIL\|^N/A\|^SIGNOFF\|figures:" build/ci/signoff_function.log || true

echo "$passed passed, $failed failed"
test "$failed" -eq 0
