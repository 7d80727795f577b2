// Core reset: synchronizer, then a short synchronous pipeline to the top logic and the shards
module fcor_core_reset #(
    parameter int SHARDS = 6
) (
    input  logic              core_clk,
    input  logic              core_rst_n,
    input  logic              test_mode,
    output logic              core_rst_sync_n,
    output logic              top_rst_n,
    output logic [SHARDS-1:0] shard_rst_n
);

    logic [2:0] pipe;

    fcor_reset_sync u_sync (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_sync_n)
    );

    // The last stage is one flop for the top and one for each shard, so that every copy
    // can be placed near its loads and all of them release on the same edge.
    always_ff @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            pipe        <= '0;
            top_rst_n   <= 1'b0;
            shard_rst_n <= '0;
        end else begin
            pipe        <= {pipe[1:0], 1'b1};
            top_rst_n   <= pipe[2];
            shard_rst_n <= {SHARDS{pipe[2]}};
        end
    end

endmodule
