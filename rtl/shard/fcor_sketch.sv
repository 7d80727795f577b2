// Count-min sketch of the shard: pin registers, lane buffers and the update pipeline L1 to L4.
// L1 takes the head of each lane buffer, holds it for the tick barrier, lookup backpressure or
// a conflict with the other lane, and admits it into the four rows; the older head wins a
// conflict. Each row updates its word with forwarding (fcor_sketch_row), and L4 compares the
// four new counters with the lane's threshold to raise a lookup request.
module fcor_sketch
    import fcor_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic                        core_clk,
    input  logic                        rst_n,
    input  logic                        test_mode,

    input  logic                        src_valid,
    input  logic [KEY_W-1:0]            src_key,
    input  logic [ROWS*ROW_IDX_W-1:0]   src_row,
    input  logic [SET_W-1:0]            src_set,
    input  logic [FLAGS_W-1:0]          src_flags,
    input  logic                        src_payload,
    input  logic [TIME_W-1:0]           src_time,
    input  logic                        src_tick,
    input  logic                        src_has_key,
    input  logic                        src_cfg,

    input  logic                        dst_valid,
    input  logic [KEY_W-1:0]            dst_key,
    input  logic [ROWS*ROW_IDX_W-1:0]   dst_row,
    input  logic [SET_W-1:0]            dst_set,
    input  logic [FLAGS_W-1:0]          dst_flags,
    input  logic                        dst_payload,
    input  logic [TIME_W-1:0]           dst_time,
    input  logic                        dst_tick,
    input  logic                        dst_has_key,
    input  logic                        dst_cfg,

    output logic                        src_credit,
    output logic                        dst_credit,
    output logic                        init_done,

    output logic [LANES-1:0]            lk_valid,
    output logic [LANES-1:0][KEY_W-1:0] lk_key,
    output logic [LANES-1:0][SET_W-1:0] lk_set,
    output logic [LANES-1:0][FLAGS_W-1:0] lk_flags,
    output logic [LANES-1:0]            lk_payload,
    output logic [LANES-1:0][TIME_W-1:0] lk_time,
    output logic [LANES-1:0][15:0]      lk_syn_min,
    output logic [LANES-1:0][7:0]       lk_empty_min,
    output logic [LANES-1:0][7:0]       lk_window,
    input  logic [LANES-1:0]            lq_hold,

    input  logic                        ctr_rd_valid,
    input  logic [1:0]                  ctr_rd_row,
    input  logic [ROW_IDX_W-1:0]        ctr_rd_index,
    output logic                        ctr_rd_done,
    output logic [CTR_W-1:0]            ctr_rd_data,

    output logic [LANES-1:0]            ev_update,
    output logic [LANES-1:0]            ev_conflict,
    output logic                        ev_sweep_stall,
    output logic                        ev_epoch
);

    // the fields that L1 decides on come last, so the lane buffer can give them a fast head
    typedef struct packed {
        logic [KEY_W-1:0]          key;
        logic [SET_W-1:0]          set;
        logic [FLAGS_W-1:0]        flags;
        logic                      payload;
        logic [TIME_W-1:0]         stamp;
        logic [ROWS*ROW_IDX_W-1:0] row;
        logic                      tick;
        logic                      has_key;
        logic                      cfg;
    } entry_t;

    typedef struct packed {
        logic [KEY_W-1:0]   key;
        logic [SET_W-1:0]   set;
        logic [FLAGS_W-1:0] flags;
        logic               payload;
        logic [TIME_W-1:0]  stamp;
    } payload_t;

    localparam int ENTRY_W   = $bits(entry_t);
    localparam int CONTROL_W = ROWS * ROW_IDX_W + 3;

    // pin registers
    logic   src_pin_valid;
    logic   dst_pin_valid;
    entry_t src_pin;
    entry_t dst_pin;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            src_pin_valid <= 1'b0;
            dst_pin_valid <= 1'b0;
        end else begin
            src_pin_valid <= src_valid;
            dst_pin_valid <= dst_valid;
        end
    end

    // A second copy of the control fields feeds only the L1 logic, away from the lane buffer.
    logic [CONTROL_W-1:0] src_pin_control;
    logic [CONTROL_W-1:0] dst_pin_control;

    always_ff @(posedge core_clk) begin
        src_pin_control <= {src_row, src_tick, src_has_key, src_cfg};
        dst_pin_control <= {dst_row, dst_tick, dst_has_key, dst_cfg};
    end

    // Two more copies of the row indices feed only the L1 compares, so that no copy drives
    // more than a few of them.
    logic [1:0][ROWS*ROW_IDX_W-1:0] src_pin_rows;
    logic [1:0][ROWS*ROW_IDX_W-1:0] dst_pin_rows;

    always_ff @(posedge core_clk) begin
        src_pin_rows <= {2{src_row}};
        dst_pin_rows <= {2{dst_row}};
    end

    always_ff @(posedge core_clk) begin
        src_pin <= '{key: src_key, row: src_row, set: src_set, flags: src_flags,
                     payload: src_payload, stamp: src_time, tick: src_tick,
                     has_key: src_has_key, cfg: src_cfg};
        dst_pin <= '{key: dst_key, row: dst_row, set: dst_set, flags: dst_flags,
                     payload: dst_payload, stamp: dst_time, tick: dst_tick,
                     has_key: dst_has_key, cfg: dst_cfg};
    end

    // lane buffers
    logic   [LANES-1:0] lane_in_valid;
    entry_t [LANES-1:0] lane_in;
    logic   [LANES-1:0] head_valid;
    entry_t [LANES-1:0] head;
    logic   [LANES-1:0] take;
    logic   [LANES-1:0][CONTROL_W-1:0] pin_control;
    logic   [LANES-1:0][CONTROL_W-1:0] head_control;
    logic   [LANES-1:0][1:0][ROWS*ROW_IDX_W-1:0] pin_rows;
    logic   [LANES-1:0][1:0][CONTROL_W-1:0]      head_copies;
    logic   [LANES-1:0][4*ROWS:0]      held;

    if (LANES == 1) begin : gen_one_lane
        // a single lane takes both buses; the top never drives both in one cycle
        assign lane_in_valid[0] = src_pin_valid || dst_pin_valid;
        assign lane_in[0]       = src_pin_valid ? src_pin : dst_pin;
        assign pin_control[0]   = src_pin_valid ? src_pin_control : dst_pin_control;
        assign pin_rows[0]      = src_pin_valid ? src_pin_rows : dst_pin_rows;
    end else begin : gen_two_lanes
        assign lane_in_valid = {dst_pin_valid, src_pin_valid};
        assign lane_in       = {dst_pin, src_pin};
        assign pin_control   = {dst_pin_control, src_pin_control};
        assign pin_rows      = {dst_pin_rows, src_pin_rows};
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
        fcor_lane_buffer #(
            .WIDTH (ENTRY_W),
            .FAST  (CONTROL_W),
            .DEPTH (LANE_DEPTH),
            .HELD  (4 * ROWS + 1),
            .FAST_COPIES (2)
        ) buffer (
            .clk        (core_clk),
            .rst_n      (rst_n),
            .test_enable (test_mode),
            .in_valid   (lane_in_valid[l]),
            .in_data    (lane_in[l]),
            .head_valid (head_valid[l]),
            .head_data  (head[l]),
            .head_held  (held[l]),
            .head_fast  (head_control[l]),
            .head_fast_copies (head_copies[l]),
            .head_take  (take[l])
        );
    end

    // epoch and tick barrier
    logic             epoch;
    logic [LANES-1:0] tick_passed;
    logic [LANES-1:0] at_tick;
    logic [ROWS-1:0]  row_sweep_done;
    logic [ROWS-1:0]  row_clear_done;
    logic             sweep_done;
    logic             epoch_change;
    logic             sweep_priority;
    logic [ROWS-1:0]  row_read_urgent;
    logic             hold_all;
    // init_done drives the port alone; this copy feeds the admission logic
    logic             cleared;

    // L1 control fields, from the head register or the pin copy by the sketch's own select copy
    logic [LANES-1:0] head_tick;
    logic [LANES-1:0] head_has_key;
    logic [LANES-1:0] head_cfg;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic [2:0] control;
            control         = held[l][4*ROWS] ? head_control[l][2:0] : pin_control[l][2:0];
            head_tick[l]    = control[2];
            head_has_key[l] = control[1];
            head_cfg[l]     = control[0];
            at_tick[l]      = head_valid[l] && head_tick[l] && !tick_passed[l];
        end
    end

    assign sweep_done     = &row_sweep_done;
    assign epoch_change   = cleared && (&at_tick) && sweep_done;
    assign sweep_priority = cleared && (|at_tick) && !sweep_done;
    assign hold_all       = !cleared || sweep_priority || (|row_read_urgent);

    // The tick entries pass in the cycle of the change, so the rows see the new epoch at once.
    logic epoch_now;

    assign epoch_now = epoch ^ epoch_change;

    // L1 admission
    logic [LANES-1:0]                 keyed;
    logic [LANES-1:0]                 ready;
    logic [LANES-1:0]                 candidate;
    logic                             blocked;
    logic [ROWS-1:0]                  row_clash;
    logic [LANES-1:0][2:0]            wait_cycles;
    logic                             priority_lane;
    logic [ROWS-1:0][LANES-1:0][9:0]  row_head;
    logic [ROWS-1:0][LANES-1:0][9:0]  row_pin;
    logic [ROWS-1:0][LANES-1:0][3:0]  row_held;
    logic [ROWS-1:0][LANES-1:0][1:0][9:0] row_head_copies;
    logic [ROWS-1:0][LANES-1:0][1:0][9:0] row_pin_copies;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            keyed[l]     = head_has_key[l] && !head_cfg[l];
            ready[l]     = head_valid[l] && !(at_tick[l] && !epoch_change) && !lq_hold[l] && !hold_all;
            candidate[l] = ready[l] && keyed[l];
            for (int r = 0; r < ROWS; r++) begin
                row_head[r][l] = head_control[l][3 + r*ROW_IDX_W +: ROW_IDX_W];
                row_pin[r][l]  = pin_control[l][3 + r*ROW_IDX_W +: ROW_IDX_W];
                row_held[r][l] = held[l][4*r +: 4];
                for (int c = 0; c < 2; c++) begin
                    row_head_copies[r][l][c] = head_copies[l][c][3 + r*ROW_IDX_W +: ROW_IDX_W];
                    row_pin_copies[r][l][c]  = pin_rows[l][c][r*ROW_IDX_W +: ROW_IDX_W];
                end
            end
        end
    end

    // The head that has waited longer at L1 is the older one and wins; lane 1 wins a tie.
    if (LANES == 1) begin : gen_admit_one
        logic unused_clash;
        assign unused_clash  = |{row_clash, blocked};
        assign priority_lane = 1'b0;
        assign blocked       = 1'b0;
        assign take          = ready;
    end else begin : gen_admit_two
        assign priority_lane = !(wait_cycles[0] > wait_cycles[1]);
        assign blocked       = |row_clash;
        always_comb begin
            take                 = ready;
            take[!priority_lane] = ready[!priority_lane] && !blocked;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            wait_cycles <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (take[l] || !head_valid[l]) begin
                    wait_cycles[l] <= '0;
                end else if (wait_cycles[l] != 3'd7) begin
                    wait_cycles[l] <= wait_cycles[l] + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            epoch       <= 1'b0;
            tick_passed <= '0;
        end else begin
            if (epoch_change) begin
                epoch       <= !epoch;
                tick_passed <= ~take;
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    if (take[l] && head_tick[l]) begin
                        tick_passed[l] <= 1'b0;
                    end
                end
            end
        end
    end

    // sketch rows
    logic [ROWS-1:0][LANES-1:0][15:0] row_count;
    logic [ROWS-1:0]                  row_read_done;
    logic [ROWS-1:0][15:0]            row_read_value;
    logic [ROWS-1:0]                  row_read_start;

    for (genvar r = 0; r < ROWS; r++) begin : gen_row
        assign row_read_start[r] = ctr_rd_valid && (ctr_rd_row == 2'(r));

        fcor_sketch_row #(
            .LANES (LANES)
        ) row (
            .clk             (core_clk),
            .rst_n           (rst_n),
            .epoch           (epoch_now),
            .epoch_held      (epoch),
            .sweep_start     (epoch_change),
            .sweep_done      (row_sweep_done[r]),
            .clear_done      (row_clear_done[r]),
            .priority_lane   (priority_lane),
            .candidate_go    (candidate),
            .candidate_held  (row_held[r]),
            .candidate_head  (row_head[r]),
            .candidate_pin   (row_pin[r]),
            .compare_head    (row_head_copies[r]),
            .compare_pin     (row_pin_copies[r]),
            .clash           (row_clash[r]),
            .clashes         ((LANES == 2) ? row_clash : '0),
            .write_count     (row_count[r]),
            .read_start      (row_read_start[r]),
            .read_index      (ctr_rd_index),
            .read_done       (row_read_done[r]),
            .read_value      (row_read_value[r]),
            .read_urgent     (row_read_urgent[r])
        );
    end

    // payload pipeline, L2 to L4
    logic   [LANES-1:0] l2_keyed;
    logic   [LANES-1:0] l2_cfg;
    payload_t [LANES-1:0] l2_entry;
    logic   [LANES-1:0] l3_keyed;
    logic   [LANES-1:0] l3_cfg;
    payload_t [LANES-1:0] l3_entry;
    logic   [LANES-1:0] w_keyed;
    logic   [LANES-1:0] w_cfg;
    payload_t [LANES-1:0] w_entry;

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            l2_keyed <= '0;
            l2_cfg   <= '0;
            l3_keyed <= '0;
            l3_cfg   <= '0;
            w_keyed  <= '0;
            w_cfg    <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                l2_keyed[l] <= take[l] && keyed[l];
                l2_cfg[l]   <= take[l] && head_cfg[l];
            end
            l3_keyed <= l2_keyed;
            l3_cfg   <= l2_cfg;
            w_keyed  <= l3_keyed;
            w_cfg    <= l3_cfg;
        end
    end

    // The payload registers are gated per lane and stage. Each enable is a register or the
    // head valid, a superset of the entries that move, so no gate waits for the L1 decision.
    for (genvar l = 0; l < LANES; l++) begin : gen_payload
        logic l2_clock;
        logic l3_clock;
        logic w_clock;

        fcor_icg l2_gate (
            .clk         (core_clk),
            .enable      (head_valid[l]),
            .test_enable (test_mode),
            .gated_clk   (l2_clock)
        );

        fcor_icg l3_gate (
            .clk         (core_clk),
            .enable      (l2_keyed[l] || l2_cfg[l]),
            .test_enable (test_mode),
            .gated_clk   (l3_clock)
        );

        fcor_icg w_gate (
            .clk         (core_clk),
            .enable      (l3_keyed[l] || l3_cfg[l]),
            .test_enable (test_mode),
            .gated_clk   (w_clock)
        );

        payload_t l2_data;
        payload_t l3_data;
        payload_t w_data;

        always_ff @(posedge l2_clock) begin
            l2_data <= '{key: head[l].key, set: head[l].set, flags: head[l].flags,
                         payload: head[l].payload, stamp: head[l].stamp};
        end

        always_ff @(posedge l3_clock) begin
            l3_data <= l2_entry[l];
        end

        always_ff @(posedge w_clock) begin
            w_data <= l3_entry[l];
        end

        assign l2_entry[l] = l2_data;
        assign l3_entry[l] = l3_data;
        assign w_entry[l]  = w_data;
    end

    // in-band configuration, applied in lane order at L4
    logic [LANES-1:0][15:0] threshold;
    logic [LANES-1:0][15:0] syn_min;
    logic [LANES-1:0][7:0]  empty_min;
    logic [LANES-1:0][7:0]  window;

    for (genvar l = 0; l < LANES; l++) begin : gen_config
        logic config_clock;

        fcor_icg config_gate (
            .clk         (core_clk),
            .enable      (w_cfg[l] || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (config_clock)
        );

        logic [15:0] lane_threshold;
        logic [15:0] lane_syn_min;
        logic [7:0]  lane_empty_min;
        logic [7:0]  lane_window;

        always_ff @(posedge config_clock) begin
            if (!rst_n) begin
                lane_threshold <= THRESHOLD_RESET;
                lane_syn_min   <= SYN_MIN_RESET;
                lane_empty_min <= EMPTY_MIN_RESET;
                lane_window    <= WINDOW_RESET;
            end else begin
                lane_threshold <= w_entry[l].key[CFG_THRESHOLD_LSB +: 16];
                lane_syn_min   <= w_entry[l].key[CFG_SYN_MIN_LSB +: 16];
                lane_empty_min <= w_entry[l].key[CFG_EMPTY_MIN_LSB +: 8];
                lane_window    <= w_entry[l].key[CFG_WINDOW_LSB +: 8];
            end
        end

        assign threshold[l] = lane_threshold;
        assign syn_min[l]   = lane_syn_min;
        assign empty_min[l] = lane_empty_min;
        assign window[l]    = lane_window;
    end

    // L4: every row at or above the threshold means the minimum is
    logic [LANES-1:0] heavy;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            heavy[l] = w_keyed[l];
            for (int r = 0; r < ROWS; r++) begin
                heavy[l] = heavy[l] && (row_count[r][l] >= threshold[l]);
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            lk_valid <= '0;
        end else begin
            lk_valid <= heavy;
        end
    end

    // lookup data are valid with lk_valid only, so they load for every keyed update
    for (genvar l = 0; l < LANES; l++) begin : gen_lookup
        logic lookup_clock;

        fcor_icg lookup_gate (
            .clk         (core_clk),
            .enable      (w_keyed[l]),
            .test_enable (test_mode),
            .gated_clk   (lookup_clock)
        );

        payload_t    lookup;
        logic [15:0] lookup_syn_min;
        logic [7:0]  lookup_empty_min;
        logic [7:0]  lookup_window;

        always_ff @(posedge lookup_clock) begin
            lookup           <= w_entry[l];
            lookup_syn_min   <= syn_min[l];
            lookup_empty_min <= empty_min[l];
            lookup_window    <= window[l];
        end

        assign lk_key[l]       = lookup.key;
        assign lk_set[l]       = lookup.set;
        assign lk_flags[l]     = lookup.flags;
        assign lk_payload[l]   = lookup.payload;
        assign lk_time[l]      = lookup.stamp;
        assign lk_syn_min[l]   = lookup_syn_min;
        assign lk_empty_min[l] = lookup_empty_min;
        assign lk_window[l]    = lookup_window;
    end

    // credits, events, status
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            src_credit     <= 1'b0;
            dst_credit     <= 1'b0;
            init_done      <= 1'b0;
            cleared        <= 1'b0;
            ev_update      <= '0;
            ev_conflict    <= '0;
            ev_sweep_stall <= 1'b0;
            ev_epoch       <= 1'b0;
            ctr_rd_done    <= 1'b0;
        end else begin
            src_credit     <= take[0];
            dst_credit     <= (LANES == 2) ? take[LANES-1] : 1'b0;
            init_done      <= &row_clear_done;
            cleared        <= &row_clear_done;
            ev_update      <= take & keyed;
            ev_conflict    <= ready & keyed & ~take;
            ev_sweep_stall <= sweep_priority;
            ev_epoch       <= epoch_change;
            ctr_rd_done    <= |row_read_done;
        end
    end

    always_ff @(posedge core_clk) begin
        if (|row_read_done) begin
            for (int r = 0; r < ROWS; r++) begin
                if (row_read_done[r]) begin
                    ctr_rd_data <= row_read_value[r];
                end
            end
        end
    end

endmodule
