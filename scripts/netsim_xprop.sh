#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

netlist=${1:-}
build=${NETSIM_BUILD:-build/netsim}/xprop
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

[ -n "$netlist" ] || fail "usage: $0 NETLIST.v"
[ -f "$netlist" ] || fail "no netlist at $netlist"
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"

# Icarus 12 leaves the delayed clock and data nets of the kit's timing checks
# undriven, so every flop stays at X. Version 13 copies the original signals.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "$(command -v iverilog) is Icarus ${version:-of unknown version}, 13 or later is needed"

# MODELS
# Kit cell models only, since their primitives start every flop at X.
files=(
  "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$pdk/sg13g2_io/verilog/sg13g2_io.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tests/gate/bondpad_70x70.v
  "$netlist"
  tests/xprop/xprop_tb.sv
)
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# FLOP LIST
# Synthesis keeps a few modules apart, so flops below the top are listed by instance path.
mkdir -p "$build"
awk 'function name(text) { return text ~ /^\\/ ? text " " : text }
     function expand(module, path,    i) {
       for (i = 1; i <= flop_count[module]; i++)
         printf "total = total + 1; if (%s.%s.Q === 1'\''bx) unknown = unknown + 1;\n", path, name(flop[module, i])
       for (i = 1; i <= child_count[module]; i++)
         expand(child_type[module, i], path "." name(child[module, i]))
     }
     $1 == "module" { module = $2; sub(/\(.*/, "", module); defined[module] = 1; next }
     $1 ~ /^sg13g2_s?df/ && $2 != "" { flop[module, ++flop_count[module]] = $2; next }
     ($1 in defined) && $2 != "" { child_count[module]++; child[module, child_count[module]] = $2; child_type[module, child_count[module]] = $1 }
     END { expand("kariba_bf", "dut") }' "$netlist" > "$build/flops.vh"
flops=$(wc -l < "$build/flops.vh")
[ "$flops" -gt 0 ] || fail "no flops found in $netlist"
echo "netlist: $netlist ($flops flops)"

# BUILD
start=$(date +%s)
if ! iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb -I "$build" "${files[@]}" > "$build/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/build.log" | tail -n 20
  fail "iverilog failed, see $build/build.log"
fi

# RUN
vvp -n "$build/xprop.vvp" > "$build/xprop.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep -e '^before reset' -e '^reset asserted' -e '^1 us after' -e '^end' -e '^SPI read' -e '^X seen' -e 'XPROP' "$build/xprop.log"
echo "log: $build/xprop.log (${seconds} s)"

[ $code -eq 0 ] || fail "vvp exited with $code"
grep -q 'XPROP FAIL' "$build/xprop.log" && fail "see $build/xprop.log"
grep -q '^XPROP PASS$' "$build/xprop.log" || fail "no XPROP PASS line in $build/xprop.log"
echo "XPROP PASS"
