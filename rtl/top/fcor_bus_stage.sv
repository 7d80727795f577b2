// Repeater stage of one key bus for the two far shards of one side. The bus from the center
// launch register cannot reach the end shards' pins in one cycle on this strip, so their
// entries and credits pass one register half way along the channel. Each lane's
// entries keep their order, so only the credit round trip and the latency grow by a cycle.
module fcor_bus_stage (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic [1:0]   in_valid,
    input  logic [1:0]   in_has_key,
    input  logic [127:0] in_key,
    input  logic [39:0]  in_row,
    input  logic [5:0]   in_set,
    input  logic [7:0]   in_flags,
    input  logic         in_payload,
    input  logic [31:0]  in_time,
    input  logic         in_tick,
    input  logic         in_cfg,

    output logic [1:0]   out_valid,
    output logic [1:0]   out_has_key,
    output logic [127:0] out_key,
    output logic [39:0]  out_row,
    output logic [5:0]   out_set,
    output logic [7:0]   out_flags,
    output logic         out_payload,
    output logic [31:0]  out_time,
    output logic         out_tick,
    output logic         out_cfg,

    input  logic [1:0]   shard_credit,
    output logic [1:0]   credit
);

    logic data_clk;

    // control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= '0;
            credit    <= '0;
        end else begin
            out_valid <= in_valid;
            credit    <= shard_credit;
        end
    end

    // entry fields, loaded only for an entry of these shards
    fcor_icg u_data_gate (
        .clk         (clk),
        .enable      (|in_valid),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        out_has_key <= in_has_key;
        out_key     <= in_key;
        out_row     <= in_row;
        out_set     <= in_set;
        out_flags   <= in_flags;
        out_payload <= in_payload;
        out_time    <= in_time;
        out_tick    <= in_tick;
        out_cfg     <= in_cfg;
    end

endmodule
