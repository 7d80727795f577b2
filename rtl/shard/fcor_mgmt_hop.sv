// Management chain hop: a request with hops above zero moves outward with one hop less, a
// request with zero hops is answered here. Status registers answer in the cycle after the
// request is taken; a counter read waits for the sketch's counter port. Only one request is
// outstanding on the chain, so the hop knows from its own state whether the next response comes
// from the outer neighbour, and the response input passes a 2:1 multiplexer with a registered
// select into the response register.
module fcor_mgmt_hop (
    input  logic        clk,
    input  logic        rst_n,

    // requests from the center side
    input  logic        req_in_valid,
    input  logic [1:0]  req_in_hops,
    input  logic [12:0] req_in_addr,
    output logic        req_out_valid,
    output logic [1:0]  req_out_hops,
    output logic [12:0] req_out_addr,

    // responses toward the center
    input  logic        rsp_in_valid,
    input  logic [31:0] rsp_in_data,
    output logic        rsp_out_valid,
    output logic [31:0] rsp_out_data,

    // status counters
    output logic [3:0]  status_index,
    input  logic [31:0] status_data,

    // sketch counter read port
    output logic        counter_read_valid,
    output logic [1:0]  counter_read_row,
    output logic [9:0]  counter_read_index,
    input  logic        counter_read_done,
    input  logic [15:0] counter_read_data
);

    logic        local_valid;
    logic [12:0] local_addr;
    logic        local_counter;
    logic        local_status;
    logic [31:0] local_status_data;
    logic [31:0] local_data;
    logic        outer_pending;

    // pass outward
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_out_valid <= 1'b0;
        end else begin
            req_out_valid <= req_in_valid && (req_in_hops != 2'd0);
        end
    end

    // The request fields load on every edge and count only with their valid, so the raw
    // req_in_valid enables no register.
    always_ff @(posedge clk) begin
        req_out_hops <= req_in_hops - 2'd1;
        req_out_addr <= req_in_addr;
    end

    // local request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            local_valid <= 1'b0;
        end else begin
            local_valid <= req_in_valid && (req_in_hops == 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        local_addr <= req_in_addr;
    end

    // Offsets 0x0000 to 0x0009 are the status counters and 0x1000 up the sketch counters.
    // Every other offset reads as zero.
    assign local_counter     = local_valid && local_addr[12];
    assign local_status      = local_valid && !local_addr[12];
    assign status_index      = local_addr[3:0];
    assign local_status_data = (local_addr[11:4] == 8'd0 && local_addr[3:0] <= 4'd9) ? status_data : 32'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            counter_read_valid <= 1'b0;
        end else begin
            counter_read_valid <= local_counter;
        end
    end

    always_ff @(posedge clk) begin
        if (local_counter) begin
            counter_read_row   <= local_addr[11:10];
            counter_read_index <= local_addr[9:0];
        end
    end

    // response expected from the outer neighbour
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outer_pending <= 1'b0;
        end else if (req_in_valid && (req_in_hops != 2'd0)) begin
            outer_pending <= 1'b1;
        end else if (rsp_in_valid) begin
            outer_pending <= 1'b0;
        end
    end

    // response merge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_out_valid <= 1'b0;
        end else begin
            rsp_out_valid <= rsp_in_valid || local_status || counter_read_done;
        end
    end

    assign local_data = local_status ? local_status_data : {16'd0, counter_read_data};

    always_ff @(posedge clk) begin
        if (outer_pending || local_status || counter_read_done) begin
            rsp_out_data <= outer_pending ? rsp_in_data : local_data;
        end
    end

    one_response: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !((rsp_in_valid && local_status) || (rsp_in_valid && counter_read_done)
          || (local_status && counter_read_done)));
    outer_response_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(rsp_in_valid && !outer_pending));

endmodule
