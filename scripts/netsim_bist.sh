#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BIST FAIL: $*"
  exit 1
}

netlist=${1:-}
shift || true
runs=(bist_pad bist_spi)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
build=${NETSIM_BUILD:-build/netsim}/bist
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${SEED:-1}

[ -n "$netlist" ] || fail "usage: $0 NETLIST.v [RUN...]"
[ -f "$netlist" ] || fail "no netlist at $netlist"
command -v verilator >/dev/null || fail "verilator not found"

# MODELS
bash scripts/netsim_cells.sh "$build/sg13g2_cells.v" || fail "no cell models"
files=(
  "$build/sg13g2_cells.v"
  tests/gate/sg13g2_slgcp_1.v
  tests/gate/bondpad_70x70.v
  "$pdk/sg13g2_io/verilog/sg13g2_io.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tests/gate/macro_bist_monitor.sv
  "$netlist"
  tb/spi_host.sv
  tb/decoder_monitor.sv
  tb/kariba_bf_tb.sv
)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# BUILD
# The C++ is built at -O1, which takes two thirds of the time of Verilator's default -Os.
echo "netlist: $netlist"
start=$(date +%s)
mkdir -p "$build/logs"
if ! verilator --binary --timing -j 2 --top-module kariba_bf_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-ASSIGNIN --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1" -Mdir "$build/obj" \
    -o Vkariba_bf_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "build failed, see $build/build.log"
fi
echo "build: $(( $(date +%s) - start )) s"

# RUNS
# Flops, memories and bench variables start from random values, as in the sign-off gate-level runs.
failed=0
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  start=$(date +%s)
  "$build/obj/Vkariba_bf_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" "+test=$run" +period_ns=8.51 > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^MACRO BIST ' -e '^ *$' "$log" | tail -n 1)
  problems=()
  [ $code -eq 0 ] || problems+=("exit code $code")
  [ "$last" = "BENCH PASS" ] || problems+=("last line '$last'")
  grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion' "$log" && problems+=("errors in the log")
  grep -q "^$run irq from bist_done: [0-9]* core cycles" "$log" || problems+=("no line with the BIST length")

  # Every macro must have run March C- through its own BIST pins, 2,560 writes and
  # reads on a 512-word macro and 1,280 on a 256-word one (port A writes, port B reads).
  macros=$(grep -c '^MACRO BIST ' "$log")
  [ "$macros" -eq 16 ] || problems+=("$macros macro ports reported, expected 16")
  short=$(awk '/^MACRO BIST / {
                 path = $0; writes = $(NF - 2); reads = $NF
                 if (path ~ /u_bist_port_b/) bad = reads < 1280
                 else if (path ~ /u_rxb/) bad = writes < 1280
                 else bad = writes < 2560 || reads < 2560
                 if (bad) print path
               }' "$log")
  [ -z "$short" ] || problems+=("macro ports without a full March C-: $short")

  grep -e "^$run" -e '^bist_' "$log" | grep -v '^run ' | sed 's/^/  /'
  if [ ${#problems[@]} -eq 0 ]; then
    echo "$run: BENCH PASS, 12 macros tested, ${seconds} s, log $log"
  else
    echo "$run: FAIL, ${seconds} s, log $log"
    printf '  %s\n' "${problems[@]}"
    grep -m 5 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "BIST PASS"
