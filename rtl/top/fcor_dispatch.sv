// T4: credit check and the two key buses.
// The top keeps a credit count for every lane of every shard. An entry leaves only when each
// lane it needs has a credit: a key entry needs its target lanes, while ticks and
// configuration entries go to every lane. With one lane per shard, a descriptor whose keys
// land in one shard is sent in two cycles, the source key first.
module fcor_dispatch #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         route_valid,
    input  logic         route_has_key,
    input  logic         route_tick,
    input  logic         route_cfg,
    input  logic [127:0] route_src_key,
    input  logic [127:0] route_dst_key,
    input  logic [7:0]   route_flags,
    input  logic         route_payload,
    input  logic [31:0]  route_time,
    input  logic [5:0]   route_src_shard,
    input  logic [5:0]   route_dst_shard,
    input  logic [39:0]  route_src_row,
    input  logic [39:0]  route_dst_row,
    input  logic [5:0]   route_src_set,
    input  logic [5:0]   route_dst_set,
    output logic         stall,

    input  logic [5:0]   src_credit,
    input  logic [5:0]   dst_credit,

    output logic [5:0]   src_valid,
    output logic [5:0]   src_has_key,
    output logic [127:0] src_key,
    output logic [39:0]  src_row,
    output logic [5:0]   src_set,
    output logic [7:0]   src_flags,
    output logic         src_payload,
    output logic [31:0]  src_time,
    output logic         src_tick,
    output logic         src_cfg,

    output logic [5:0]   dst_valid,
    output logic [5:0]   dst_has_key,
    output logic [127:0] dst_key,
    output logic [39:0]  dst_row,
    output logic [5:0]   dst_set,
    output logic [7:0]   dst_flags,
    output logic         dst_payload,
    output logic [31:0]  dst_time,
    output logic         dst_tick,
    output logic         dst_cfg
);

    import fcor_pkg::*;

    localparam int COUNT_W = $clog2(LANE_DEPTH + 1);

    logic [5:0]       src_need;
    logic [5:0]       dst_need;
    logic [5:0]       src_has_key_next;
    logic [5:0]       dst_has_key_next;
    logic             src_tick_next;
    logic             dst_tick_next;
    logic             dst_cfg_next;
    logic             credit_ok;
    logic             launch;
    logic             finish;
    logic [5:0]       src_credit_q;
    logic [5:0]       dst_credit_q;
    logic             launch_clk;

    // credit returns, registered after the long wires
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            src_credit_q <= '0;
            dst_credit_q <= '0;
        end else begin
            src_credit_q <= src_credit;
            dst_credit_q <= dst_credit;
        end
    end

    if (LANES == 2) begin : g_two_lanes
        logic [5:0]         has_credit [2];
        logic               every_lane;

        // Ticks and configuration entries go to every lane, and so does a descriptor carrying a
        // tick (lanes without one of its keys take a tick-only entry in the same bus cycle).
        assign every_lane = route_tick || route_cfg || !route_has_key;

        assign src_need         = every_lane ? 6'h3f : route_src_shard;
        assign dst_need         = every_lane ? 6'h3f : route_dst_shard;
        assign src_has_key_next = route_has_key ? route_src_shard : 6'h00;
        assign dst_has_key_next = route_has_key ? route_dst_shard : 6'h00;
        assign src_tick_next    = route_tick;
        assign dst_tick_next    = route_tick;
        assign dst_cfg_next     = route_cfg;
        assign credit_ok        = &(~src_need | has_credit[0]) && &(~dst_need | has_credit[1]);
        assign launch           = route_valid && credit_ok;
        assign finish           = launch;

        // credit counters, lane 0 on the source bus and lane 1 on the destination bus
        for (genvar shard = 0; shard < 6; shard++) begin : g_shard
            logic [COUNT_W-1:0] src_count;
            logic [COUNT_W-1:0] dst_count;
            logic [COUNT_W-1:0] src_count_next;
            logic [COUNT_W-1:0] dst_count_next;

            assign src_count_next = src_count
                                  + COUNT_W'(src_credit_q[shard])
                                  - COUNT_W'(launch && src_need[shard]);
            assign dst_count_next = dst_count
                                  + COUNT_W'(dst_credit_q[shard])
                                  - COUNT_W'(launch && dst_need[shard]);

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    src_count            <= COUNT_W'(LANE_DEPTH);
                    dst_count            <= COUNT_W'(LANE_DEPTH);
                    has_credit[0][shard] <= 1'b1;
                    has_credit[1][shard] <= 1'b1;
                end else begin
                    src_count            <= src_count_next;
                    dst_count            <= dst_count_next;
                    has_credit[0][shard] <= (src_count_next != '0);
                    has_credit[1][shard] <= (dst_count_next != '0);
                end
            end

            // checks
            src_credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                src_count <= COUNT_W'(LANE_DEPTH));
            dst_credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                dst_count <= COUNT_W'(LANE_DEPTH));
        end
    end else begin : g_one_lane
        logic [5:0]         has_credit;
        logic               split;
        logic               second_half;
        logic [5:0]         need;

        // A shard's single lane takes at most one entry a cycle, from either bus. In the first
        // half of a split descriptor the destination shard gets only the source key (and the
        // tick); the destination key follows alone.
        assign split = route_has_key && (route_src_shard == route_dst_shard);

        always_comb begin
            src_need         = 6'h00;
            dst_need         = 6'h00;
            src_has_key_next = 6'h00;
            dst_has_key_next = 6'h00;
            if (second_half) begin
                dst_need         = route_dst_shard;
                dst_has_key_next = route_dst_shard;
            end else if (!route_has_key) begin
                src_need = 6'h3f;
            end else if (split) begin
                src_need         = route_tick ? 6'h3f : route_src_shard;
                src_has_key_next = route_src_shard;
            end else begin
                src_need         = route_tick ? ~route_dst_shard : route_src_shard;
                dst_need         = route_dst_shard;
                src_has_key_next = route_src_shard;
                dst_has_key_next = route_dst_shard;
            end
        end

        assign src_tick_next = route_tick && !second_half;
        assign dst_tick_next = route_tick && !second_half && !split;
        assign dst_cfg_next  = 1'b0;
        assign need          = src_need | dst_need;
        assign credit_ok     = &(~need | has_credit);
        assign launch        = route_valid && credit_ok;
        assign finish        = launch && (!split || second_half);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                second_half <= 1'b0;
            end else if (launch) begin
                second_half <= split && !second_half;
            end
        end

        for (genvar shard = 0; shard < 6; shard++) begin : g_shard
            logic [COUNT_W-1:0] count;
            logic [COUNT_W-1:0] count_next;

            assign count_next = count
                              + COUNT_W'(src_credit_q[shard])
                              + COUNT_W'(dst_credit_q[shard])
                              - COUNT_W'(launch && need[shard]);

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    count             <= COUNT_W'(LANE_DEPTH);
                    has_credit[shard] <= 1'b1;
                end else begin
                    count             <= count_next;
                    has_credit[shard] <= (count_next != '0);
                end
            end

            // checks
            credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                count <= COUNT_W'(LANE_DEPTH));
        end
    end

    assign stall = route_valid && !finish;

    // bus launch registers, the only logic in front of the bus wires
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            src_valid   <= '0;
            dst_valid   <= '0;
            src_has_key <= '0;
            dst_has_key <= '0;
            src_tick    <= 1'b0;
            dst_tick    <= 1'b0;
            src_cfg     <= 1'b0;
            dst_cfg     <= 1'b0;
        end else begin
            src_valid   <= launch ? src_need : 6'h00;
            dst_valid   <= launch ? dst_need : 6'h00;
            src_has_key <= launch ? src_has_key_next : 6'h00;
            dst_has_key <= launch ? dst_has_key_next : 6'h00;
            src_tick    <= launch && src_tick_next;
            dst_tick    <= launch && dst_tick_next;
            src_cfg     <= launch && route_cfg;
            dst_cfg     <= launch && dst_cfg_next;
        end
    end

    fcor_icg u_launch_gate (
        .clk         (clk),
        .enable      (launch),
        .test_enable (test_mode),
        .gated_clk   (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
        src_key     <= route_src_key;
        src_row     <= route_src_row;
        src_set     <= route_src_set;
        src_flags   <= route_flags;
        src_payload <= route_payload;
        src_time    <= route_time;
        dst_key     <= route_dst_key;
        dst_row     <= route_dst_row;
        dst_set     <= route_dst_set;
        dst_flags   <= route_flags;
        dst_payload <= route_payload;
        dst_time    <= route_time;
    end

endmodule
