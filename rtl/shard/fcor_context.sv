// Contexts: L8 read, L9 correlation update and L10 write, then the L11 alert record.
// One context update can start each cycle, so the update of a context must see the one right
// ahead of it. We forward the counts at L8 (from L10 and from the write of the cycle before,
// which the read cannot see) and in a one-cycle loop at L9. The alerted bit is settled at L10,
// where the queue room is known, so it is forwarded there from L11 and L12 instead.
module fcor_context
    import fcor_lookup_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // read address (L7)
    input  logic         read_valid,
    input  logic [5:0]   read_set,

    // lookup result (L8)
    input  logic         update_valid,
    input  logic         update_promote,
    input  logic         update_way,
    input  lookup_t      update_entry,

    // alert queue
    input  logic         alert_room,
    output logic         alert_valid,
    output logic [191:0] alert_data,
    output logic         alert_dropped
);

    localparam int FLAG_SYN = fcor_pkg::FLAG_SYN;
    localparam int FLAG_ACK = fcor_pkg::FLAG_ACK;

    // L8
    logic [63:0]  read_data [2];
    context_t     read_context;
    context_t     read_forwarded;
    logic         match_loop;
    logic         match_write;
    logic         match_written;

    // L9
    logic         update9_valid;
    logic         update9_way;
    lookup_t      update9_entry;
    context_t     update9_context;
    logic         update9_loop;
    logic         update9_after_write;
    logic [7:0]   window_last;
    context_t     loop_context;
    context_t     base;
    logic         syn_step;
    logic         ack_step;
    logic         payload_step;
    logic [15:0]  syn_next;
    logic [15:0]  ack_next;
    logic [15:0]  payload_next;
    logic [7:0]   window_next;

    // L10
    logic         update10_valid;
    logic [5:0]   update10_set;
    logic         update10_way;
    logic [127:0] update10_key;
    logic [31:0]  update10_stamp;
    logic [15:0]  update10_syn_min;
    logic [7:0]   update10_empty_min;
    logic [15:0]  update10_syn;
    logic [15:0]  update10_ack;
    logic [15:0]  update10_payload;
    logic [7:0]   update10_window;
    logic         update10_clear;
    logic         update10_alerted;
    logic         update10_from11;
    logic         update10_from12;
    logic         syn_flood;
    logic         empty_flood;
    logic         alerted_before;
    logic         raise;
    logic         queued;
    context_t     written_context;

    // L11 and L12 history
    logic         update11_valid;
    logic [5:0]   update11_set;
    logic         update11_way;
    context_t     update11_context;
    logic         update12_alerted;

    // context RAMs, one per way
    for (genvar w = 0; w < 2; w++) begin : g_way
        fcor_regfile_64x64 u_regfile (
            .clk           (clk),
            .read_enable   (read_valid),
            .read_address  (read_set),
            .read_data     (read_data[w]),
            .write_enable  (update10_valid && update10_way == w[0]),
            .write_address (update10_set),
            .write_data    (written_context)
        );
    end

    // L8 context read and forwarding
    // The write of the cycle before lands on the edge that sampled our read address, which the
    // macro leaves undefined, so its value comes from the L11 history instead.
    assign read_context  = context_t'(update_way ? read_data[1] : read_data[0]);
    assign match_loop    = update9_valid && update9_entry.set_index == update_entry.set_index
                           && update9_way == update_way;
    assign match_write   = update10_valid && update10_set == update_entry.set_index
                           && update10_way == update_way;
    assign match_written = update11_valid && update11_set == update_entry.set_index
                           && update11_way == update_way;
    assign loop_context  = update10_clear ? '0
                                          : context_t'({7'd0, update10_alerted, update10_window,
                                                        update10_payload, update10_ack, update10_syn});

    always_comb begin
        if (update_promote) begin
            read_forwarded = '0;
        end else if (match_write) begin
            read_forwarded = loop_context;
        end else if (match_written) begin
            read_forwarded = update11_context;
        end else begin
            read_forwarded = read_context;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update9_valid <= 1'b0;
        end else begin
            update9_valid <= update_valid;
        end
    end

    // A promotion starts from a zero context and must not inherit the evicted key's values.
    always_ff @(posedge clk) begin
        if (update_valid) begin
            update9_way         <= update_way;
            update9_entry       <= update_entry;
            update9_context     <= read_forwarded;
            update9_loop        <= match_loop && !update_promote;
            update9_after_write <= match_write && !update_promote;
        end
    end

    // L9 correlation update
    assign base         = update9_loop ? loop_context : update9_context;
    assign syn_step     = update9_entry.flags[FLAG_SYN] && !update9_entry.flags[FLAG_ACK];
    assign ack_step     = update9_entry.flags[FLAG_ACK];
    assign payload_step = update9_entry.payload;

    assign syn_next     = (syn_step && base.syn != 16'hFFFF) ? base.syn + 16'd1 : base.syn;
    assign ack_next     = (ack_step && base.ack != 16'hFFFF) ? base.ack + 16'd1 : base.ack;
    assign payload_next = (payload_step && base.payload != 16'hFFFF) ? base.payload + 16'd1 : base.payload;
    assign window_next  = base.window + 8'd1;
    assign window_last  = (update9_entry.window == 8'd0) ? 8'd0 : update9_entry.window - 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update10_valid <= 1'b0;
        end else begin
            update10_valid <= update9_valid;
        end
    end

    // The clear compares the old window count with the length less one, which keeps the
    // incrementer out of the loop. A length of zero clears after every update, as one does.
    always_ff @(posedge clk) begin
        if (update9_valid) begin
            update10_set       <= update9_entry.set_index;
            update10_way       <= update9_way;
            update10_key       <= update9_entry.key;
            update10_stamp     <= update9_entry.stamp;
            update10_syn_min   <= update9_entry.syn_min;
            update10_empty_min <= update9_entry.empty_min;
            update10_syn       <= syn_next;
            update10_ack       <= ack_next;
            update10_payload   <= payload_next;
            update10_window    <= window_next;
            update10_clear     <= (base.window >= window_last);
            update10_alerted   <= base.alerted;
            update10_from11    <= update9_loop;
            update10_from12    <= update9_after_write;
        end
    end

    // L10 detection, alert decision and context write
    assign syn_flood   = (update10_syn >= update10_syn_min) && ({1'b0, update10_syn} > {update10_ack, 1'b0});
    assign empty_flood = (update10_payload == 16'd0) && (update10_window >= update10_empty_min);

    always_comb begin
        if (update10_from11) begin
            alerted_before = update11_context.alerted;
        end else if (update10_from12) begin
            alerted_before = update12_alerted;
        end else begin
            alerted_before = update10_alerted;
        end
    end

    assign raise  = update10_valid && (syn_flood || empty_flood) && !alerted_before;
    assign queued = raise && alert_room;

    always_comb begin
        written_context = '0;
        if (!update10_clear) begin
            written_context.syn     = update10_syn;
            written_context.ack     = update10_ack;
            written_context.payload = update10_payload;
            written_context.window  = update10_window;
            written_context.alerted = alerted_before || queued;
        end
    end

    // L11 alert record and history
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update11_valid <= 1'b0;
            alert_valid    <= 1'b0;
            alert_dropped  <= 1'b0;
        end else begin
            update11_valid <= update10_valid;
            alert_valid    <= queued;
            alert_dropped  <= raise && !alert_room;
        end
    end

    always_ff @(posedge clk) begin
        if (update10_valid) begin
            update11_set     <= update10_set;
            update11_way     <= update10_way;
            update11_context <= written_context;
        end
        if (update11_valid) begin
            update12_alerted <= update11_context.alerted;
        end
    end

    always_ff @(posedge clk) begin
        if (raise) begin
            alert_data[127:0]   <= update10_key;
            alert_data[159:128] <= update10_stamp;
            alert_data[175:160] <= update10_syn;
            alert_data[183:176] <= (update10_ack > 16'd255) ? 8'd255 : update10_ack[7:0];
            alert_data[189:184] <= (update10_payload > 16'd63) ? 6'd63 : update10_payload[5:0];
            alert_data[190]     <= syn_flood;
            alert_data[191]     <= empty_flood;
        end
    end

endmodule
