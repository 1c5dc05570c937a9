#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
runs=(workload interferer bist_pad bist_spi spi reset_chip reset_core reset_io silent_tuner skew_overflow sync_loss covariance)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

files=(rtl/kariba_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/kariba_pkg.sv ] || files+=("$file")
done
files+=(
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$pdk/sg13g2_io/verilog/sg13g2_io.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  tb/spi_host.sv
  tb/decoder_monitor.sv
  tb/kariba_bf_tb.sv
)

# BUILD
mkdir -p "$build/logs"
if ! verilator --binary --timing -j 3 --top-module kariba_bf_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    --x-initial unique --x-assign unique -O3 -Mdir "$build/obj" -o Vkariba_bf_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# RUNS
# SEED=n starts every register and bench variable from random values, as the gate-level runs do.
start_values=()
if [ -n "${SEED:-}" ]; then
  start_values=(+verilator+rand+reset+2 "+verilator+seed+$SEED")
fi

passed=0
failed=0
total=0
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  start=$(date +%s.%N)
  "$build/obj/Vkariba_bf_tb" "${start_values[@]}" "+test=$run" +period_ns=8.51 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion" "$log"; then
    printf "%-14s PASS %6.1f s\n" "$run" "$seconds"
    passed=$((passed + 1))
  else
    printf "%-14s FAIL %6.1f s  (%s)\n" "$run" "$seconds" "$log"
    grep -m 5 -e "BENCH FAIL" -e "%Error" -e "Assertion" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

printf "%-14s      %6.1f s\n" "total" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
