#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

netlist=${1:-}
report=${2:-}
build=${NETSIM_BUILD:-build/netsim}/scan
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${SEED:-1}

[ -n "$netlist" ] || fail "usage: $0 NETLIST.v [scan_chains.rpt]"
[ -f "$netlist" ] || fail "no netlist at $netlist"
if [ -z "$report" ]; then
  report=$(dirname "$netlist" | sed 's|/results/|/reports/|')/scan_chains.rpt
fi
[ -f "$report" ] || fail "no scan chain report at $report"
command -v verilator >/dev/null || fail "verilator not found"

# EXPECTED CHAINS
declare -a lengths latches
while read -r word chain _ _ _ length _ count; do
  [ "$word" = chain ] || continue
  lengths[$chain]=$length
  latches[$chain]=$count
done < "$report"
[ ${#lengths[@]} -eq 4 ] || fail "$report lists ${#lengths[@]} chains, expected 4"
for chain in 0 1 2 3; do
  [[ ${lengths[$chain]:-} =~ ^[0-9]+$ ]] || fail "$report has no length for chain $chain"
done

flops=$(awk '$1 ~ /^sg13g2_sdf/' "$netlist" | wc -l)
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
echo "netlist: $netlist ($flops scan flops)"
echo "report: $report (chain lengths ${lengths[*]})"

# The chains must stay within 5% of each other in length.
read -r shortest longest < <(printf '%s\n' "${lengths[@]}" | sort -n | awk 'NR == 1 {s = $1} {l = $1} END {print s, l}')
if [ $(( (longest - shortest) * 100 )) -gt $(( longest * 5 )) ]; then
  fail "chain lengths $shortest to $longest differ by more than 5%"
fi

# LOCKUP LATCHES
for chain in 0 1 2 3; do
  found=$(awk -v prefix="scan_lockup_${chain}_" '$1 == "sg13g2_dllrq_1" && index($2, prefix) == 1' "$netlist" | wc -l)
  echo "chain $chain: ${latches[$chain]} lockup latches in the report, $found in the netlist"
  [ "$found" -eq "${latches[$chain]}" ] || fail "chain $chain has $found lockup latches, the report says ${latches[$chain]}"
done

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
  "$netlist"
  tests/scan/scan_flush_tb.sv
)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# BUILD
# Verilator rather than Icarus, because the kit's primitives race behind a clock
# tree in Icarus and drop bits. The run is short, so the C++ is built unoptimised.
start=$(date +%s)
mkdir -p "$build"
if ! verilator --binary --timing -j 2 --top-module scan_flush_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-ASSIGNIN --x-initial unique -MAKEFLAGS "OPT_FAST=-O0" -Mdir "$build/obj" -o Vscan_flush_tb \
    "${files[@]}" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "build failed, see $build/build.log"
fi
echo "build: $(( $(date +%s) - start )) s"

# FLUSH
start=$(date +%s)
log=$build/scan_flush.log
"$build/obj/Vscan_flush_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" "+flush=$flops" \
  "+length0=${lengths[0]}" "+length1=${lengths[1]}" "+length2=${lengths[2]}" "+length3=${lengths[3]}" > "$log" 2>&1
code=$?
grep -e '^chain' -e '^chains' -e '^SCAN' "$log"
echo "flush: $(( $(date +%s) - start )) s, log $log"

[ $code -eq 0 ] || fail "simulation exited with $code"
grep -q '^SCAN FAIL' "$log" && fail "see $log"
[ "$(grep -c '^chain [0-3]: length' "$log")" -eq 4 ] || fail "not every chain was measured"
grep -q '^SCAN FLUSH PASS$' "$log" || fail "no SCAN FLUSH PASS line in $log"
echo "SCAN PASS"
