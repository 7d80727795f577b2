// Reset synchronizer: asserted at once, released on the second clock edge
module fcor_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    // Each kit cell stores the complement of D and shows it on QN. The first stage is
    // preset (QN high) and the second cleared (QN low) by the pin, so the pair needs no
    // inverter and the output is low while the pin is.
    logic stage1_qn;
    logic stage2_qn;

    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .QN     (stage1_qn),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .CLK    (clk)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .QN     (stage2_qn),
        .D      (stage1_qn),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .CLK    (clk)
    );

    // scan bypass
    assign rst_sync_n = test_mode ? rst_n : stage2_qn;

endmodule
