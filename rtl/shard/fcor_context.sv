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
    logic         loop_set_match;
    logic         write_set_match;
    logic         written_set_match;

    // L9
    logic         update9_valid;
    logic         update9_way;
    lookup_t      update9_entry;
    context_t     update9_context;
    logic         update9_loop;
    logic         update9_after_write;
    logic [7:0]   update9_window_last;
    context_t     loop_context;
    logic         syn_step;
    logic         ack_step;
    logic         payload_step;
    logic [15:0]  loop_syn;
    logic [15:0]  loop_ack;
    logic [15:0]  loop_payload;
    logic [7:0]   loop_window;
    logic         loop_clear;
    logic         loop_alerted;
    logic [15:0]  read_syn;
    logic [15:0]  read_ack;
    logic [15:0]  read_payload;
    logic [7:0]   read_window;
    logic         read_clear;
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
    logic [3:0]   update10_clear_copy;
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
    logic         update11_way;
    context_t     update11_context;
    logic         update12_alerted;

    // saturating step of a 16-bit count
    // Each bit's carry is its own AND of the bits below it, so the step is a shallow tree
    // rather than a carry chain.
    function automatic logic [15:0] count_step(input logic [15:0] value, input logic step);
        logic [15:0] carry;
        for (int i = 0; i < 16; i++) begin
            carry[i] = &(value | ~((16'd1 << i) - 16'd1));
        end
        return (step && !(&value)) ? (value ^ carry) : value;
    endfunction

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

    // L7 set compares for the L8 forwarding
    // The lookup at L7 is at L8 in the next cycle, and the updates now at L8, L9 and L10 are
    // then at L9, L10 and L11, so the set compares are registered here and only the way is
    // compared at L8.
    always_ff @(posedge clk) begin
        loop_set_match    <= update_valid && update_entry.set_index == read_set;
        write_set_match   <= update9_valid && update9_entry.set_index == read_set;
        written_set_match <= update10_valid && update10_set == read_set;
    end

    // L8 context read and forwarding
    // The write of the cycle before lands on the edge that sampled our read address, which the
    // macro leaves undefined, so its value comes from the L11 history instead.
    assign read_context  = context_t'(update_way ? read_data[1] : read_data[0]);
    assign match_loop    = loop_set_match && update9_way == update_way;
    assign match_write   = write_set_match && update10_way == update_way;
    assign match_written = written_set_match && update11_way == update_way;
    assign loop_context  = context_t'({7'd0, update10_alerted, update10_window, update10_payload,
                                       update10_ack, update10_syn});

    // A context that L10 clears forwards as zero, through the same select as a promotion.
    always_comb begin
        if (update_promote || (match_write && update10_clear)) begin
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
            update9_window_last <= (update_entry.window == 8'd0) ? 8'd0 : update_entry.window - 8'd1;
        end
    end

    // L9 correlation update
    // Each count is stepped twice in parallel, from the loop's own result and from the value
    // read at L8, and the loop and clear selects come after the incrementers, so the loop
    // runs from a register through one incrementer and two multiplexers.
    assign syn_step     = update9_entry.flags[FLAG_SYN] && !update9_entry.flags[FLAG_ACK];
    assign ack_step     = update9_entry.flags[FLAG_ACK];
    assign payload_step = update9_entry.payload;

    assign loop_syn     = update10_clear_copy[0] ? {15'd0, syn_step} : count_step(update10_syn, syn_step);
    assign loop_ack     = update10_clear_copy[1] ? {15'd0, ack_step} : count_step(update10_ack, ack_step);
    assign loop_payload = update10_clear_copy[2] ? {15'd0, payload_step} : count_step(update10_payload, payload_step);
    assign loop_window  = update10_clear_copy[3] ? 8'd1 : update10_window + 8'd1;
    assign loop_clear   = update10_clear_copy[3] ? (update9_window_last == 8'd0)
                                                 : (update10_window >= update9_window_last);
    assign loop_alerted = !update10_clear_copy[3] && update10_alerted;

    assign read_syn     = count_step(update9_context.syn, syn_step);
    assign read_ack     = count_step(update9_context.ack, ack_step);
    assign read_payload = count_step(update9_context.payload, payload_step);
    assign read_window  = update9_context.window + 8'd1;
    assign read_clear   = (update9_context.window >= update9_window_last);

    assign syn_next     = update9_loop ? loop_syn : read_syn;
    assign ack_next     = update9_loop ? loop_ack : read_ack;
    assign payload_next = update9_loop ? loop_payload : read_payload;
    assign window_next  = update9_loop ? loop_window : read_window;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update10_valid <= 1'b0;
        end else begin
            update10_valid <= update9_valid;
        end
    end

    // The clear compares the old window count with the length less one, which keeps the
    // incrementer out of the loop. A length of zero clears after every update, as one does.
    // Four copies of the clear feed only the L9 loop, so each loop select drives one count.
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
            update10_clear     <= update9_loop ? loop_clear : read_clear;
            update10_clear_copy <= {4{update9_loop ? loop_clear : read_clear}};
            update10_alerted   <= update9_loop ? loop_alerted : update9_context.alerted;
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
            update11_way     <= update10_way;
            update11_context <= written_context;
        end
        if (update11_valid) begin
            update12_alerted <= update11_context.alerted;
        end
    end

    // The record loads with every update and counts only when queued, so the alert decision
    // enables no register.
    always_ff @(posedge clk) begin
        if (update10_valid) begin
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
