// Two-entry skid buffer whose input ready comes from a register. The output ready can arrive
// late in the cycle, so it is given as two candidates from early logic and a late select
// (out_ready is out_ready_1 when out_ready_select is high, else out_ready_0). Each register's
// next state is computed for both candidates and the select only picks between them, which
// keeps the late input one multiplexer away from the loads and enables.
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
    input  logic             out_ready_select,
    input  logic             out_ready_0,
    input  logic             out_ready_1
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             push;
    logic             pop_0;
    logic             pop_1;
    logic             out_valid_0;
    logic             out_valid_1;
    logic             skid_valid_0;
    logic             skid_valid_1;
    logic             out_load_0;
    logic             out_load_1;
    logic             skid_load_0;
    logic             skid_load_1;
    logic             out_load;
    logic             skid_load;

    assign in_ready = !skid_valid;
    assign push     = in_valid && in_ready;

    // next state with out_ready_0
    assign pop_0        = out_valid && out_ready_0;
    assign out_valid_0  = (push && (!out_valid || pop_0)) || (pop_0 ? skid_valid : out_valid);
    assign skid_valid_0 = skid_valid ? !pop_0 : (push && out_valid && !pop_0);
    assign out_load_0   = (push && (!out_valid || pop_0)) || (pop_0 && skid_valid);
    assign skid_load_0  = push && out_valid && !pop_0;

    // next state with out_ready_1
    assign pop_1        = out_valid && out_ready_1;
    assign out_valid_1  = (push && (!out_valid || pop_1)) || (pop_1 ? skid_valid : out_valid);
    assign skid_valid_1 = skid_valid ? !pop_1 : (push && out_valid && !pop_1);
    assign out_load_1   = (push && (!out_valid || pop_1)) || (pop_1 && skid_valid);
    assign skid_load_1  = push && out_valid && !pop_1;

    // late select
    assign out_load  = out_ready_select ? out_load_1 : out_load_0;
    assign skid_load = out_ready_select ? skid_load_1 : skid_load_0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid  <= out_ready_select ? out_valid_1 : out_valid_0;
            skid_valid <= out_ready_select ? skid_valid_1 : skid_valid_0;
        end
    end

    // out_data takes in_data only on a push, which needs an empty skid entry, and skid_data
    // only while the entry is full, so the skid's valid alone picks the source.
    always_ff @(posedge clk) begin
        if (out_load) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
        if (skid_load) begin
            skid_data <= in_data;
        end
    end

endmodule
