// Shard back end: lookup queues, key table, contexts, alert queue and the two chain hops
module fcor_lookup_backend
    import fcor_lookup_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic                          clk,
    input  logic                          rst_n,

    // lookup requests from the sketch (L4 registers)
    input  logic [LANES-1:0]              lk_valid,
    input  logic [LANES-1:0][127:0]       lk_key,
    input  logic [LANES-1:0][5:0]         lk_set,
    input  logic [LANES-1:0][7:0]         lk_flags,
    input  logic [LANES-1:0]              lk_payload,
    input  logic [LANES-1:0][31:0]        lk_time,
    input  logic [LANES-1:0][15:0]        lk_syn_min,
    input  logic [LANES-1:0][7:0]         lk_empty_min,
    input  logic [LANES-1:0][7:0]         lk_window,
    output logic [LANES-1:0]              lq_hold,

    // sketch counter read port and events
    output logic                          ctr_rd_valid,
    output logic [1:0]                    ctr_rd_row,
    output logic [9:0]                    ctr_rd_index,
    input  logic                          ctr_rd_done,
    input  logic [15:0]                   ctr_rd_data,
    input  logic [LANES-1:0]              ev_update,
    input  logic [LANES-1:0]              ev_conflict,
    input  logic                          ev_sweep_stall,
    input  logic                          ev_epoch,
    input  logic                          init_done,

    // alert chain
    input  logic                          alert_in_valid,
    input  logic [191:0]                  alert_in_data,
    output logic                          alert_in_ready,
    output logic                          alert_out_valid,
    output logic [191:0]                  alert_out_data,
    input  logic                          alert_out_ready,

    // management chain
    input  logic                          mgmt_req_in_valid,
    input  logic [1:0]                    mgmt_req_in_hops,
    input  logic [12:0]                   mgmt_req_in_addr,
    output logic                          mgmt_req_out_valid,
    output logic [1:0]                    mgmt_req_out_hops,
    output logic [12:0]                   mgmt_req_out_addr,
    input  logic                          mgmt_rsp_in_valid,
    input  logic [31:0]                   mgmt_rsp_in_data,
    output logic                          mgmt_rsp_out_valid,
    output logic [31:0]                   mgmt_rsp_out_data
);

    logic [LANES-1:0] request_valid;
    lookup_t          request_entry [LANES];
    logic [LANES-1:0] request_take;
    logic             context_read_valid;
    logic [5:0]       context_read_set;
    logic             result_valid;
    logic             result_promote;
    logic             result_way;
    lookup_t          result_entry;
    logic             record_valid;
    logic [191:0]     record_data;
    logic             record_dropped;
    logic             alert_room;
    logic             own_valid;
    logic [191:0]     own_data;
    logic             own_take;
    logic [3:0]       status_index;
    logic [31:0]      status_data;

    // L5 lookup queues
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        lookup_t incoming;

        assign incoming.key       = lk_key[l];
        assign incoming.set_index = lk_set[l];
        assign incoming.flags     = lk_flags[l];
        assign incoming.payload   = lk_payload[l];
        assign incoming.stamp     = lk_time[l];
        assign incoming.syn_min   = lk_syn_min[l];
        assign incoming.empty_min = lk_empty_min[l];
        assign incoming.window    = lk_window[l];

        fcor_lookup_queue u_queue (
            .clk        (clk),
            .rst_n      (rst_n),
            .in_valid   (lk_valid[l]),
            .in_entry   (incoming),
            .head_valid (request_valid[l]),
            .head_entry (request_entry[l]),
            .head_take  (request_take[l]),
            .hold       (lq_hold[l])
        );
    end

    // L5 to L7 key table
    fcor_keytable #(
        .LANES (LANES)
    ) u_keytable (
        .clk                (clk),
        .rst_n              (rst_n),
        .request_valid      (request_valid),
        .request_entry      (request_entry),
        .request_take       (request_take),
        .context_read_valid (context_read_valid),
        .context_read_set   (context_read_set),
        .result_valid       (result_valid),
        .result_promote     (result_promote),
        .result_way         (result_way),
        .result_entry       (result_entry)
    );

    // L8 to L11 contexts
    fcor_context u_context (
        .clk            (clk),
        .rst_n          (rst_n),
        .read_valid     (context_read_valid),
        .read_set       (context_read_set),
        .update_valid   (result_valid),
        .update_promote (result_promote),
        .update_way     (result_way),
        .update_entry   (result_entry),
        .alert_room     (alert_room),
        .alert_valid    (record_valid),
        .alert_data     (record_data),
        .alert_dropped  (record_dropped)
    );

    // L11 alert queue
    fcor_alert_queue u_alert_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (record_valid),
        .push_data  (record_data),
        .room       (alert_room),
        .head_valid (own_valid),
        .head_data  (own_data),
        .pop        (own_take)
    );

    // L12 alert hop
    fcor_alert_hop u_alert_hop (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (alert_in_valid),
        .in_data   (alert_in_data),
        .in_ready  (alert_in_ready),
        .own_valid (own_valid),
        .own_data  (own_data),
        .own_take  (own_take),
        .out_valid (alert_out_valid),
        .out_data  (alert_out_data),
        .out_ready (alert_out_ready)
    );

    // management
    fcor_mgmt_hop u_mgmt_hop (
        .clk                (clk),
        .rst_n              (rst_n),
        .req_in_valid       (mgmt_req_in_valid),
        .req_in_hops        (mgmt_req_in_hops),
        .req_in_addr        (mgmt_req_in_addr),
        .req_out_valid      (mgmt_req_out_valid),
        .req_out_hops       (mgmt_req_out_hops),
        .req_out_addr       (mgmt_req_out_addr),
        .rsp_in_valid       (mgmt_rsp_in_valid),
        .rsp_in_data        (mgmt_rsp_in_data),
        .rsp_out_valid      (mgmt_rsp_out_valid),
        .rsp_out_data       (mgmt_rsp_out_data),
        .status_index       (status_index),
        .status_data        (status_data),
        .counter_read_valid (ctr_rd_valid),
        .counter_read_row   (ctr_rd_row),
        .counter_read_index (ctr_rd_index),
        .counter_read_done  (ctr_rd_done),
        .counter_read_data  (ctr_rd_data)
    );

    fcor_status #(
        .LANES (LANES)
    ) u_status (
        .clk               (clk),
        .rst_n             (rst_n),
        .update_event      (ev_update),
        .conflict_event    (ev_conflict),
        .sweep_stall_event (ev_sweep_stall),
        .lookup_event      (result_valid),
        .promotion_event   (result_valid && result_promote),
        .alert_event       (record_valid),
        .drop_event        (record_dropped),
        .epoch_event       (ev_epoch),
        .init_done         (init_done),
        .read_index        (status_index),
        .read_data         (status_data)
    );

endmodule
