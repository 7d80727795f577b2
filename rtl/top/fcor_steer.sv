// T2 and T3: hash both keys, then pick the shard, rows and set of each key
module fcor_steer (
    input  logic                                            clk,
    input  logic                                            rst_n,
    input  logic                                            test_mode,
    input  logic                                            stall,
    input  logic [fcor_pkg::SEED_ROWS*fcor_pkg::HASH_W-1:0] seeds,

    input  logic                                            head_valid,
    input  logic                                            head_has_key,
    input  logic                                            head_tick,
    input  logic                                            head_cfg,
    input  logic                                            head_probe,
    input  logic [127:0]                                    head_src_key,
    input  logic [127:0]                                    head_dst_key,
    input  logic [7:0]                                      head_flags,
    input  logic                                            head_payload,
    input  logic [31:0]                                     head_time,

    output logic                                            probe_valid,
    output logic [fcor_pkg::HASH_W-1:0]                     probe_hash,

    output logic                                            route_valid,
    output logic                                            route_has_key,
    output logic                                            route_tick,
    output logic                                            route_cfg,
    output logic [127:0]                                    route_src_key,
    output logic [127:0]                                    route_dst_key,
    output logic [7:0]                                      route_flags,
    output logic                                            route_payload,
    output logic [31:0]                                     route_time,
    output logic [5:0]                                      route_src_shard,
    output logic [5:0]                                      route_dst_shard,
    output logic [39:0]                                     route_src_row,
    output logic [39:0]                                     route_dst_row,
    output logic [5:0]                                      route_src_set,
    output logic [5:0]                                      route_dst_set
);

    import fcor_pkg::*;

    logic                hash_valid;
    logic                hash_has_key;
    logic                hash_tick;
    logic                hash_cfg;
    logic [127:0]        hash_src_key;
    logic [127:0]        hash_dst_key;
    logic [7:0]          hash_flags;
    logic                hash_payload;
    logic [31:0]         hash_time;
    localparam int PARTS = 4;

    logic [PARTS-1:0][HASH_W-1:0] src_parts_next;
    logic [PARTS-1:0][HASH_W-1:0] dst_parts_next;
    logic [PARTS-1:0][HASH_W-1:0] src_parts;
    logic [PARTS-1:0][HASH_W-1:0] dst_parts;
    logic [HASH_W-1:0]   src_hash;
    logic [HASH_W-1:0]   dst_hash;
    logic [5:0]          src_shard_next;
    logic [5:0]          dst_shard_next;
    logic                hash_clk;
    logic                route_clk;

    // T2 hash
    fcor_hash u_src_hash (
        .key     (head_src_key),
        .seeds   (seeds),
        .partial (src_parts_next)
    );

    fcor_hash u_dst_hash (
        .key     (head_dst_key),
        .seeds   (seeds),
        .partial (dst_parts_next)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hash_valid  <= 1'b0;
            probe_valid <= 1'b0;
        end else if (!stall) begin
            hash_valid  <= head_valid && !head_probe;
            probe_valid <= head_valid && head_probe;
        end
    end

    // The wide stage registers hold on a gated clock, which keeps the hold mux out of the
    // hash tree's path.
    fcor_icg u_hash_gate (
        .clk         (clk),
        .enable      (!stall && head_valid),
        .test_enable (test_mode),
        .gated_clk   (hash_clk)
    );

    always_ff @(posedge hash_clk) begin
        hash_has_key <= head_has_key;
        hash_tick    <= head_tick;
        hash_cfg     <= head_cfg;
        hash_src_key <= head_src_key;
        hash_dst_key <= head_dst_key;
        hash_flags   <= head_flags;
        hash_payload <= head_payload;
        hash_time    <= head_time;
        src_parts    <= src_parts_next;
        dst_parts    <= dst_parts_next;
    end

    // T3 last XOR levels of the hash
    // The center region is tall and narrow, so the 7,168 AND terms spread over it; ending
    // the trees at four partial sums in T2 leaves two XOR levels for T3, ahead of the
    // shard select's adder.
    always_comb begin
        src_hash = '0;
        dst_hash = '0;
        for (int part = 0; part < PARTS; part++) begin
            src_hash = src_hash ^ src_parts[part];
            dst_hash = dst_hash ^ dst_parts[part];
        end
    end

    // T3 shard select
    fcor_shard_select u_src_select (
        .shard_hash (src_hash[15:0]),
        .shard      (src_shard_next)
    );

    fcor_shard_select u_dst_select (
        .shard_hash (dst_hash[15:0]),
        .shard      (dst_shard_next)
    );

    assign probe_hash = src_hash;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            route_valid <= 1'b0;
        end else if (!stall) begin
            route_valid <= hash_valid;
        end
    end

    fcor_icg u_route_gate (
        .clk         (clk),
        .enable      (!stall && hash_valid),
        .test_enable (test_mode),
        .gated_clk   (route_clk)
    );

    always_ff @(posedge route_clk) begin
        route_has_key   <= hash_has_key;
        route_tick      <= hash_tick;
        route_cfg       <= hash_cfg;
        route_src_key   <= hash_src_key;
        route_dst_key   <= hash_dst_key;
        route_flags     <= hash_flags;
        route_payload   <= hash_payload;
        route_time      <= hash_time;
        route_src_shard <= src_shard_next;
        route_dst_shard <= dst_shard_next;
        route_src_row   <= src_hash[HASH_W-1:16];
        route_dst_row   <= dst_hash[HASH_W-1:16];
        route_src_set   <= src_hash[SET_W-1:0];
        route_dst_set   <= dst_hash[SET_W-1:0];
    end

endmodule
