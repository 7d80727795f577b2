// Alert port: the west and east chain ends are buffered, arbitrated round robin and driven
// from the output register. alert_ready comes from outside with most of the cycle gone, so
// the grants and every register's next state are worked out from registered state and the
// chain inputs for both values of alert_ready, and alert_ready only selects between them (the
// skid buffers' late ready select and the output register's load).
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
    logic         east_first;
    logic         west_wins;
    logic         east_wins;
    logic         any_head;
    logic         load;
    logic         take;

    // round robin, for a free output register
    assign west_wins = west_head_valid && (!east_head_valid || !east_first);
    assign east_wins = east_head_valid && !west_wins;
    assign any_head  = west_head_valid || east_head_valid;

    // chain ends
    // A head leaves when it wins and the output register is free, which with alert_ready low
    // means only when that register is empty.
    fcor_skid #(.WIDTH(192)) u_west (
        .clk              (clk),
        .rst_n            (rst_n),
        .in_valid         (west_valid),
        .in_data          (west_data),
        .in_ready         (west_ready),
        .out_valid        (west_head_valid),
        .out_data         (west_head),
        .out_ready_select (alert_ready),
        .out_ready_0      (!alert_valid_q && west_wins),
        .out_ready_1      (west_wins)
    );

    fcor_skid #(.WIDTH(192)) u_east (
        .clk              (clk),
        .rst_n            (rst_n),
        .in_valid         (east_valid),
        .in_data          (east_data),
        .in_ready         (east_ready),
        .out_valid        (east_head_valid),
        .out_data         (east_head),
        .out_ready_select (alert_ready),
        .out_ready_0      (!alert_valid_q && east_wins),
        .out_ready_1      (east_wins)
    );

    // output register
    assign load = alert_ready || !alert_valid_q;
    assign take = alert_ready ? any_head : (!alert_valid_q && any_head);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            alert_valid_q <= 1'b0;
            alert_data_q  <= '0;
            east_first    <= 1'b0;
        end else begin
            if (load) begin
                alert_valid_q <= any_head;
            end
            if (take) begin
                alert_data_q <= west_wins ? west_head : east_head;
                east_first   <= west_wins;
            end
        end
    end

endmodule
