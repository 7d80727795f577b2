// Unknown values at the ports of fcor in a four-state netlist run
//
// The main bench compares with == and !=, which take an unknown value for a match, so in
// four states an X at a port could pass unseen. This checker is bound into fcor and fails
// the run at an unknown control output, or data output while it is valid, once the clock's
// reset has been low at one of its edges and is high again. Before the first reset the
// state is arbitrary (the resets run starts with traffic), so nothing is judged there.
module fcor_port_x_check (
    input logic         core_clk,
    input logic         reg_clk,
    input logic         core_rst_n,
    input logic         reg_rst_n,
    input logic         desc_ready,
    input logic         alert_valid,
    input logic [191:0] alert_data,
    input logic         reg_req,
    input logic         reg_write,
    input logic         reg_ack,
    input logic [31:0]  reg_rdata
);

    int core_errors = 0;
    int reg_errors = 0;
    bit core_reset_seen = 0;
    bit reg_reset_seen = 0;

    function automatic void report(input string port, input string clock, ref int errors);
        errors++;
        if (errors <= 5) begin
            $error("port_x: %s is unknown at the falling edge of %s (%0.3f ns)", port, clock, $realtime);
        end
    endfunction

    // first resets
    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0) core_reset_seen = 1'b1;
    end

    always @(posedge reg_clk) begin
        if (reg_rst_n === 1'b0) reg_reset_seen = 1'b1;
    end

    // core_clk side
    always @(negedge core_clk) begin
        if (core_reset_seen && core_rst_n === 1'b1) begin
            if ($isunknown(desc_ready)) report("desc_ready", "core_clk", core_errors);
            if ($isunknown(alert_valid)) report("alert_valid", "core_clk", core_errors);
            if (alert_valid === 1'b1 && $isunknown(alert_data)) report("alert_data", "core_clk", core_errors);
        end
    end

    // reg_clk side: read data only under the acknowledge of a read
    always @(negedge reg_clk) begin
        if (reg_reset_seen && reg_rst_n === 1'b1) begin
            if ($isunknown(reg_ack)) report("reg_ack", "reg_clk", reg_errors);
            if (reg_ack === 1'b1 && reg_req === 1'b1 && reg_write === 1'b0 && $isunknown(reg_rdata)) begin
                report("reg_rdata", "reg_clk", reg_errors);
            end
        end
    end

    final begin
        $display("port_x: %0d unknown samples on core_clk, %0d on reg_clk", core_errors, reg_errors);
    end

endmodule

bind fcor fcor_port_x_check u_port_x_check (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .desc_ready  (desc_ready),
    .alert_valid (alert_valid),
    .alert_data  (alert_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
);
