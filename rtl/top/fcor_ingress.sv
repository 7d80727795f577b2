// T1: ingress skid buffer and the ordered entry stream.
// Accepted descriptors, tick-only entries and configuration entries share one input slot, so
// they enter the pipeline in one order that every lane later sees. A pending tick rides on the
// next accepted descriptor or, failing that, takes the next free slot as a tick-only entry.
// A pending configuration entry holds desc_ready low until it has taken a slot, and so does a
// seed probe, which the register block uses to read a seed row through the source hasher.
module fcor_ingress (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         desc_valid,
    input  logic [319:0] desc_data,
    output logic         desc_ready_q,
    output logic         accepted,

    input  logic         init_ok,
    input  logic         expire,
    input  logic         expire_next,
    output logic         tick_sent,
    input  logic         cfg_write,
    input  logic [47:0]  cfg_params,
    input  logic         probe_request,
    input  logic [6:0]   probe_row,

    input  logic         stall,
    output logic         head_valid,
    output logic         head_has_key,
    output logic         head_tick,
    output logic         head_cfg,
    output logic         head_probe,
    output logic [127:0] head_src_key,
    output logic [127:0] head_dst_key,
    output logic [7:0]   head_flags,
    output logic         head_payload,
    output logic [31:0]  head_time
);

    import fcor_pkg::*;

    localparam int ENTRY_W = 4 + 2 * KEY_W + FLAGS_W + 1 + TIME_W;

    logic [1:0]         tick_count;
    logic [2:0]         ticks_available;
    logic               cfg_pending;
    logic               slot_free;
    logic               insert_tick;
    logic               insert_cfg;
    logic               insert_probe;
    logic               probe_pending;
    logic               probe_pending_next;
    logic [KEY_W-1:0]   probe_key;
    logic               push;
    logic               pop;
    logic               entry_tick;
    logic [2:0]         tick_count_next;
    logic               cfg_pending_next;
    logic               skid_valid;
    logic               skid_valid_next;
    logic               hold_next;
    logic [ENTRY_W-1:0] entry_in;
    logic [ENTRY_W-1:0] head;
    logic [ENTRY_W-1:0] skid;
    logic [KEY_W-1:0]   key_or_params_src;
    logic [KEY_W-1:0]   key_or_params_dst;

    // input slot
    assign accepted        = desc_valid && desc_ready_q;
    assign ticks_available = {1'b0, tick_count} + {2'b00, expire};
    assign slot_free       = !skid_valid && init_ok;
    assign insert_tick     = !accepted && slot_free && (ticks_available != 3'd0);
    // desc_ready_q is low while a configuration entry or a probe is pending, so neither needs
    // to wait for an acceptance, and the entry's key select stays off desc_valid.
    assign insert_cfg      = slot_free && (ticks_available == 3'd0) && cfg_pending;
    assign insert_probe    = slot_free && (ticks_available == 3'd0) && !cfg_pending && probe_pending;
    assign push            = accepted || insert_tick || insert_cfg || insert_probe;
    assign entry_tick      = (accepted || insert_tick) && (ticks_available != 3'd0);
    assign tick_sent       = entry_tick;

    // entry fields
    always_comb begin
        probe_key = '0;
        probe_key[probe_row] = 1'b1;
    end

    always_comb begin
        if (insert_cfg) begin
            key_or_params_src = {{(KEY_W - 48){1'b0}}, cfg_params};
        end else if (insert_probe) begin
            key_or_params_src = probe_key;
        end else begin
            key_or_params_src = desc_data[SRC_LSB +: KEY_W];
        end
    end

    assign key_or_params_dst = insert_cfg ? {{(KEY_W - 48){1'b0}}, cfg_params} : desc_data[DST_LSB +: KEY_W];

    assign entry_in = {
        accepted,
        entry_tick,
        insert_cfg,
        insert_probe,
        key_or_params_src,
        key_or_params_dst,
        desc_data[FLAGS_LSB +: FLAGS_W],
        |desc_data[LEN_LSB +: LEN_W],
        desc_data[TIME_LSB +: TIME_W]
    };

    // pending ticks and configuration
    assign tick_count_next  = ticks_available - {2'b00, entry_tick};
    assign cfg_pending_next   = cfg_write || (cfg_pending && !insert_cfg);
    assign probe_pending_next = probe_request || (probe_pending && !insert_probe);

    // A descriptor may carry only one tick, so acceptance is held off while two ticks are
    // pending or while one is pending and the timer expires again next cycle.
    assign hold_next = cfg_pending_next
                    || probe_pending_next
                    || (tick_count_next >= 3'd2)
                    || ((tick_count_next != 3'd0) && expire_next);

    // skid buffer
    assign pop             = head_valid && !stall;
    assign skid_valid_next = skid_valid ? !pop : (push && head_valid && !pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            skid_valid   <= 1'b0;
            desc_ready_q <= 1'b0;
            tick_count   <= 2'd0;
            cfg_pending  <= 1'b0;
            probe_pending <= 1'b0;
        end else begin
            probe_pending <= probe_pending_next;
            skid_valid   <= skid_valid_next;
            desc_ready_q <= !skid_valid_next && init_ok && !hold_next;
            tick_count   <= tick_count_next[1:0];
            cfg_pending  <= cfg_pending_next;
            if (push && (!head_valid || pop)) begin
                head_valid <= 1'b1;
            end else if (pop) begin
                head_valid <= skid_valid;
            end
        end
    end

    // The head and the skid slot load whenever they may take an entry, valid or not, so that
    // desc_valid steers only the valid bits and not the 300-bit load enables.
    always_ff @(posedge clk) begin
        if (!head_valid || pop) begin
            head <= skid_valid ? skid : entry_in;
        end
        if (!skid_valid) begin
            skid <= entry_in;
        end
    end

    assign {
        head_has_key,
        head_tick,
        head_cfg,
        head_probe,
        head_src_key,
        head_dst_key,
        head_flags,
        head_payload,
        head_time
    } = head;

    // checks
    tick_count_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) tick_count_next <= 3'd3);
    skid_behind_head: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !skid_valid || head_valid);
    no_accept_while_pending: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !accepted || (!cfg_pending && !probe_pending));
    one_tick_per_descriptor: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !accepted || (ticks_available <= 3'd1));

endmodule
