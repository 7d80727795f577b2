// Whole-shard smoke testbench: one alert per lane, register reads and a one-key flood
module tb_shard_smoke;

    parameter int LANES = 2;

    localparam logic [7:0] SYN = 8'h02;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    int           cycle = 0;
    int           errors = 0;

    always #1 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    logic         src_valid = 1'b0;
    logic         dst_valid = 1'b0;
    logic [127:0] src_key = '0;
    logic [127:0] dst_key = '0;
    logic [39:0]  src_row = '0;
    logic [39:0]  dst_row = '0;
    logic [5:0]   src_set = '0;
    logic [5:0]   dst_set = '0;
    logic [7:0]   src_flags = '0;
    logic [7:0]   dst_flags = '0;
    logic         src_payload = 1'b0;
    logic         dst_payload = 1'b0;
    logic [31:0]  src_time = '0;
    logic [31:0]  dst_time = '0;
    logic         src_tick = 1'b0;
    logic         dst_tick = 1'b0;
    logic         src_has_key = 1'b0;
    logic         dst_has_key = 1'b0;
    logic         src_cfg = 1'b0;
    logic         dst_cfg = 1'b0;
    logic         src_credit;
    logic         dst_credit;
    logic         init_done;
    logic         alert_in_ready;
    logic         alert_out_valid;
    logic [191:0] alert_out_data;
    logic         mgmt_req_in_valid = 1'b0;
    logic [1:0]   mgmt_req_in_hops = '0;
    logic [12:0]  mgmt_req_in_addr = '0;
    logic         mgmt_req_out_valid;
    logic [1:0]   mgmt_req_out_hops;
    logic [12:0]  mgmt_req_out_addr;
    logic         mgmt_rsp_out_valid;
    logic [31:0]  mgmt_rsp_out_data;
    logic [7:0]   scan_out;

    fcor_shard #(
        .LANES (LANES)
    ) dut (
        .core_clk           (clk),
        .core_rst_n         (rst_n),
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
        .alert_in_valid     (1'b0),
        .alert_in_data      ('0),
        .alert_in_ready     (alert_in_ready),
        .alert_out_valid    (alert_out_valid),
        .alert_out_data     (alert_out_data),
        .alert_out_ready    (1'b1),
        .mgmt_req_in_valid  (mgmt_req_in_valid),
        .mgmt_req_in_hops   (mgmt_req_in_hops),
        .mgmt_req_in_addr   (mgmt_req_in_addr),
        .mgmt_req_out_valid (mgmt_req_out_valid),
        .mgmt_req_out_hops  (mgmt_req_out_hops),
        .mgmt_req_out_addr  (mgmt_req_out_addr),
        .mgmt_rsp_in_valid  (1'b0),
        .mgmt_rsp_in_data   ('0),
        .mgmt_rsp_out_valid (mgmt_rsp_out_valid),
        .mgmt_rsp_out_data  (mgmt_rsp_out_data),
        .test_mode          (1'b0),
        .scan_en            (1'b0),
        .scan_in            ('0),
        .scan_out           (scan_out)
    );

    // credits as the top keeps them
    int src_credits = 8;
    int dst_credits = 8;
    int alerts_seen = 0;
    int first_alert_cycle = -1;
    int response_count = 0;
    logic [31:0] response_data;

    always @(posedge clk) begin
        if (rst_n) begin
            src_credits = src_credits + int'(src_credit) - int'(src_valid);
            dst_credits = dst_credits + int'(dst_credit) - int'(dst_valid);
            if (src_credits < 0 || dst_credits < 0 || src_credits > 8 || dst_credits > 8) begin
                $display("ERROR cycle %0d: credits %0d %0d", cycle, src_credits, dst_credits);
                errors++;
            end
            if (alert_out_valid) begin
                alerts_seen++;
                if (first_alert_cycle < 0) begin
                    first_alert_cycle = cycle;
                end
            end
            if (mgmt_rsp_out_valid) begin
                response_count++;
                response_data = mgmt_rsp_out_data;
            end
        end
    end

    task automatic idle_buses();
        src_valid   <= 1'b0;
        dst_valid   <= 1'b0;
        src_cfg     <= 1'b0;
        dst_cfg     <= 1'b0;
        src_has_key <= 1'b0;
        dst_has_key <= 1'b0;
    endtask

    task automatic send_key(input bit destination, input logic [127:0] key, input logic [39:0] row,
                            input logic [5:0] set_index);
        if (destination) begin
            dst_valid   <= 1'b1;
            dst_has_key <= 1'b1;
            dst_key     <= key;
            dst_row     <= row;
            dst_set     <= set_index;
            dst_flags   <= SYN;
            dst_payload <= 1'b1;
            dst_time    <= 32'(cycle);
        end else begin
            src_valid   <= 1'b1;
            src_has_key <= 1'b1;
            src_key     <= key;
            src_row     <= row;
            src_set     <= set_index;
            src_flags   <= SYN;
            src_payload <= 1'b1;
            src_time    <= 32'(cycle);
        end
    endtask

    task automatic mgmt_read(input logic [12:0] addr, input logic [31:0] expected, input string name);
        int responses_before;
        responses_before = response_count;
        @(posedge clk);
        mgmt_req_in_valid <= 1'b1;
        mgmt_req_in_hops  <= 2'd0;
        mgmt_req_in_addr  <= addr;
        @(posedge clk);
        mgmt_req_in_valid <= 1'b0;
        repeat (80) @(posedge clk);
        if (response_count != responses_before + 1 || response_data != expected) begin
            $display("ERROR: %s read %h (%0d responses), expected %h", name, response_data,
                     response_count - responses_before, expected);
            errors++;
        end
    endtask

    initial begin
        int sent_cycle;
        int latency [2];
        int accepted;
        int flood_start;
        int wait_cycles;

        repeat (70) @(posedge clk);
        rst_n <= 1'b1;
        wait_cycles = 0;
        while (!init_done) begin
            @(posedge clk);
            wait_cycles++;
            if (wait_cycles > 2000) begin
                $fatal(1, "FAIL: init_done never rose");
            end
        end
        $display("FIGURE init_done_cycles_after_reset %0d", wait_cycles);

        // threshold 1, SYN minimum 1, empty minimum 32, window 64 on every lane
        @(posedge clk);
        src_valid <= 1'b1;
        dst_valid <= 1'b1;
        src_cfg   <= 1'b1;
        dst_cfg   <= 1'b1;
        src_key   <= {80'd0, 8'd64, 8'd32, 16'd1, 16'd1};
        dst_key   <= {80'd0, 8'd64, 8'd32, 16'd1, 16'd1};
        @(posedge clk);
        idle_buses();
        repeat (20) @(posedge clk);

        // one alert from each lane, from the cycle the entry is at the pins
        for (int lane = 0; lane < 2; lane++) begin
            first_alert_cycle = -1;
            send_key(lane[0], {96'h0, 32'hABC0_0000 + 32'(lane)}, {10'd4, 10'd3, 10'd2, 10'd1 + 10'(lane)},
                     6'(7 + lane));
            @(posedge clk);
            sent_cycle = cycle;
            idle_buses();
            repeat (40) @(posedge clk);
            latency[lane] = first_alert_cycle - sent_cycle;
            $display("FIGURE shard_alert_latency_lane%0d %0d", lane, latency[lane]);
            if (first_alert_cycle < 0 || latency[lane] > 13) begin
                $display("ERROR: lane %0d alert latency %0d, limit 13", lane, latency[lane]);
                errors++;
            end
        end

        mgmt_read(13'h0000, (LANES == 2) ? 32'd1 : 32'd2, "UPDATES0");
        mgmt_read(13'h0001, (LANES == 2) ? 32'd1 : 32'd0, "UPDATES1");
        mgmt_read(13'h0004, 32'd2, "LOOKUPS");
        mgmt_read(13'h0005, 32'd2, "PROMOTIONS");
        mgmt_read(13'h0006, 32'd2, "ALERTS");
        mgmt_read(13'h0009, 32'd1, "STATUS");
        mgmt_read(13'h1000 + 13'h000 + 13'd1, 32'd1, "COUNTER[0][1]");
        mgmt_read(13'h1000 + 13'h400 + 13'd2, 32'd2, "COUNTER[1][2]");

        // flood of one key on the destination bus, sent whenever a credit is held
        accepted    = 0;
        flood_start = cycle;
        while (accepted < 1000) begin
            @(posedge clk);
            if (dst_credits - int'(dst_valid) > 0) begin
                send_key(1'b1, 128'hF100D, {10'd40, 10'd30, 10'd20, 10'd10}, 6'd33);
                accepted++;
            end else begin
                idle_buses();
            end
        end
        @(posedge clk);
        idle_buses();
        $display("FIGURE flood_entries_per_kcycle %0d", (1000 * 1000) / (cycle - flood_start));
        repeat (100) @(posedge clk);
        mgmt_read(13'h0001, (LANES == 2) ? 32'd1001 : 32'd0, "UPDATES1 after flood");
        mgmt_read(13'h0004, 32'd1002, "LOOKUPS after flood");
        mgmt_read(13'h0006, 32'd18, "ALERTS after flood");
        mgmt_read(13'h0007, 32'd0, "DROPS after flood");
        $display("FIGURE alerts_seen %0d", alerts_seen);

        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS lanes=%0d", LANES);
        $finish;
    end

endmodule
