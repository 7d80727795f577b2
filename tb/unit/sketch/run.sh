#!/bin/sh
# Build the sketch unit bench in Verilator and run every scenario; exits 1 on any failure.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/sketch/unit}
SEED=${SEED:-1}
TESTS=${TESTS:-"dr1 dr2 case2 case5 dr3 tick_idle sweep_race sweep_pending random flood flood_gaps"}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_sketch -Mdir "$BUILD/obj" -o tb_sketch \
    "$ROOT/rtl/common/fcor_pkg.sv" \
    "$ROOT/tb/unit/top/fcor_kit_cells.sv" \
    "$ROOT/rtl/common/fcor_icg.sv" \
    "$ROOT/rtl/macros/fakeregfile_64x64.sv" \
    "$ROOT/rtl/shard/fcor_regfile_64x64.sv" \
    "$ROOT/rtl/shard/fcor_lane_buffer.sv" \
    "$ROOT/rtl/shard/fcor_sketch_row.sv" \
    "$ROOT/rtl/shard/fcor_sketch.sv" \
    "$ROOT/tb/unit/sketch/tb_sketch.sv" > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }
status=0
for test in $TESTS; do
    "$BUILD/obj/tb_sketch" +test="$test" +seed="$SEED" > "$BUILD/$test.log" 2>&1 || true
    grep -E "^ERROR" "$BUILD/$test.log" | head -3
    grep -E "^(counters|FIGURE|PASS|FAIL)" "$BUILD/$test.log" || echo "FAIL $test (no result)"
    grep -q "^PASS $test" "$BUILD/$test.log" || status=1
done
exit $status
