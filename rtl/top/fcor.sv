// Amalfi-FCOR top level.
// Descriptors pass the ingress buffer, the hash and shard select, and the credit-checked
// dispatch onto two key buses that reach all six shards. Alerts return on a chain through the
// shards on each side and are merged at the alert port. The register port runs on reg_clk and
// reaches the core registers through a synchronized handshake, and shard registers through the
// management chains.
module fcor #(
    parameter int LANES = fcor_pkg::LANES
) (
    input  logic         desc_valid,
    input  logic [319:0] desc_data,
    output logic         desc_ready,
    output logic         alert_valid,
    output logic [191:0] alert_data,
    input  logic         alert_ready,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    input  logic         core_clk,
    input  logic         reg_clk,
    input  logic         core_rst_n,
    input  logic         reg_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    import fcor_pkg::*;

    // resets
    logic        core_rst_sync_n;
    logic        top_rst_n;
    logic [5:0]  shard_rst_n;

    // pipeline
    logic        desc_ready_q;
    logic        accepted;
    logic        tick_sent;
    logic        expire;
    logic        expire_next;
    logic        stall;
    logic        head_valid;
    logic        head_has_key;
    logic        head_tick;
    logic        head_cfg;
    logic        head_probe;
    logic        probe_request;
    logic [6:0]  probe_row;
    logic        probe_valid;
    logic [HASH_W-1:0] probe_hash;
    logic [127:0] head_src_key;
    logic [127:0] head_dst_key;
    logic [7:0]  head_flags;
    logic        head_payload;
    logic [31:0] head_time;
    logic        route_valid;
    logic        route_has_key;
    logic        route_tick;
    logic        route_cfg;
    logic [127:0] route_src_key;
    logic [127:0] route_dst_key;
    logic [7:0]  route_flags;
    logic        route_payload;
    logic [31:0] route_time;
    logic [5:0]  route_src_shard;
    logic [5:0]  route_dst_shard;
    logic [39:0] route_src_row;
    logic [39:0] route_dst_row;
    logic [5:0]  route_src_set;
    logic [5:0]  route_dst_set;

    // key buses
    logic [5:0]   src_valid;
    logic [5:0]   src_has_key;
    logic [127:0] src_key;
    logic [39:0]  src_row;
    logic [5:0]   src_set;
    logic [7:0]   src_flags;
    logic         src_payload;
    logic [31:0]  src_time;
    logic         src_tick;
    logic         src_cfg;
    logic [5:0]   dst_valid;
    logic [5:0]   dst_has_key;
    logic [127:0] dst_key;
    logic [39:0]  dst_row;
    logic [5:0]   dst_set;
    logic [7:0]   dst_flags;
    logic         dst_payload;
    logic [31:0]  dst_time;
    logic         dst_tick;
    logic         dst_cfg;
    logic [5:0]   src_credit;
    logic [5:0]   dst_credit;
    logic [5:0]   init_done;
    logic [5:0]   shard_credit_src;
    logic [5:0]   shard_credit_dst;
    logic [5:0]   shard_init_done;
    logic [3:0]   far_init_done;
    logic [1:0]   west_src_valid;
    logic [1:0]   west_src_has_key;
    logic [127:0] west_src_key;
    logic [39:0]  west_src_row;
    logic [5:0]   west_src_set;
    logic [7:0]   west_src_flags;
    logic         west_src_payload;
    logic [31:0]  west_src_time;
    logic         west_src_tick;
    logic         west_src_cfg;
    logic [1:0]   west_dst_valid;
    logic [1:0]   west_dst_has_key;
    logic [127:0] west_dst_key;
    logic [39:0]  west_dst_row;
    logic [5:0]   west_dst_set;
    logic [7:0]   west_dst_flags;
    logic         west_dst_payload;
    logic [31:0]  west_dst_time;
    logic         west_dst_tick;
    logic         west_dst_cfg;
    logic [1:0]   east_src_valid;
    logic [1:0]   east_src_has_key;
    logic [127:0] east_src_key;
    logic [39:0]  east_src_row;
    logic [5:0]   east_src_set;
    logic [7:0]   east_src_flags;
    logic         east_src_payload;
    logic [31:0]  east_src_time;
    logic         east_src_tick;
    logic         east_src_cfg;
    logic [1:0]   east_dst_valid;
    logic [1:0]   east_dst_has_key;
    logic [127:0] east_dst_key;
    logic [39:0]  east_dst_row;
    logic [5:0]   east_dst_set;
    logic [7:0]   east_dst_flags;
    logic         east_dst_payload;
    logic [31:0]  east_dst_time;
    logic         east_dst_tick;
    logic         east_dst_cfg;

    // registers
    logic                         init_ok;
    logic [SEED_ROWS*HASH_W-1:0]  seeds;
    logic [31:0]                  epoch_len;
    logic [47:0]                  cfg_params;
    logic                         cfg_write;
    logic                         xfer_req;
    logic                         xfer_write;
    logic [15:0]                  xfer_addr;
    logic [31:0]                  xfer_wdata;
    logic                         xfer_ack;
    logic [31:0]                  xfer_rdata;
    logic                         west_req_valid;
    logic [1:0]                   west_req_hops;
    logic [12:0]                  west_req_addr;
    logic                         east_req_valid;
    logic [1:0]                   east_req_hops;
    logic [12:0]                  east_req_addr;

    // alert port
    logic         alert_valid_q;
    logic         west_alert_ready;
    logic         east_alert_ready;

    // shard chains, indexed by shard
    logic         alert_in_valid     [6];
    logic [191:0] alert_in_data      [6];
    logic         alert_in_ready     [6];
    logic         alert_out_valid    [6];
    logic [191:0] alert_out_data     [6];
    logic         alert_out_ready    [6];
    logic         mgmt_req_in_valid  [6];
    logic [1:0]   mgmt_req_in_hops   [6];
    logic [12:0]  mgmt_req_in_addr   [6];
    logic         mgmt_req_out_valid [6];
    logic [1:0]   mgmt_req_out_hops  [6];
    logic [12:0]  mgmt_req_out_addr  [6];
    logic         mgmt_rsp_in_valid  [6];
    logic [31:0]  mgmt_rsp_in_data   [6];
    logic         mgmt_rsp_out_valid [6];
    logic [31:0]  mgmt_rsp_out_data  [6];
    logic [7:0]   scan_chain         [7];

    // resets
    fcor_core_reset #(.SHARDS(SHARDS)) u_core_reset (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .core_rst_sync_n (core_rst_sync_n),
        .top_rst_n       (top_rst_n),
        .shard_rst_n     (shard_rst_n)
    );

    // T1 ingress and epoch timer
    fcor_epoch u_epoch (
        .clk         (core_clk),
        .rst_n       (top_rst_n),
        .epoch_len   (epoch_len),
        .expire      (expire),
        .expire_next (expire_next)
    );

    fcor_ingress u_ingress (
        .clk          (core_clk),
        .rst_n        (top_rst_n),
        .desc_valid   (desc_valid),
        .desc_data    (desc_data),
        .desc_ready_q (desc_ready_q),
        .accepted     (accepted),
        .init_ok      (init_ok),
        .expire       (expire),
        .expire_next  (expire_next),
        .tick_sent    (tick_sent),
        .cfg_write    (cfg_write),
        .cfg_params   (cfg_params),
        .probe_request (probe_request),
        .probe_row    (probe_row),
        .stall        (stall),
        .head_valid   (head_valid),
        .head_has_key (head_has_key),
        .head_tick    (head_tick),
        .head_cfg     (head_cfg),
        .head_probe   (head_probe),
        .head_src_key (head_src_key),
        .head_dst_key (head_dst_key),
        .head_flags   (head_flags),
        .head_payload (head_payload),
        .head_time    (head_time)
    );

    // The core reset pipeline clears desc_ready_q a few cycles after the pin, so the
    // synchronizer output also gates the port to drop it at once.
    assign desc_ready = desc_ready_q && core_rst_sync_n;

    // T2 and T3
    fcor_steer u_steer (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .test_mode       (test_mode),
        .stall           (stall),
        .seeds           (seeds),
        .head_valid      (head_valid),
        .head_has_key    (head_has_key),
        .head_tick       (head_tick),
        .head_cfg        (head_cfg),
        .head_probe      (head_probe),
        .head_src_key    (head_src_key),
        .head_dst_key    (head_dst_key),
        .head_flags      (head_flags),
        .head_payload    (head_payload),
        .head_time       (head_time),
        .probe_valid     (probe_valid),
        .probe_hash      (probe_hash),
        .route_valid     (route_valid),
        .route_has_key   (route_has_key),
        .route_tick      (route_tick),
        .route_cfg       (route_cfg),
        .route_src_key   (route_src_key),
        .route_dst_key   (route_dst_key),
        .route_flags     (route_flags),
        .route_payload   (route_payload),
        .route_time      (route_time),
        .route_src_shard (route_src_shard),
        .route_dst_shard (route_dst_shard),
        .route_src_row   (route_src_row),
        .route_dst_row   (route_dst_row),
        .route_src_set   (route_src_set),
        .route_dst_set   (route_dst_set)
    );

    // T4 dispatch
    fcor_dispatch #(.LANES(LANES)) u_dispatch (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .test_mode       (test_mode),
        .route_valid     (route_valid),
        .route_has_key   (route_has_key),
        .route_tick      (route_tick),
        .route_cfg       (route_cfg),
        .route_src_key   (route_src_key),
        .route_dst_key   (route_dst_key),
        .route_flags     (route_flags),
        .route_payload   (route_payload),
        .route_time      (route_time),
        .route_src_shard (route_src_shard),
        .route_dst_shard (route_dst_shard),
        .route_src_row   (route_src_row),
        .route_dst_row   (route_dst_row),
        .route_src_set   (route_src_set),
        .route_dst_set   (route_dst_set),
        .stall           (stall),
        .src_credit      (src_credit),
        .dst_credit      (dst_credit),
        .src_valid       (src_valid),
        .src_has_key     (src_has_key),
        .src_key         (src_key),
        .src_row         (src_row),
        .src_set         (src_set),
        .src_flags       (src_flags),
        .src_payload     (src_payload),
        .src_time        (src_time),
        .src_tick        (src_tick),
        .src_cfg         (src_cfg),
        .dst_valid       (dst_valid),
        .dst_has_key     (dst_has_key),
        .dst_key         (dst_key),
        .dst_row         (dst_row),
        .dst_set         (dst_set),
        .dst_flags       (dst_flags),
        .dst_payload     (dst_payload),
        .dst_time        (dst_time),
        .dst_tick        (dst_tick),
        .dst_cfg         (dst_cfg)
    );

    // register port
    fcor_reg_front u_reg_front (
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .core_rst_n (core_rst_n),
        .test_mode  (test_mode),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .xfer_req   (xfer_req),
        .xfer_write (xfer_write),
        .xfer_addr  (xfer_addr),
        .xfer_wdata (xfer_wdata),
        .xfer_ack   (xfer_ack),
        .xfer_rdata (xfer_rdata)
    );

    fcor_regs u_regs (
        .clk            (core_clk),
        .rst_n          (top_rst_n),
        .test_mode      (test_mode),
        .xfer_req       (xfer_req),
        .xfer_write     (xfer_write),
        .xfer_addr      (xfer_addr),
        .xfer_wdata     (xfer_wdata),
        .xfer_ack       (xfer_ack),
        .xfer_rdata     (xfer_rdata),
        .accepted       (accepted),
        .tick_sent      (tick_sent),
        .alert_taken    (alert_valid_q && alert_ready),
        .init_done      (init_done),
        .init_ok        (init_ok),
        .seeds          (seeds),
        .epoch_len      (epoch_len),
        .cfg_params     (cfg_params),
        .cfg_write      (cfg_write),
        .probe_request  (probe_request),
        .probe_row      (probe_row),
        .probe_valid    (probe_valid),
        .probe_hash     (probe_hash),
        .west_req_valid (west_req_valid),
        .west_req_hops  (west_req_hops),
        .west_req_addr  (west_req_addr),
        .west_rsp_valid (mgmt_rsp_out_valid[2]),
        .west_rsp_data  (mgmt_rsp_out_data[2]),
        .east_req_valid (east_req_valid),
        .east_req_hops  (east_req_hops),
        .east_req_addr  (east_req_addr),
        .east_rsp_valid (mgmt_rsp_out_valid[3]),
        .east_rsp_data  (mgmt_rsp_out_data[3])
    );

    // alert port
    fcor_alert_out u_alert_out (
        .clk           (core_clk),
        .rst_n         (top_rst_n),
        .west_valid    (alert_out_valid[2]),
        .west_data     (alert_out_data[2]),
        .west_ready    (west_alert_ready),
        .east_valid    (alert_out_valid[3]),
        .east_data     (alert_out_data[3]),
        .east_ready    (east_alert_ready),
        .alert_valid_q (alert_valid_q),
        .alert_data_q  (alert_data),
        .alert_ready   (alert_ready)
    );

    assign alert_valid = alert_valid_q && core_rst_sync_n;

    // Both port registers are clear whenever the synchronizer has released ahead of the reset
    // pipeline, so its rising edge never reaches desc_ready or alert_valid and only the
    // asynchronous fall needs to be timed.
    release_after_clear: assert property (@(posedge core_clk) disable iff ((^{core_rst_sync_n, top_rst_n}) === 1'bx)
        !core_rst_sync_n || top_rst_n || (!desc_ready_q && !alert_valid_q));

    // West chains run from u_shard2 outward to u_shard0, east chains from u_shard3 to u_shard5.
    // Each hop's request goes out on its outer edge and its alert and response come in there.
    assign alert_in_valid[0]    = 1'b0;
    assign alert_in_data[0]     = '0;
    assign alert_in_valid[1]    = alert_out_valid[0];
    assign alert_in_data[1]     = alert_out_data[0];
    assign alert_out_ready[0]   = alert_in_ready[1];
    assign alert_in_valid[2]    = alert_out_valid[1];
    assign alert_in_data[2]     = alert_out_data[1];
    assign alert_out_ready[1]   = alert_in_ready[2];
    assign alert_out_ready[2]   = west_alert_ready;

    assign alert_in_valid[5]    = 1'b0;
    assign alert_in_data[5]     = '0;
    assign alert_in_valid[4]    = alert_out_valid[5];
    assign alert_in_data[4]     = alert_out_data[5];
    assign alert_out_ready[5]   = alert_in_ready[4];
    assign alert_in_valid[3]    = alert_out_valid[4];
    assign alert_in_data[3]     = alert_out_data[4];
    assign alert_out_ready[4]   = alert_in_ready[3];
    assign alert_out_ready[3]   = east_alert_ready;

    assign mgmt_req_in_valid[2] = west_req_valid;
    assign mgmt_req_in_hops[2]  = west_req_hops;
    assign mgmt_req_in_addr[2]  = west_req_addr;
    assign mgmt_req_in_valid[1] = mgmt_req_out_valid[2];
    assign mgmt_req_in_hops[1]  = mgmt_req_out_hops[2];
    assign mgmt_req_in_addr[1]  = mgmt_req_out_addr[2];
    assign mgmt_req_in_valid[0] = mgmt_req_out_valid[1];
    assign mgmt_req_in_hops[0]  = mgmt_req_out_hops[1];
    assign mgmt_req_in_addr[0]  = mgmt_req_out_addr[1];
    assign mgmt_rsp_in_valid[0] = 1'b0;
    assign mgmt_rsp_in_data[0]  = '0;
    assign mgmt_rsp_in_valid[1] = mgmt_rsp_out_valid[0];
    assign mgmt_rsp_in_data[1]  = mgmt_rsp_out_data[0];
    assign mgmt_rsp_in_valid[2] = mgmt_rsp_out_valid[1];
    assign mgmt_rsp_in_data[2]  = mgmt_rsp_out_data[1];

    assign mgmt_req_in_valid[3] = east_req_valid;
    assign mgmt_req_in_hops[3]  = east_req_hops;
    assign mgmt_req_in_addr[3]  = east_req_addr;
    assign mgmt_req_in_valid[4] = mgmt_req_out_valid[3];
    assign mgmt_req_in_hops[4]  = mgmt_req_out_hops[3];
    assign mgmt_req_in_addr[4]  = mgmt_req_out_addr[3];
    assign mgmt_req_in_valid[5] = mgmt_req_out_valid[4];
    assign mgmt_req_in_hops[5]  = mgmt_req_out_hops[4];
    assign mgmt_req_in_addr[5]  = mgmt_req_out_addr[4];
    assign mgmt_rsp_in_valid[5] = 1'b0;
    assign mgmt_rsp_in_data[5]  = '0;
    assign mgmt_rsp_in_valid[4] = mgmt_rsp_out_valid[5];
    assign mgmt_rsp_in_data[4]  = mgmt_rsp_out_data[5];
    assign mgmt_rsp_in_valid[3] = mgmt_rsp_out_valid[4];
    assign mgmt_rsp_in_data[3]  = mgmt_rsp_out_data[4];

    // The chains are stitched in the layout; the RTL passes them through the shards in the
    // order of the layout. The east shards are mirrored, so their scan_in faces east: the
    // chains cross to u_shard5 once and then run inward, 5 to 4 to 3, between abutting pins.
    // The top's own flops join each chain behind the last shard.
    assign scan_chain[0] = scan_in;
    assign scan_out      = scan_chain[6];

    // far-shard repeater stages of both buses
    // u_shard0, u_shard1, u_shard4 and u_shard5 take their entries one cycle after u_shard2
    // and u_shard3, and return credits and init_done one cycle later.
    fcor_bus_stage u_west_src_stage (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .test_mode       (test_mode),
        .in_valid        ({src_valid[1], src_valid[0]}),
        .in_has_key      ({src_has_key[1], src_has_key[0]}),
        .in_key          (src_key),
        .in_row          (src_row),
        .in_set          (src_set),
        .in_flags        (src_flags),
        .in_payload      (src_payload),
        .in_time         (src_time),
        .in_tick         (src_tick),
        .in_cfg          (src_cfg),
        .out_valid       (west_src_valid),
        .out_has_key     (west_src_has_key),
        .out_key         (west_src_key),
        .out_row         (west_src_row),
        .out_set         (west_src_set),
        .out_flags       (west_src_flags),
        .out_payload     (west_src_payload),
        .out_time        (west_src_time),
        .out_tick        (west_src_tick),
        .out_cfg         (west_src_cfg),
        .shard_credit    ({shard_credit_src[1], shard_credit_src[0]}),
        .credit          ({src_credit[1], src_credit[0]})
    );

    fcor_bus_stage u_west_dst_stage (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .test_mode       (test_mode),
        .in_valid        ({dst_valid[1], dst_valid[0]}),
        .in_has_key      ({dst_has_key[1], dst_has_key[0]}),
        .in_key          (dst_key),
        .in_row          (dst_row),
        .in_set          (dst_set),
        .in_flags        (dst_flags),
        .in_payload      (dst_payload),
        .in_time         (dst_time),
        .in_tick         (dst_tick),
        .in_cfg          (dst_cfg),
        .out_valid       (west_dst_valid),
        .out_has_key     (west_dst_has_key),
        .out_key         (west_dst_key),
        .out_row         (west_dst_row),
        .out_set         (west_dst_set),
        .out_flags       (west_dst_flags),
        .out_payload     (west_dst_payload),
        .out_time        (west_dst_time),
        .out_tick        (west_dst_tick),
        .out_cfg         (west_dst_cfg),
        .shard_credit    ({shard_credit_dst[1], shard_credit_dst[0]}),
        .credit          ({dst_credit[1], dst_credit[0]})
    );

    fcor_bus_stage u_east_src_stage (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .test_mode       (test_mode),
        .in_valid        ({src_valid[5], src_valid[4]}),
        .in_has_key      ({src_has_key[5], src_has_key[4]}),
        .in_key          (src_key),
        .in_row          (src_row),
        .in_set          (src_set),
        .in_flags        (src_flags),
        .in_payload      (src_payload),
        .in_time         (src_time),
        .in_tick         (src_tick),
        .in_cfg          (src_cfg),
        .out_valid       (east_src_valid),
        .out_has_key     (east_src_has_key),
        .out_key         (east_src_key),
        .out_row         (east_src_row),
        .out_set         (east_src_set),
        .out_flags       (east_src_flags),
        .out_payload     (east_src_payload),
        .out_time        (east_src_time),
        .out_tick        (east_src_tick),
        .out_cfg         (east_src_cfg),
        .shard_credit    ({shard_credit_src[5], shard_credit_src[4]}),
        .credit          ({src_credit[5], src_credit[4]})
    );

    fcor_bus_stage u_east_dst_stage (
        .clk             (core_clk),
        .rst_n           (top_rst_n),
        .test_mode       (test_mode),
        .in_valid        ({dst_valid[5], dst_valid[4]}),
        .in_has_key      ({dst_has_key[5], dst_has_key[4]}),
        .in_key          (dst_key),
        .in_row          (dst_row),
        .in_set          (dst_set),
        .in_flags        (dst_flags),
        .in_payload      (dst_payload),
        .in_time         (dst_time),
        .in_tick         (dst_tick),
        .in_cfg          (dst_cfg),
        .out_valid       (east_dst_valid),
        .out_has_key     (east_dst_has_key),
        .out_key         (east_dst_key),
        .out_row         (east_dst_row),
        .out_set         (east_dst_set),
        .out_flags       (east_dst_flags),
        .out_payload     (east_dst_payload),
        .out_time        (east_dst_time),
        .out_tick        (east_dst_tick),
        .out_cfg         (east_dst_cfg),
        .shard_credit    ({shard_credit_dst[5], shard_credit_dst[4]}),
        .credit          ({dst_credit[5], dst_credit[4]})
    );

    // the near shards return credits directly
    assign src_credit[2] = shard_credit_src[2];
    assign src_credit[3] = shard_credit_src[3];
    assign dst_credit[2] = shard_credit_dst[2];
    assign dst_credit[3] = shard_credit_dst[3];

    // init_done of the far shards passes a register on its way to the center
    always_ff @(posedge core_clk) begin
        if (!top_rst_n) begin
            far_init_done <= '0;
        end else begin
            far_init_done <= {shard_init_done[5:4], shard_init_done[1:0]};
        end
    end

    assign init_done = {far_init_done[3:2], shard_init_done[3:2], far_init_done[1:0]};

    // shards, west to east
    // The hardened shard takes its lane count from fcor_pkg, as it was built, so no
    // instance overrides it.
    fcor_shard u_shard0 (
        .core_clk           (core_clk),
        .core_rst_n         (shard_rst_n[0]),
        .src_valid          (west_src_valid[0]),
        .dst_valid          (west_dst_valid[0]),
        .src_key            (west_src_key),
        .dst_key            (west_dst_key),
        .src_row            (west_src_row),
        .dst_row            (west_dst_row),
        .src_set            (west_src_set),
        .dst_set            (west_dst_set),
        .src_flags          (west_src_flags),
        .dst_flags          (west_dst_flags),
        .src_payload        (west_src_payload),
        .dst_payload        (west_dst_payload),
        .src_time           (west_src_time),
        .dst_time           (west_dst_time),
        .src_tick           (west_src_tick),
        .dst_tick           (west_dst_tick),
        .src_has_key        (west_src_has_key[0]),
        .dst_has_key        (west_dst_has_key[0]),
        .src_cfg            (west_src_cfg),
        .dst_cfg            (west_dst_cfg),
        .src_credit         (shard_credit_src[0]),
        .dst_credit         (shard_credit_dst[0]),
        .init_done          (shard_init_done[0]),
        .alert_in_valid     (alert_in_valid[0]),
        .alert_in_data      (alert_in_data[0]),
        .alert_in_ready     (alert_in_ready[0]),
        .alert_out_valid    (alert_out_valid[0]),
        .alert_out_data     (alert_out_data[0]),
        .alert_out_ready    (alert_out_ready[0]),
        .mgmt_req_in_valid  (mgmt_req_in_valid[0]),
        .mgmt_req_in_hops   (mgmt_req_in_hops[0]),
        .mgmt_req_in_addr   (mgmt_req_in_addr[0]),
        .mgmt_req_out_valid (mgmt_req_out_valid[0]),
        .mgmt_req_out_hops  (mgmt_req_out_hops[0]),
        .mgmt_req_out_addr  (mgmt_req_out_addr[0]),
        .mgmt_rsp_in_valid  (mgmt_rsp_in_valid[0]),
        .mgmt_rsp_in_data   (mgmt_rsp_in_data[0]),
        .mgmt_rsp_out_valid (mgmt_rsp_out_valid[0]),
        .mgmt_rsp_out_data  (mgmt_rsp_out_data[0]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_chain[0]),
        .scan_out           (scan_chain[1])
    );

    fcor_shard u_shard1 (
        .core_clk           (core_clk),
        .core_rst_n         (shard_rst_n[1]),
        .src_valid          (west_src_valid[1]),
        .dst_valid          (west_dst_valid[1]),
        .src_key            (west_src_key),
        .dst_key            (west_dst_key),
        .src_row            (west_src_row),
        .dst_row            (west_dst_row),
        .src_set            (west_src_set),
        .dst_set            (west_dst_set),
        .src_flags          (west_src_flags),
        .dst_flags          (west_dst_flags),
        .src_payload        (west_src_payload),
        .dst_payload        (west_dst_payload),
        .src_time           (west_src_time),
        .dst_time           (west_dst_time),
        .src_tick           (west_src_tick),
        .dst_tick           (west_dst_tick),
        .src_has_key        (west_src_has_key[1]),
        .dst_has_key        (west_dst_has_key[1]),
        .src_cfg            (west_src_cfg),
        .dst_cfg            (west_dst_cfg),
        .src_credit         (shard_credit_src[1]),
        .dst_credit         (shard_credit_dst[1]),
        .init_done          (shard_init_done[1]),
        .alert_in_valid     (alert_in_valid[1]),
        .alert_in_data      (alert_in_data[1]),
        .alert_in_ready     (alert_in_ready[1]),
        .alert_out_valid    (alert_out_valid[1]),
        .alert_out_data     (alert_out_data[1]),
        .alert_out_ready    (alert_out_ready[1]),
        .mgmt_req_in_valid  (mgmt_req_in_valid[1]),
        .mgmt_req_in_hops   (mgmt_req_in_hops[1]),
        .mgmt_req_in_addr   (mgmt_req_in_addr[1]),
        .mgmt_req_out_valid (mgmt_req_out_valid[1]),
        .mgmt_req_out_hops  (mgmt_req_out_hops[1]),
        .mgmt_req_out_addr  (mgmt_req_out_addr[1]),
        .mgmt_rsp_in_valid  (mgmt_rsp_in_valid[1]),
        .mgmt_rsp_in_data   (mgmt_rsp_in_data[1]),
        .mgmt_rsp_out_valid (mgmt_rsp_out_valid[1]),
        .mgmt_rsp_out_data  (mgmt_rsp_out_data[1]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_chain[1]),
        .scan_out           (scan_chain[2])
    );

    fcor_shard u_shard2 (
        .core_clk           (core_clk),
        .core_rst_n         (shard_rst_n[2]),
        .src_valid          (src_valid[2]),
        .dst_valid          (dst_valid[2]),
        .src_key            (src_key),
        .dst_key            (dst_key),
        .src_row            (src_row),
        .dst_row            (dst_row),
        .src_set            (src_set),
        .dst_set            (dst_set),
        .src_flags          (src_flags),
        .dst_flags          (dst_flags),
        .src_payload        (src_payload),
        .dst_payload        (dst_payload),
        .src_time           (src_time),
        .dst_time           (dst_time),
        .src_tick           (src_tick),
        .dst_tick           (dst_tick),
        .src_has_key        (src_has_key[2]),
        .dst_has_key        (dst_has_key[2]),
        .src_cfg            (src_cfg),
        .dst_cfg            (dst_cfg),
        .src_credit         (shard_credit_src[2]),
        .dst_credit         (shard_credit_dst[2]),
        .init_done          (shard_init_done[2]),
        .alert_in_valid     (alert_in_valid[2]),
        .alert_in_data      (alert_in_data[2]),
        .alert_in_ready     (alert_in_ready[2]),
        .alert_out_valid    (alert_out_valid[2]),
        .alert_out_data     (alert_out_data[2]),
        .alert_out_ready    (alert_out_ready[2]),
        .mgmt_req_in_valid  (mgmt_req_in_valid[2]),
        .mgmt_req_in_hops   (mgmt_req_in_hops[2]),
        .mgmt_req_in_addr   (mgmt_req_in_addr[2]),
        .mgmt_req_out_valid (mgmt_req_out_valid[2]),
        .mgmt_req_out_hops  (mgmt_req_out_hops[2]),
        .mgmt_req_out_addr  (mgmt_req_out_addr[2]),
        .mgmt_rsp_in_valid  (mgmt_rsp_in_valid[2]),
        .mgmt_rsp_in_data   (mgmt_rsp_in_data[2]),
        .mgmt_rsp_out_valid (mgmt_rsp_out_valid[2]),
        .mgmt_rsp_out_data  (mgmt_rsp_out_data[2]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_chain[2]),
        .scan_out           (scan_chain[3])
    );

    fcor_shard u_shard3 (
        .core_clk           (core_clk),
        .core_rst_n         (shard_rst_n[3]),
        .src_valid          (src_valid[3]),
        .dst_valid          (dst_valid[3]),
        .src_key            (src_key),
        .dst_key            (dst_key),
        .src_row            (src_row),
        .dst_row            (dst_row),
        .src_set            (src_set),
        .dst_set            (dst_set),
        .src_flags          (src_flags),
        .dst_flags          (dst_flags),
        .src_payload        (src_payload),
        .dst_payload        (dst_payload),
        .src_time           (src_time),
        .dst_time           (dst_time),
        .src_tick           (src_tick),
        .dst_tick           (dst_tick),
        .src_has_key        (src_has_key[3]),
        .dst_has_key        (dst_has_key[3]),
        .src_cfg            (src_cfg),
        .dst_cfg            (dst_cfg),
        .src_credit         (shard_credit_src[3]),
        .dst_credit         (shard_credit_dst[3]),
        .init_done          (shard_init_done[3]),
        .alert_in_valid     (alert_in_valid[3]),
        .alert_in_data      (alert_in_data[3]),
        .alert_in_ready     (alert_in_ready[3]),
        .alert_out_valid    (alert_out_valid[3]),
        .alert_out_data     (alert_out_data[3]),
        .alert_out_ready    (alert_out_ready[3]),
        .mgmt_req_in_valid  (mgmt_req_in_valid[3]),
        .mgmt_req_in_hops   (mgmt_req_in_hops[3]),
        .mgmt_req_in_addr   (mgmt_req_in_addr[3]),
        .mgmt_req_out_valid (mgmt_req_out_valid[3]),
        .mgmt_req_out_hops  (mgmt_req_out_hops[3]),
        .mgmt_req_out_addr  (mgmt_req_out_addr[3]),
        .mgmt_rsp_in_valid  (mgmt_rsp_in_valid[3]),
        .mgmt_rsp_in_data   (mgmt_rsp_in_data[3]),
        .mgmt_rsp_out_valid (mgmt_rsp_out_valid[3]),
        .mgmt_rsp_out_data  (mgmt_rsp_out_data[3]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_chain[5]),
        .scan_out           (scan_chain[6])
    );

    fcor_shard u_shard4 (
        .core_clk           (core_clk),
        .core_rst_n         (shard_rst_n[4]),
        .src_valid          (east_src_valid[0]),
        .dst_valid          (east_dst_valid[0]),
        .src_key            (east_src_key),
        .dst_key            (east_dst_key),
        .src_row            (east_src_row),
        .dst_row            (east_dst_row),
        .src_set            (east_src_set),
        .dst_set            (east_dst_set),
        .src_flags          (east_src_flags),
        .dst_flags          (east_dst_flags),
        .src_payload        (east_src_payload),
        .dst_payload        (east_dst_payload),
        .src_time           (east_src_time),
        .dst_time           (east_dst_time),
        .src_tick           (east_src_tick),
        .dst_tick           (east_dst_tick),
        .src_has_key        (east_src_has_key[0]),
        .dst_has_key        (east_dst_has_key[0]),
        .src_cfg            (east_src_cfg),
        .dst_cfg            (east_dst_cfg),
        .src_credit         (shard_credit_src[4]),
        .dst_credit         (shard_credit_dst[4]),
        .init_done          (shard_init_done[4]),
        .alert_in_valid     (alert_in_valid[4]),
        .alert_in_data      (alert_in_data[4]),
        .alert_in_ready     (alert_in_ready[4]),
        .alert_out_valid    (alert_out_valid[4]),
        .alert_out_data     (alert_out_data[4]),
        .alert_out_ready    (alert_out_ready[4]),
        .mgmt_req_in_valid  (mgmt_req_in_valid[4]),
        .mgmt_req_in_hops   (mgmt_req_in_hops[4]),
        .mgmt_req_in_addr   (mgmt_req_in_addr[4]),
        .mgmt_req_out_valid (mgmt_req_out_valid[4]),
        .mgmt_req_out_hops  (mgmt_req_out_hops[4]),
        .mgmt_req_out_addr  (mgmt_req_out_addr[4]),
        .mgmt_rsp_in_valid  (mgmt_rsp_in_valid[4]),
        .mgmt_rsp_in_data   (mgmt_rsp_in_data[4]),
        .mgmt_rsp_out_valid (mgmt_rsp_out_valid[4]),
        .mgmt_rsp_out_data  (mgmt_rsp_out_data[4]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_chain[4]),
        .scan_out           (scan_chain[5])
    );

    fcor_shard u_shard5 (
        .core_clk           (core_clk),
        .core_rst_n         (shard_rst_n[5]),
        .src_valid          (east_src_valid[1]),
        .dst_valid          (east_dst_valid[1]),
        .src_key            (east_src_key),
        .dst_key            (east_dst_key),
        .src_row            (east_src_row),
        .dst_row            (east_dst_row),
        .src_set            (east_src_set),
        .dst_set            (east_dst_set),
        .src_flags          (east_src_flags),
        .dst_flags          (east_dst_flags),
        .src_payload        (east_src_payload),
        .dst_payload        (east_dst_payload),
        .src_time           (east_src_time),
        .dst_time           (east_dst_time),
        .src_tick           (east_src_tick),
        .dst_tick           (east_dst_tick),
        .src_has_key        (east_src_has_key[1]),
        .dst_has_key        (east_dst_has_key[1]),
        .src_cfg            (east_src_cfg),
        .dst_cfg            (east_dst_cfg),
        .src_credit         (shard_credit_src[5]),
        .dst_credit         (shard_credit_dst[5]),
        .init_done          (shard_init_done[5]),
        .alert_in_valid     (alert_in_valid[5]),
        .alert_in_data      (alert_in_data[5]),
        .alert_in_ready     (alert_in_ready[5]),
        .alert_out_valid    (alert_out_valid[5]),
        .alert_out_data     (alert_out_data[5]),
        .alert_out_ready    (alert_out_ready[5]),
        .mgmt_req_in_valid  (mgmt_req_in_valid[5]),
        .mgmt_req_in_hops   (mgmt_req_in_hops[5]),
        .mgmt_req_in_addr   (mgmt_req_in_addr[5]),
        .mgmt_req_out_valid (mgmt_req_out_valid[5]),
        .mgmt_req_out_hops  (mgmt_req_out_hops[5]),
        .mgmt_req_out_addr  (mgmt_req_out_addr[5]),
        .mgmt_rsp_in_valid  (mgmt_rsp_in_valid[5]),
        .mgmt_rsp_in_data   (mgmt_rsp_in_data[5]),
        .mgmt_rsp_out_valid (mgmt_rsp_out_valid[5]),
        .mgmt_rsp_out_data  (mgmt_rsp_out_data[5]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_chain[3]),
        .scan_out           (scan_chain[4])
    );

endmodule
