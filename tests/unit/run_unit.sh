#!/bin/sh
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/datapath/unit}
VECTORS=${1:-$ROOT/tests/cases/unit_pipeline/vectors.hex}
CASE=$(dirname "$VECTORS")/case.txt
LANES=${LANES:-3}
MODELS=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
SRAM=${SRAM:-"rtl/sram_1p_512x64.sv rtl/clock_gate.sv $MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v
  -v $MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"}

value() {
  awk -v key="$1" '$1 == key { print $2 }' "$CASE"
}

mkdir -p "$BUILD"
cd "$ROOT" || exit 1
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module carrier_pipeline_tb -GLANES="$LANES" -Mdir "$BUILD/obj" \
    rtl/kariba_pkg.sv rtl/lane_microcode_pkg.sv rtl/lane_microcode.sv rtl/mac_lane.sv \
    rtl/lane_array.sv rtl/stage_register.sv rtl/lane_register.sv rtl/estimator.sv \
    rtl/combiner.sv rtl/covariance_unit.sv rtl/inverse_unit.sv rtl/estimate_store.sv \
    rtl/prs_table.sv rtl/carrier_pipeline.sv $SRAM ${EXTRA_SOURCES:-} \
    tests/unit/carrier_pipeline_tb.sv > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$BUILD/obj/Vcarrier_pipeline_tb" +vectors="$VECTORS" +track="$(value track_shift)" \
  +cov="$(value cov_shift)" +loading="$(value loading)" | tee "$BUILD/run.log"

passed=$(grep -c '^CHECK .* PASS' "$BUILD/run.log")
failed=$(grep -c '^CHECK .* FAIL' "$BUILD/run.log")
if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
