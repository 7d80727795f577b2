// Alert port: the west and east chain ends are buffered, arbitrated round robin and driven
// from the output register
module fcor_alert_out (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         west_valid,
    input  logic [191:0] west_data,
    output logic         west_ready,
    input  logic         east_valid,
    input  logic [191:0] east_data,
    output logic         east_ready,

    output logic         alert_valid_q,
    output logic [191:0] alert_data_q,
    input  logic         alert_ready
);

    logic         west_head_valid;
    logic         east_head_valid;
    logic [191:0] west_head;
    logic [191:0] east_head;
    logic         load;
    logic         grant_west;
    logic         grant_east;
    logic         east_first;

    // chain ends
    fcor_skid #(.WIDTH(192)) u_west (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (west_valid),
        .in_data   (west_data),
        .in_ready  (west_ready),
        .out_valid (west_head_valid),
        .out_data  (west_head),
        .out_ready (grant_west)
    );

    fcor_skid #(.WIDTH(192)) u_east (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (east_valid),
        .in_data   (east_data),
        .in_ready  (east_ready),
        .out_valid (east_head_valid),
        .out_data  (east_head),
        .out_ready (grant_east)
    );

    // round robin
    assign load       = !alert_valid_q || alert_ready;
    assign grant_west = load && west_head_valid && (!east_head_valid || !east_first);
    assign grant_east = load && east_head_valid && !grant_west;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alert_valid_q <= 1'b0;
            alert_data_q  <= '0;
            east_first    <= 1'b0;
        end else if (load) begin
            alert_valid_q <= west_head_valid || east_head_valid;
            if (grant_west) begin
                alert_data_q <= west_head;
                east_first   <= 1'b1;
            end else if (grant_east) begin
                alert_data_q <= east_head;
                east_first   <= 1'b0;
            end
        end
    end

endmodule
