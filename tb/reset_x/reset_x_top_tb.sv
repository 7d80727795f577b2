// Control outputs of fcor after both resets, in four states
`timescale 1ns/1ps

module reset_x_top_tb #(
    parameter int CYCLES = 400
);

    localparam real CORE_PERIOD_NS = 0.714;
    localparam real REG_PERIOD_NS = 10.0;
    localparam real REG_FIRST_EDGE_NS = 3.217;
    localparam int  CORE_RESET_CYCLES = 64;
    localparam int  REG_RESET_CYCLES = 5;
    localparam real ASSERT_NS = 0.1;

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n;
    logic reg_rst_n;

    always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;

    initial begin
        #(REG_FIRST_EDGE_NS);
        forever begin
            reg_clk = 1'b1;
            #(REG_PERIOD_NS / 2) reg_clk = 1'b0;
            #(REG_PERIOD_NS / 2);
        end
    end

    // The descriptor, the register address and data and the scan inputs stay X. Only the
    // valid, request, ready and test controls are driven.
    logic         desc_valid = 1'b0;
    logic [319:0] desc_data;
    logic         alert_ready = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_write;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in;

    wire          desc_ready;
    wire          alert_valid;
    wire [191:0]  alert_data;
    wire          reg_ack;
    wire [31:0]   reg_rdata;
    wire [7:0]    scan_out;

    fcor u_dut (
        .desc_valid  (desc_valid),
        .desc_data   (desc_data),
        .desc_ready  (desc_ready),
        .alert_valid (alert_valid),
        .alert_data  (alert_data),
        .alert_ready (alert_ready),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (reg_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    int failures = 0;
    int desc_ready_unknown = 0;
    int alert_valid_unknown = 0;
    int reg_ack_unknown = 0;
    int reg_cycles = 0;
    int ready_cycle = 0;
    bit core_released = 1'b0;
    bit reg_released = 1'b0;

    // Both resets start unknown and assert together before the first clock edge. Each output
    // is a register gated by its domain's reset synchronizer, so it must be low at once.
    initial begin
        #(ASSERT_NS);
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(ASSERT_NS);
        if (desc_ready !== 1'b0 || alert_valid !== 1'b0 || reg_ack !== 1'b0) begin
            $error("reset_x: fcor: desc_ready %b, alert_valid %b, reg_ack %b before the first edge in reset",
                   desc_ready, alert_valid, reg_ack);
            failures++;
        end
    end

    // Each reset is held for the specification's minimum, counted in both clocks, and
    // released on a falling edge of its own clock.
    task automatic hold_reset();
        #(ASSERT_NS);
        fork
            repeat (CORE_RESET_CYCLES) @(posedge core_clk);
            repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        join
    endtask

    initial begin
        hold_reset();
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
    end

    initial begin
        hold_reset();
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_released = 1'b1;
    end

    // reg_clk output, until the core_clk cycles are done
    initial begin
        wait (reg_released);
        forever begin
            @(negedge reg_clk);
            reg_cycles++;
            if ($isunknown(reg_ack) && reg_ack_unknown++ == 0) begin
                $error("reset_x: fcor: reg_ack is %b in reg_clk cycle %0d after reset", reg_ack, reg_cycles);
            end
        end
    end

    // core_clk outputs
    initial begin
        wait (core_released);
        for (int cycle = 1; cycle <= CYCLES; cycle++) begin
            @(negedge core_clk);
            if ($isunknown(desc_ready) && desc_ready_unknown++ == 0) begin
                $error("reset_x: fcor: desc_ready is %b in core_clk cycle %0d after reset", desc_ready, cycle);
            end
            if ($isunknown(alert_valid) && alert_valid_unknown++ == 0) begin
                $error("reset_x: fcor: alert_valid is %b in core_clk cycle %0d after reset", alert_valid, cycle);
            end
            if (desc_ready === 1'b1 && ready_cycle == 0) begin
                ready_cycle = cycle;
            end
        end

        if (desc_ready_unknown != 0) begin
            $display("reset_x: fcor: desc_ready unknown in %0d of %0d cycles", desc_ready_unknown, CYCLES);
            failures++;
        end
        if (alert_valid_unknown != 0) begin
            $display("reset_x: fcor: alert_valid unknown in %0d of %0d cycles", alert_valid_unknown, CYCLES);
            failures++;
        end
        if (reg_ack_unknown != 0) begin
            $display("reset_x: fcor: reg_ack unknown in %0d of %0d reg_clk cycles", reg_ack_unknown, reg_cycles);
            failures++;
        end

        // A ready that never rose means the judged cycles did not reach the end of the clear.
        if (ready_cycle == 0) begin
            $error("reset_x: fcor: desc_ready did not rise in %0d cycles after reset", CYCLES);
            failures++;
        end

        if (failures == 0) begin
            $display("reset_x: fcor: 3 control outputs low in reset before the first edge, known in each of %0d core_clk and %0d reg_clk cycles after reset, desc_ready high from cycle %0d",
                     CYCLES, reg_cycles, ready_cycle);
            $display("RESET_X PASS");
        end else begin
            $display("RESET_X FAIL");
        end
        $finish;
    end

endmodule
