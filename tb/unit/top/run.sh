#!/bin/sh
# Build and run the top-level unit bench.
# Usage: run.sh [LANES [SHARD_DIR [TEST ...]]]; SHARD_DIR holds fcor_shard.sv (default stand_in).
# SIMULATOR is the Verilator-compatible build command (default verilator); VERILATOR_EXTRA and
# RUN_EXTRA add options, BUILD_SUFFIX names a separate build folder.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${1:-2}
shard_dir=${2:-$root/tb/unit/top/stand_in}
if [ $# -ge 2 ]; then
    shift 2
else
    shift $#
fi
build=$root/build/top/unit_lanes$lanes${BUILD_SUFFIX:-}
mkdir -p "$build"

# The shard takes its lane count from the package, so a one-lane run builds a copy of it.
package=$root/rtl/common/fcor_pkg.sv
if ! grep -q "localparam int LANES *= *$lanes;" "$package"; then
    sed "s/\(localparam int LANES *= *\)[0-9]*;/\1$lanes;/" "$package" > "$build/fcor_pkg.sv"
    grep -q "localparam int LANES *= *$lanes;" "$build/fcor_pkg.sv" || { echo "no LANES constant in $package"; exit 1; }
    package=$build/fcor_pkg.sv
fi

${SIMULATOR:-verilator} --binary --timing -j 4 $VERILATOR_EXTRA -Wno-fatal -Wno-lint -Wno-style \
    --top-module fcor_top_tb -GLANES="$lanes" -Mdir "$build" -o fcor_top_tb \
    "$root/tb/unit/top/lint.vlt" \
    "$package" \
    "$root/rtl/common/fcor_sync2.sv" \
    "$root/rtl/common/fcor_reset_sync.sv" \
    "$root/rtl/common/fcor_icg.sv" \
    "$root"/rtl/top/*.sv \
    "$root/tb/unit/top/fcor_kit_cells.sv" \
    "$shard_dir/fcor_shard.sv" \
    "$root/tb/unit/top/fcor_top_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
status=0
for test in "${@:-all}"; do
    if ! "$build/fcor_top_tb" $RUN_EXTRA +test="$test" > "$build/$test.log" 2>&1; then
        status=1
    fi
    grep -q "^BENCH PASS" "$build/$test.log" || status=1
    grep -E "BENCH|FIGURE|ERROR|%Error" "$build/$test.log" | head -20
done
exit $status
