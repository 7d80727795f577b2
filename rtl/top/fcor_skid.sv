// Two-entry skid buffer; ready comes from a register
module fcor_skid #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             push;
    logic             pop;

    assign in_ready = !skid_valid;
    assign push     = in_valid && in_ready;
    assign pop      = out_valid && out_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (push && (!out_valid || pop)) begin
                out_valid <= 1'b1;
            end else if (pop) begin
                out_valid <= skid_valid;
            end
            if (skid_valid) begin
                skid_valid <= !pop;
            end else begin
                skid_valid <= push && out_valid && !pop;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push && (!out_valid || pop)) begin
            out_data <= in_data;
        end else if (pop && skid_valid) begin
            out_data <= skid_data;
        end
        if (push && out_valid && !pop) begin
            skid_data <= in_data;
        end
    end

endmodule
