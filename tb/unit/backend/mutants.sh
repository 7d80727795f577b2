#!/bin/sh
# Back-end bench against broken copies of the RTL: every mutant must fail the bench.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BACKEND_BUILD:-$root/build/backend}/mutants
mkdir -p "$work"

mutate() {
    name=$1
    file=$2
    from=$3
    to=$4
    dir=$work/$name
    rm -rf "$dir"
    cp -r "$root/rtl/shard" "$dir"
    python3 - "$dir/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("mutation text not found once in " + path)
open(path, "w").write(text.replace(old, new))
PY
    files="$root/rtl/common/fcor_pkg.sv $dir/fcor_lookup_pkg.sv $root/rtl/macros/fakeram7_64x256.sv
        $root/rtl/macros/fakeregfile_64x64.sv $dir/fcor_regfile_64x64.sv $dir/fcor_ram_64x256.sv
        $dir/fcor_lookup_queue.sv $dir/fcor_keytable.sv $dir/fcor_context.sv $dir/fcor_alert_queue.sv
        $dir/fcor_alert_hop.sv $dir/fcor_mgmt_hop.sv $dir/fcor_status.sv $dir/fcor_lookup_backend.sv"
    # shellcheck disable=SC2086
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_backend \
        -Mdir "$dir/obj" -o tb_backend $files "$root/tb/unit/backend/tb_backend.sv" > "$dir/build.log" 2>&1
    if timeout 300 "$dir/obj/tb_backend" > "$dir/sim.log" 2>&1 && grep -q "^PASS" "$dir/sim.log"; then
        echo "MUTANT SURVIVED $name"
        survived=$((survived + 1))
    else
        echo "MUTANT KILLED $name: $(grep -m1 -E 'ERROR|FAIL|Assertion' "$dir/sim.log")"
    fi
}

survived=0
mutate no_l7_merge fcor_keytable.sv \
    "promoted_here[w]  = compare_follows_set && promotion_valid" "promoted_here[w]  = 1'b0 && promotion_valid"
mutate no_l6_merge fcor_keytable.sv \
    "if (read_follows_set && promotion_valid" "if (1'b0 && promotion_valid"
mutate no_write_priority fcor_keytable.sv \
    "assign grant[0]      = !write_pending && request_valid[0] &&" "assign grant[0]      = request_valid[0] &&"
mutate stale_write_back fcor_keytable.sv \
    "promotion_way_key[0] <= merged_way_key[0];" "promotion_way_key[0] <= compare_way_key[0];"
mutate victim_last_used fcor_keytable.sv \
    "(!set_valid[1] ? 1'b1 : !set_last_way)" "(!set_valid[1] ? 1'b1 : set_last_way)"
mutate no_loop_forward fcor_context.sv \
    "assign syn_next     = update9_loop ? loop_syn" "assign syn_next     = 1'b0 ? loop_syn"
mutate no_write_forward fcor_context.sv \
    "end else if (match_write) begin" "end else if (1'b0) begin"
mutate no_history_forward fcor_context.sv \
    "end else if (match_written) begin" "end else if (1'b0) begin"
mutate no_alerted_from11 fcor_context.sv \
    "if (update10_from11) begin" "if (1'b0) begin"
mutate no_alerted_from12 fcor_context.sv \
    "end else if (update10_from12) begin" "end else if (1'b0) begin"
mutate promotion_inherits fcor_context.sv \
    "if (update_promote || (match_write" "if (1'b0 || (match_write"
mutate room_ignores_pending fcor_alert_queue.sv \
    "(count + {2'd0, push}) < 3'(DEPTH)" "count < 3'(DEPTH)"
mutate skid_lost fcor_alert_hop.sv \
    "assign skid_next = skid_valid ? !pick_skid : (accept && !pick_input);" \
    "assign skid_next = skid_valid ? !pick_skid : 1'b0;"
mutate round_robin_stuck fcor_alert_hop.sv \
    "upstream_first <= 1'b1;" "upstream_first <= 1'b0;"
mutate retry_drops_newer fcor_alert_hop.sv \
    "hold_newer   <= retry && loaded_valid;" "hold_newer   <= 1'b0;"
mutate ready_unused fcor_alert_hop.sv \
    "out_valid    <= next_valid && (!out_valid || out_ready);" "out_valid    <= next_valid;"
mutate no_l8_write_bypass fcor_keytable.sv \
    "|| (write_same_set && promotion_valid && promotion_way);" "|| (1'b0 && promotion_valid && promotion_way);"
mutate response_select_stuck fcor_mgmt_hop.sv \
    "rsp_out_data <= outer_pending ? rsp_in_data : local_data;" "rsp_out_data <= local_data;"
mutate hops_kept fcor_mgmt_hop.sv \
    "req_out_hops <= req_in_hops - 2'd1;" "req_out_hops <= req_in_hops;"
mutate hold_late fcor_lookup_queue.sv \
    "localparam int HOLD_AT = 4;" "localparam int HOLD_AT = 6;"

echo "mutants survived: $survived"
[ "$survived" -eq 0 ]
