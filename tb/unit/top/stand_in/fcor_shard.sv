// Behavioural stand-in for the shard partition, driven by the top's unit testbench
module fcor_shard #(
    parameter int LANES = fcor_pkg::LANES
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         src_valid,
    input  logic         dst_valid,
    input  logic [127:0] src_key,
    input  logic [127:0] dst_key,
    input  logic [39:0]  src_row,
    input  logic [39:0]  dst_row,
    input  logic [5:0]   src_set,
    input  logic [5:0]   dst_set,
    input  logic [7:0]   src_flags,
    input  logic [7:0]   dst_flags,
    input  logic         src_payload,
    input  logic         dst_payload,
    input  logic [31:0]  src_time,
    input  logic [31:0]  dst_time,
    input  logic         src_tick,
    input  logic         dst_tick,
    input  logic         src_has_key,
    input  logic         dst_has_key,
    input  logic         src_cfg,
    input  logic         dst_cfg,
    output logic         src_credit,
    output logic         dst_credit,
    output logic         init_done,
    input  logic         alert_in_valid,
    input  logic [191:0] alert_in_data,
    output logic         alert_in_ready,
    output logic         alert_out_valid,
    output logic [191:0] alert_out_data,
    input  logic         alert_out_ready,
    input  logic         mgmt_req_in_valid,
    input  logic [1:0]   mgmt_req_in_hops,
    input  logic [12:0]  mgmt_req_in_addr,
    output logic         mgmt_req_out_valid,
    output logic [1:0]   mgmt_req_out_hops,
    output logic [12:0]  mgmt_req_out_addr,
    input  logic         mgmt_rsp_in_valid,
    input  logic [31:0]  mgmt_rsp_in_data,
    output logic         mgmt_rsp_out_valid,
    output logic [31:0]  mgmt_rsp_out_data,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    import fcor_pkg::*;

    // An update takes L1 to L11 before its alert is queued, so that the hop shows it in L12.
    localparam int ALERT_STAGES = 11;
    localparam int QUEUE_SLOTS  = 4;
    localparam int CHAIN_SLOTS  = 2;

    typedef struct {
        logic [127:0] key;
        logic [7:0]   flags;
        logic         payload;
        logic [31:0]  time_stamp;
        logic         tick;
        logic         has_key;
        logic         cfg;
        int           bus;
    } entry_t;

    typedef struct {
        longint       due;
        logic [191:0] data;
    } raised_t;

    logic         reset_n;
    int           init_count;
    longint       edge_count;

    // Two queues even for one lane, since Verilator 5.046 keeps only the last push into a
    // one-element array of queues that a task indexes.
    entry_t       lanes [2][$];
    logic [31:0]  updates [2];
    logic [31:0]  alerts_queued;
    logic [31:0]  drops;
    logic [31:0]  epochs;

    raised_t      raised [$];
    logic [191:0] own_alerts [$];
    logic [191:0] chain_alerts [$];
    logic         slot_full;
    logic [191:0] slot_data;
    logic         last_own;

    logic         outstanding;
    logic         answer_pending;
    longint       answer_due;
    logic [12:0]  answer_address;

    assign scan_out = '0;

    function automatic logic [191:0] noise();
        return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function automatic logic [31:0] register_value(input logic [12:0] offset);
        case (offset)
            SREG_UPDATES0: return updates[0];
            SREG_UPDATES1: return updates[1];
            SREG_ALERTS:   return alerts_queued;
            SREG_DROPS:    return drops;
            SREG_EPOCH:    return epochs;
            SREG_STATUS:   return {31'd0, init_done};
            // nothing stalls or looks up, and there is no sketch to read
            default:       return 32'd0;
        endcase
    endfunction

    // pin registers into the lane buffers
    task automatic receive(input int bus, input entry_t entry);
        int lane;
        lane = (LANES == 2) ? bus : 0;
        if (lanes[lane].size() >= LANE_DEPTH) begin
            fcor_top_tb.fail($sformatf("%m: entry on bus %0d into a full lane buffer", bus));
        end else begin
            lanes[lane].push_back(entry);
        end
    endtask

    // L1 takes an entry. Flags FF on the source bus and FE on the destination bus raise an alert.
    task automatic take(input int lane, input entry_t entry);
        if (entry.has_key) begin
            updates[lane]++;
        end
        if (entry.tick && lane == 0) begin
            epochs++;
        end
        if (entry.has_key && entry.flags == ((entry.bus == 0) ? 8'hFF : 8'hFE)) begin
            raised_t alert;
            alert.due  = edge_count + ALERT_STAGES;
            // key and time of the update, counts after one update of a fresh context
            alert.data = {2'b01, 6'(entry.payload), 8'd1, 16'd0, entry.time_stamp, entry.key};
            raised.push_back(alert);
        end
    endtask

    always @(posedge core_clk) begin
        reset_n <= core_rst_n;
        if (reset_n !== 1'b1) begin
            init_count = 0;
            edge_count = 0;
            for (int lane = 0; lane < 2; lane++) begin
                lanes[lane].delete();
            end
            updates       = '{32'd0, 32'd0};
            alerts_queued = 32'd0;
            drops         = 32'd0;
            epochs        = 32'd0;
            raised.delete();
            own_alerts.delete();
            chain_alerts.delete();
            slot_full      = 1'b0;
            last_own       = 1'b0;
            outstanding    = 1'b0;
            answer_pending = 1'b0;
            src_credit         <= 1'b0;
            dst_credit         <= 1'b0;
            init_done          <= 1'b0;
            alert_in_ready     <= 1'b0;
            alert_out_valid    <= 1'b0;
            mgmt_req_out_valid <= 1'b0;
            mgmt_rsp_out_valid <= 1'b0;
        end else begin
            logic   credit [2];
            entry_t entry;
            edge_count++;

            // clear after reset
            if (init_count < fcor_top_tb.init_cycles) begin
                init_count++;
            end
            init_done <= (init_count >= fcor_top_tb.init_cycles);

            // L1, one entry a lane, at the bench's drain rate
            credit = '{1'b0, 1'b0};
            for (int lane = 0; lane < LANES; lane++) begin
                if (init_done && lanes[lane].size() != 0 && $urandom_range(99) < fcor_top_tb.drain_percent) begin
                    entry = lanes[lane].pop_front();
                    credit[entry.bus] = 1'b1;
                    take(lane, entry);
                end
            end
            src_credit <= credit[0];
            dst_credit <= credit[1];

            // pin registers
            if (LANES == 1 && src_valid && dst_valid) begin
                fcor_top_tb.fail($sformatf("%m: two entries in one cycle for the single lane"));
            end
            if (src_valid) begin
                entry = '{src_key, src_flags, src_payload, src_time, src_tick, src_has_key, src_cfg, 0};
                receive(0, entry);
            end
            if (dst_valid) begin
                entry = '{dst_key, dst_flags, dst_payload, dst_time, dst_tick, dst_has_key, dst_cfg, 1};
                receive(1, entry);
            end

            // alert queue
            if (alert_in_valid && alert_in_ready) begin
                chain_alerts.push_back(alert_in_data);
            end
            while (raised.size() != 0 && raised[0].due <= edge_count) begin
                raised_t alert;
                alert = raised.pop_front();
                if (own_alerts.size() >= QUEUE_SLOTS) begin
                    drops++;
                end else begin
                    own_alerts.push_back(alert.data);
                    alerts_queued++;
                end
            end

            // Alert hop. An alert shown and not taken drops valid for a cycle and is shown again.
            // Data without valid is noise, here and on the response chain, so that a receiver
            // that takes it without valid fails.
            if (alert_out_valid && alert_out_ready) begin
                slot_full = 1'b0;
            end
            if (slot_full && alert_out_valid) begin
                alert_out_valid <= 1'b0;
                alert_out_data  <= noise();
            end else begin
                if (!slot_full) begin
                    if (own_alerts.size() != 0 && (chain_alerts.size() == 0 || !last_own)) begin
                        slot_data = own_alerts.pop_front();
                        slot_full = 1'b1;
                        last_own  = 1'b1;
                    end else if (chain_alerts.size() != 0) begin
                        slot_data = chain_alerts.pop_front();
                        slot_full = 1'b1;
                        last_own  = 1'b0;
                    end
                end
                alert_out_valid <= slot_full;
                alert_out_data  <= slot_full ? slot_data : noise();
            end
            alert_in_ready <= (chain_alerts.size() < CHAIN_SLOTS);

            // management hop
            mgmt_req_out_valid <= 1'b0;
            mgmt_req_out_hops  <= mgmt_req_in_hops - 2'd1;
            mgmt_req_out_addr  <= mgmt_req_in_addr;
            mgmt_rsp_out_valid <= 1'b0;
            mgmt_rsp_out_data  <= $urandom();
            if (mgmt_req_in_valid) begin
                if (outstanding) begin
                    fcor_top_tb.fail($sformatf("%m: management request while one is outstanding"));
                end
                outstanding = 1'b1;
                if (mgmt_req_in_hops == 2'd0) begin
                    answer_pending = 1'b1;
                    answer_address = mgmt_req_in_addr;
                    answer_due     = edge_count + ((fcor_top_tb.mgmt_delay > 1) ? fcor_top_tb.mgmt_delay - 1 : 0);
                end else begin
                    mgmt_req_out_valid <= 1'b1;
                end
            end
            if (mgmt_rsp_in_valid) begin
                mgmt_rsp_out_valid <= 1'b1;
                mgmt_rsp_out_data  <= mgmt_rsp_in_data;
                outstanding = 1'b0;
            end
            if (answer_pending && answer_due <= edge_count) begin
                if (mgmt_rsp_in_valid) begin
                    fcor_top_tb.fail($sformatf("%m: local and passed responses in one cycle"));
                end
                mgmt_rsp_out_valid <= 1'b1;
                mgmt_rsp_out_data  <= register_value(answer_address);
                answer_pending = 1'b0;
                outstanding    = 1'b0;
            end
        end
    end

endmodule
