#!/bin/sh
# Lint the shard and run the back-end and whole-shard benches in Verilator.
# Usage: run.sh [RTL_DIR]; RTL_DIR holds the shard's sources (default rtl/shard).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl/shard}
build=${BACKEND_BUILD:-$root/build/backend}/unit
mkdir -p "$build"

backend="$root/rtl/common/fcor_pkg.sv
$rtl/fcor_lookup_pkg.sv
$root/rtl/macros/fakeram7_64x256.sv
$root/rtl/macros/fakeregfile_64x64.sv
$rtl/fcor_regfile_64x64.sv
$rtl/fcor_ram_64x256.sv
$rtl/fcor_lookup_queue.sv
$rtl/fcor_keytable.sv
$rtl/fcor_context.sv
$rtl/fcor_alert_queue.sv
$rtl/fcor_alert_hop.sv
$rtl/fcor_mgmt_hop.sv
$rtl/fcor_status.sv
$rtl/fcor_lookup_backend.sv"
backend=$(echo $backend)
sketch="$root/tb/unit/top/fcor_kit_cells.sv $root/rtl/common/fcor_icg.sv $rtl/fcor_lane_buffer.sv $rtl/fcor_sketch_row.sv $rtl/fcor_sketch.sv"

status=0
for lanes in 1 2; do
    # whole shard
    # shellcheck disable=SC2086
    if ! verilator --lint-only -Wall -GLANES=$lanes --top-module fcor_shard "$root/tb/unit/backend/lint.vlt" \
            $backend $sketch "$rtl/fcor_shard.sv" > "$build/lint_lanes$lanes.log" 2>&1; then
        echo "LINT FAIL lanes=$lanes"
        grep '%' "$build/lint_lanes$lanes.log" | head -20
        status=1
    else
        echo "LINT PASS lanes=$lanes"
    fi
    # shellcheck disable=SC2086
    if ! yosys -q -p "read_slang $backend $sketch $rtl/fcor_shard.sv --top fcor_shard -G LANES=$lanes; hierarchy -top fcor_shard" \
            > "$build/slang_lanes$lanes.log" 2>&1; then
        echo "SLANG FAIL lanes=$lanes"
        tail -5 "$build/slang_lanes$lanes.log"
        status=1
    else
        echo "SLANG PASS lanes=$lanes"
    fi

    # back-end bench
    # shellcheck disable=SC2086
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_backend \
            -GLANES=$lanes -Mdir "$build/lanes$lanes" -o tb_backend \
            $backend "$root/tb/unit/backend/tb_backend.sv" > "$build/build_lanes$lanes.log" 2>&1; then
        echo "BUILD FAIL lanes=$lanes"
        tail -20 "$build/build_lanes$lanes.log"
        status=1
        continue
    fi
    if ! timeout 300 "$build/lanes$lanes/tb_backend" > "$build/sim_lanes$lanes.log" 2>&1; then
        status=1
    fi
    grep -q "^PASS" "$build/sim_lanes$lanes.log" || status=1
    grep -E "^PHASE|^PASS|ERROR|FAIL|Assertion" "$build/sim_lanes$lanes.log" | head -30
done

# whole-shard smoke bench
# shellcheck disable=SC2086
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_shard_smoke \
        -GLANES=2 -Mdir "$build/smoke" -o tb_shard_smoke \
        $backend $sketch "$rtl/fcor_shard.sv" "$root/tb/unit/backend/tb_shard_smoke.sv" \
        > "$build/build_smoke.log" 2>&1; then
    echo "BUILD FAIL smoke"
    tail -20 "$build/build_smoke.log"
    exit 1
fi
if ! timeout 300 "$build/smoke/tb_shard_smoke" > "$build/sim_smoke.log" 2>&1; then
    status=1
fi
grep -q "^PASS" "$build/sim_smoke.log" || status=1
grep -E "^FIGURE|^PASS|ERROR|FAIL|Assertion" "$build/sim_smoke.log" | head -20
exit $status
