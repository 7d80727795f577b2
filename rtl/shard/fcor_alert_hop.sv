// Alert chain hop: merges the alert from the outer neighbour with the shard's own into the
// alert_out register, round robin when both wait. Every select of the merge comes from registered
// state, so the chain input only passes a 2:1 multiplexer into alert_out, one cycle a hop, and
// an alert that arrives while the merge is taken parks in a one-entry skid buffer behind a
// registered input ready. The output ready is registered too: the register loads its next alert
// on every edge and keeps a copy of the one it showed, and an alert found not taken a cycle
// later is shown again, ahead of the one loaded behind it.
module fcor_alert_hop (
    input  logic         clk,
    input  logic         rst_n,

    // from the outer neighbour
    input  logic         in_valid,
    input  logic [191:0] in_data,
    output logic         in_ready,

    // own alert queue
    input  logic         own_valid,
    input  logic [191:0] own_data,
    output logic         own_take,

    // toward the center
    output logic         out_valid,
    output logic [191:0] out_data,
    input  logic         out_ready
);

    logic         skid_valid;
    logic [191:0] skid_data;
    logic         accept;
    logic         skid_next;
    logic         upstream_first;
    logic         shown;
    logic         ready_seen;
    logic         loaded_valid;
    logic         hold_newer;
    logic [191:0] hold_data;
    logic         retry;
    logic         swap;
    logic         slot_open;
    logic         pick_skid;
    logic         pick_own;
    logic         pick_input;
    logic         next_valid;
    logic [191:0] local_data;

    // output ready, registered
    // ready_seen tells in this cycle whether the alert shown in the last one was taken. The
    // raw ready only decides whether out_valid stays up, so a taken alert is never shown twice.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shown      <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            shown      <= out_valid;
            ready_seen <= out_ready;
        end
    end

    // merge selects
    // A retry shows the held alert again, and the alert loaded behind it waits in the hold
    // register until the retry is taken. No source is taken in such a cycle.
    assign retry      = shown && !ready_seen;
    assign swap       = retry || (out_valid && hold_newer);
    assign slot_open  = !swap;
    assign pick_skid  = slot_open && skid_valid && (!own_valid || upstream_first);
    assign pick_own   = slot_open && own_valid && !pick_skid;
    assign pick_input = slot_open && !skid_valid && !own_valid;
    assign accept     = in_valid && in_ready;
    assign next_valid = swap || pick_skid || pick_own || (pick_input && accept);
    assign own_take   = pick_own;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid      <= 1'b0;
            loaded_valid   <= 1'b0;
            hold_newer     <= 1'b0;
            upstream_first <= 1'b0;
        end else begin
            out_valid    <= next_valid && (!out_valid || out_ready);
            loaded_valid <= next_valid;
            hold_newer   <= retry && loaded_valid;
            if (pick_own) begin
                upstream_first <= 1'b1;
            end else if (pick_skid || (pick_input && accept)) begin
                upstream_first <= 1'b0;
            end
        end
    end

    // output and hold registers
    assign local_data = swap ? hold_data : (pick_skid ? skid_data : own_data);

    always_ff @(posedge clk) begin
        out_data <= pick_input ? in_data : local_data;
        if (out_valid || retry) begin
            hold_data <= out_data;
        end
    end

    // skid buffer and input ready
    assign skid_next = skid_valid ? !pick_skid : (accept && !pick_input);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            skid_valid <= skid_next;
            in_ready   <= !skid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= in_data;
        end
    end

    no_accept_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept && skid_valid));
    retry_only_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(retry && out_valid));
    newer_only_when_shown: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(hold_newer && !out_valid));

endmodule
