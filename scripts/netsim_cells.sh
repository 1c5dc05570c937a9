#!/usr/bin/env bash
set -euo pipefail

out=$1
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

if ! command -v yosys >/dev/null; then
  echo "FAIL: yosys not found"
  exit 1
fi
if [ ! -f "$liberty" ]; then
  echo "FAIL: no Liberty at $liberty"
  exit 1
fi

# Cells whose Liberty gives no function (the clock gates) are left out here, and
# tests/gate holds a model for each one that the netlist uses.
mkdir -p "$(dirname "$out")"
TMPDIR=/tmp yosys -q -l "$out.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out.new" >/dev/null

if ! grep -q '^module sg13g2_sdfrbpq_1(' "$out.new"; then
  echo "FAIL: $out.new has no scan flop model"
  exit 1
fi

# An unchanged file keeps its time stamp, so that Verilator need not build again.
if cmp -s "$out.new" "$out"; then
  rm "$out.new"
else
  mv "$out.new" "$out"
fi
