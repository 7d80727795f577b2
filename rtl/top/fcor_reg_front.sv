// Register port front end on reg_clk.
// A host request is copied into held registers and passed to the core as a synchronized
// four-phase handshake. The front end completes only on an acknowledge seen while the core is
// out of reset; otherwise the request stays up and the core performs it after its reset.
module fcor_reg_front (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        core_rst_n,
    input  logic        test_mode,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        xfer_req,
    output logic        xfer_write,
    output logic [15:0] xfer_addr,
    output logic [31:0] xfer_wdata,
    input  logic        xfer_ack,
    input  logic [31:0] xfer_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        DONE
    } state_t;

    state_t     state;
    logic       rst_n;
    logic       core_running_sync;
    logic [1:0] core_running;
    logic       ack_sync;
    logic [1:0] ack_delay;
    logic       ack_ready;
    logic       reg_ack_q;

    // register port reset
    fcor_reset_sync u_reset_sync (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_n)
    );

    // The core reset state enters as a reset synchronizer output, which can fall between
    // clock edges. Two plain flops follow, so the transfer logic sees it change only on an
    // edge.
    fcor_reset_sync u_core_state_sync (
        .clk        (reg_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_running_sync)
    );

    always_ff @(posedge reg_clk) begin
        if (!rst_n) begin
            core_running <= '0;
        end else begin
            core_running <= {core_running[0], core_running_sync};
        end
    end

    // The acknowledge is delayed by the same two flops, so that an acknowledge captured just
    // before a core reset is judged together with the reset state it was captured under.
    // After a reset of this domain it reads as high until the core side has dropped it.
    fcor_sync2 #(.RESET_VALUE(1'b1)) u_ack_sync (
        .clk   (reg_clk),
        .rst_n (rst_n),
        .d     (xfer_ack),
        .q     (ack_sync)
    );

    always_ff @(posedge reg_clk) begin
        if (!rst_n) begin
            ack_delay <= '1;
        end else begin
            ack_delay <= {ack_delay[0], ack_sync};
        end
    end

    assign ack_ready = ack_delay[1];

    // transfer sequence
    always_ff @(posedge reg_clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            xfer_req  <= 1'b0;
            reg_ack_q <= 1'b0;
            reg_rdata <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (reg_req && !ack_ready) begin
                        xfer_req <= 1'b1;
                        state    <= WAIT;
                    end
                end
                WAIT: begin
                    if (ack_ready && core_running[1]) begin
                        xfer_req  <= 1'b0;
                        reg_ack_q <= 1'b1;
                        reg_rdata <= xfer_rdata;
                        state     <= DONE;
                    end
                end
                DONE: begin
                    if (!reg_req) begin
                        reg_ack_q <= 1'b0;
                        state     <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // held request, stable until the request falls
    always_ff @(posedge reg_clk) begin
        if (state == IDLE && reg_req && !ack_ready) begin
            xfer_write <= reg_write;
            xfer_addr  <= reg_addr;
            xfer_wdata <= reg_wdata;
        end
    end

    // Gating with the synchronizer output takes the acknowledge low as soon as the reset
    // asserts, before the first clock edge.
    assign reg_ack = reg_ack_q && rst_n;

endmodule
