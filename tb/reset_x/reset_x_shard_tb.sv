// Control outputs of fcor_shard after its reset, in four states
`timescale 1ns/1ps

module reset_x_shard_tb #(
    parameter int CYCLES = 300
);

    localparam real PERIOD_NS = 0.714;
    localparam int  RESET_CYCLES = 64;
    localparam int  CONTROLS = 7;
    localparam real ASSERT_NS = 0.1;

    localparam string CONTROL_NAMES [CONTROLS] = '{
        "src_credit", "dst_credit", "init_done", "alert_in_ready", "alert_out_valid",
        "mgmt_req_out_valid", "mgmt_rsp_out_valid"
    };

    logic core_clk = 1'b0;
    logic core_rst_n;

    always #(PERIOD_NS / 2) core_clk = !core_clk;

    // Every entry field, chain payload and scan input stays X. Only the valids, readies and
    // test controls are driven.
    logic         src_valid = 1'b0;
    logic         dst_valid = 1'b0;
    logic [127:0] src_key;
    logic [127:0] dst_key;
    logic [39:0]  src_row;
    logic [39:0]  dst_row;
    logic [5:0]   src_set;
    logic [5:0]   dst_set;
    logic [7:0]   src_flags;
    logic [7:0]   dst_flags;
    logic         src_payload;
    logic         dst_payload;
    logic [31:0]  src_time;
    logic [31:0]  dst_time;
    logic         src_tick;
    logic         dst_tick;
    logic         src_has_key;
    logic         dst_has_key;
    logic         src_cfg;
    logic         dst_cfg;
    logic         alert_in_valid = 1'b0;
    logic [191:0] alert_in_data;
    logic         alert_out_ready = 1'b1;
    logic         mgmt_req_in_valid = 1'b0;
    logic [1:0]   mgmt_req_in_hops;
    logic [12:0]  mgmt_req_in_addr;
    logic         mgmt_rsp_in_valid = 1'b0;
    logic [31:0]  mgmt_rsp_in_data;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in;

    wire          src_credit;
    wire          dst_credit;
    wire          init_done;
    wire          alert_in_ready;
    wire          alert_out_valid;
    wire [191:0]  alert_out_data;
    wire          mgmt_req_out_valid;
    wire [1:0]    mgmt_req_out_hops;
    wire [12:0]   mgmt_req_out_addr;
    wire          mgmt_rsp_out_valid;
    wire [31:0]   mgmt_rsp_out_data;
    wire [7:0]    scan_out;

    fcor_shard u_dut (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .src_valid          (src_valid),
        .dst_valid          (dst_valid),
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
        .src_has_key        (src_has_key),
        .dst_has_key        (dst_has_key),
        .src_cfg            (src_cfg),
        .dst_cfg            (dst_cfg),
        .src_credit         (src_credit),
        .dst_credit         (dst_credit),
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
        .mgmt_rsp_out_data  (mgmt_rsp_out_data),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // judged outputs
    wire [CONTROLS-1:0] controls;

    assign controls[0] = src_credit;
    assign controls[1] = dst_credit;
    assign controls[2] = init_done;
    assign controls[3] = alert_in_ready;
    assign controls[4] = alert_out_valid;
    assign controls[5] = mgmt_req_out_valid;
    assign controls[6] = mgmt_rsp_out_valid;

    int unknown_samples [CONTROLS];
    int unknown_at_start = 0;
    int ready_cycle = 0;
    int failures = 0;

    // The reset starts unknown and asserts before the first clock edge. It is synchronous, so
    // the outputs stay unknown until that edge.
    initial begin
        #(ASSERT_NS);
        core_rst_n = 1'b0;
        #(ASSERT_NS);
        for (int index = 0; index < CONTROLS; index++) begin
            unknown_at_start += $isunknown(controls[index]);
        end

        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;

        for (int cycle = 1; cycle <= CYCLES; cycle++) begin
            @(negedge core_clk);
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(controls[index])) begin
                    if (unknown_samples[index] == 0) begin
                        $error("reset_x: fcor_shard: %s is %b in cycle %0d after reset", CONTROL_NAMES[index],
                               controls[index], cycle);
                    end
                    unknown_samples[index]++;
                end
            end
            if (init_done === 1'b1 && ready_cycle == 0) begin
                ready_cycle = cycle;
            end
        end

        // An init_done that never rose means the judged cycles did not reach the end of the clear.
        if (init_done !== 1'b1) begin
            $error("reset_x: fcor_shard: init_done is %b %0d cycles after reset", init_done, CYCLES);
            failures++;
        end
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_samples[index] != 0) begin
                $display("reset_x: fcor_shard: %s unknown in %0d of %0d cycles", CONTROL_NAMES[index],
                         unknown_samples[index], CYCLES);
                failures++;
            end
        end

        if (failures == 0) begin
            $display("reset_x: fcor_shard: %0d control outputs (%0d unknown before the first edge in reset) known in each of %0d cycles after reset, init_done high from cycle %0d",
                     CONTROLS, unknown_at_start, CYCLES, ready_cycle);
            $display("RESET_X PASS");
        end else begin
            $display("RESET_X FAIL");
        end
        $finish;
    end

endmodule
