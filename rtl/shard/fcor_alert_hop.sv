// Alert chain hop: merges the alert from the outer neighbour with the shard's own into the
// alert_out register, round robin when both wait. The input ready comes from a register, so an
// alert accepted while the output is busy or loses the round robin parks in a one-entry skid
// buffer, and the ready falls until that entry has moved on. An alert that meets a free output
// goes straight through, one cycle a hop.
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
    logic         upstream_valid;
    logic [191:0] upstream_data;
    logic         load;
    logic         upstream_first;
    logic         grant_upstream;
    logic         grant_own;
    logic         upstream_moves;
    logic         accept;
    logic         skid_next;

    // merge
    assign accept         = in_valid && in_ready;
    assign upstream_valid = skid_valid || accept;
    assign upstream_data  = skid_valid ? skid_data : in_data;
    assign load           = !out_valid || out_ready;

    assign grant_upstream = upstream_valid && (!own_valid || upstream_first);
    assign grant_own      = own_valid && !grant_upstream;
    assign upstream_moves = load && grant_upstream;
    assign own_take       = load && grant_own;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid      <= 1'b0;
            upstream_first <= 1'b0;
        end else if (load) begin
            out_valid <= upstream_valid || own_valid;
            if (upstream_valid && own_valid) begin
                upstream_first <= !grant_upstream;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load && (upstream_valid || own_valid)) begin
            out_data <= grant_upstream ? upstream_data : own_data;
        end
    end

    // skid buffer and input ready
    assign skid_next = skid_valid ? !upstream_moves : (accept && !upstream_moves);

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
        if (accept && !skid_valid) begin
            skid_data <= in_data;
        end
    end

    no_accept_when_full: assert property (@(posedge clk) disable iff (!rst_n) !(accept && skid_valid));

endmodule
