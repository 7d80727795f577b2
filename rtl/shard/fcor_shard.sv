// Shard partition: the sketch front end (L1 to L4) and the lookup back end (L5 to L12)
module fcor_shard #(
    parameter int LANES = fcor_pkg::LANES
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         src_valid,
    input  logic         dst_valid,
    input  logic [127:0] src_key,
    input  logic [127:0] dst_key,
    input  logic [39:0]  src_row,
    input  logic [39:0]  dst_row,
    input  logic [5:0]   src_set,
    input  logic [5:0]   dst_set,
    input  logic [7:0]   src_flags,
    input  logic [7:0]   dst_flags,
    input  logic         src_payload,
    input  logic         dst_payload,
    input  logic [31:0]  src_time,
    input  logic [31:0]  dst_time,
    input  logic         src_tick,
    input  logic         dst_tick,
    input  logic         src_has_key,
    input  logic         dst_has_key,
    input  logic         src_cfg,
    input  logic         dst_cfg,
    output logic         src_credit,
    output logic         dst_credit,
    output logic         init_done,
    input  logic         alert_in_valid,
    input  logic [191:0] alert_in_data,
    output logic         alert_in_ready,
    output logic         alert_out_valid,
    output logic [191:0] alert_out_data,
    input  logic         alert_out_ready,
    input  logic         mgmt_req_in_valid,
    input  logic [1:0]   mgmt_req_in_hops,
    input  logic [12:0]  mgmt_req_in_addr,
    output logic         mgmt_req_out_valid,
    output logic [1:0]   mgmt_req_out_hops,
    output logic [12:0]  mgmt_req_out_addr,
    input  logic         mgmt_rsp_in_valid,
    input  logic [31:0]  mgmt_rsp_in_data,
    output logic         mgmt_rsp_out_valid,
    output logic [31:0]  mgmt_rsp_out_data,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic                        rst_n;
    logic [LANES-1:0]            lk_valid;
    logic [LANES-1:0][127:0]     lk_key;
    logic [LANES-1:0][5:0]       lk_set;
    logic [LANES-1:0][7:0]       lk_flags;
    logic [LANES-1:0]            lk_payload;
    logic [LANES-1:0][31:0]      lk_time;
    logic [LANES-1:0][15:0]      lk_syn_min;
    logic [LANES-1:0][7:0]       lk_empty_min;
    logic [LANES-1:0][7:0]       lk_window;
    logic [LANES-1:0]            lq_hold;
    logic                        ctr_rd_valid;
    logic [1:0]                  ctr_rd_row;
    logic [9:0]                  ctr_rd_index;
    logic                        ctr_rd_done;
    logic [15:0]                 ctr_rd_data;
    logic [LANES-1:0]            ev_update;
    logic [LANES-1:0]            ev_conflict;
    logic                        ev_sweep_stall;
    logic                        ev_epoch;

    // reset pin register
    always_ff @(posedge core_clk) begin
        rst_n <= core_rst_n;
    end

    // L1 to L4
    fcor_sketch #(
        .LANES (LANES)
    ) u_sketch (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .src_valid      (src_valid),
        .src_key        (src_key),
        .src_row        (src_row),
        .src_set        (src_set),
        .src_flags      (src_flags),
        .src_payload    (src_payload),
        .src_time       (src_time),
        .src_tick       (src_tick),
        .src_has_key    (src_has_key),
        .src_cfg        (src_cfg),
        .dst_valid      (dst_valid),
        .dst_key        (dst_key),
        .dst_row        (dst_row),
        .dst_set        (dst_set),
        .dst_flags      (dst_flags),
        .dst_payload    (dst_payload),
        .dst_time       (dst_time),
        .dst_tick       (dst_tick),
        .dst_has_key    (dst_has_key),
        .dst_cfg        (dst_cfg),
        .src_credit     (src_credit),
        .dst_credit     (dst_credit),
        .init_done      (init_done),
        .lk_valid       (lk_valid),
        .lk_key         (lk_key),
        .lk_set         (lk_set),
        .lk_flags       (lk_flags),
        .lk_payload     (lk_payload),
        .lk_time        (lk_time),
        .lk_syn_min     (lk_syn_min),
        .lk_empty_min   (lk_empty_min),
        .lk_window      (lk_window),
        .lq_hold        (lq_hold),
        .ctr_rd_valid   (ctr_rd_valid),
        .ctr_rd_row     (ctr_rd_row),
        .ctr_rd_index   (ctr_rd_index),
        .ctr_rd_done    (ctr_rd_done),
        .ctr_rd_data    (ctr_rd_data),
        .ev_update      (ev_update),
        .ev_conflict    (ev_conflict),
        .ev_sweep_stall (ev_sweep_stall),
        .ev_epoch       (ev_epoch)
    );

    // L5 to L12 and the chain hops
    fcor_lookup_backend #(
        .LANES (LANES)
    ) u_backend (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .lk_valid           (lk_valid),
        .lk_key             (lk_key),
        .lk_set             (lk_set),
        .lk_flags           (lk_flags),
        .lk_payload         (lk_payload),
        .lk_time            (lk_time),
        .lk_syn_min         (lk_syn_min),
        .lk_empty_min       (lk_empty_min),
        .lk_window          (lk_window),
        .lq_hold            (lq_hold),
        .ctr_rd_valid       (ctr_rd_valid),
        .ctr_rd_row         (ctr_rd_row),
        .ctr_rd_index       (ctr_rd_index),
        .ctr_rd_done        (ctr_rd_done),
        .ctr_rd_data        (ctr_rd_data),
        .ev_update          (ev_update),
        .ev_conflict        (ev_conflict),
        .ev_sweep_stall     (ev_sweep_stall),
        .ev_epoch           (ev_epoch),
        .init_done          (init_done),
        .alert_in_valid     (alert_in_valid),
        .alert_in_data      (alert_in_data),
        .alert_in_ready     (alert_in_ready),
        .alert_out_valid    (alert_out_valid),
        .alert_out_data     (alert_out_data),
        .alert_out_ready    (alert_out_ready),
        .mgmt_req_in_valid  (mgmt_req_in_valid),
        .mgmt_req_in_hops   (mgmt_req_in_hops),
        .mgmt_req_in_addr   (mgmt_req_in_addr),
        .mgmt_req_out_valid (mgmt_req_out_valid),
        .mgmt_req_out_hops  (mgmt_req_out_hops),
        .mgmt_req_out_addr  (mgmt_req_out_addr),
        .mgmt_rsp_in_valid  (mgmt_rsp_in_valid),
        .mgmt_rsp_in_data   (mgmt_rsp_in_data),
        .mgmt_rsp_out_valid (mgmt_rsp_out_valid),
        .mgmt_rsp_out_data  (mgmt_rsp_out_data)
    );

    // Scan chains are stitched in the layout.
    assign scan_out = '0;

endmodule
