// Core side of the register port: the top registers, the seed matrix and the root of the
// management chains. A seed row is read back by sending a one-hot probe key through the
// source hasher, which saves a 128-way read multiplexer over the matrix. A request arrives as a synchronized level with its address and data held
// stable by the front end; the block performs it once, raises the acknowledge and drops it when
// the request falls. A request that falls before the access ends is finished without an
// acknowledge, so a new request after a register-port reset never receives a stale one.
module fcor_regs (
    input  logic                                            clk,
    input  logic                                            rst_n,
    input  logic                                            test_mode,

    input  logic                                            xfer_req,
    input  logic                                            xfer_write,
    input  logic [15:0]                                     xfer_addr,
    input  logic [31:0]                                     xfer_wdata,
    output logic                                            xfer_ack,
    output logic [31:0]                                     xfer_rdata,

    input  logic                                            accepted,
    input  logic                                            tick_sent,
    input  logic                                            alert_taken,
    input  logic [5:0]                                      init_done,
    output logic                                            init_ok,

    output logic [fcor_pkg::SEED_ROWS*fcor_pkg::HASH_W-1:0] seeds,
    output logic [31:0]                                     epoch_len,
    output logic [47:0]                                     cfg_params,
    output logic                                            cfg_write,
    output logic                                            probe_request,
    output logic [6:0]                                      probe_row,
    input  logic                                            probe_valid,
    input  logic [fcor_pkg::HASH_W-1:0]                     probe_hash,

    output logic                                            west_req_valid,
    output logic [1:0]                                      west_req_hops,
    output logic [12:0]                                     west_req_addr,
    input  logic                                            west_rsp_valid,
    input  logic [31:0]                                     west_rsp_data,
    output logic                                            east_req_valid,
    output logic [1:0]                                      east_req_hops,
    output logic [12:0]                                     east_req_addr,
    input  logic                                            east_rsp_valid,
    input  logic [31:0]                                     east_rsp_data
);

    import fcor_pkg::*;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        WRITE,
        PROBE,
        READ,
        SHARD_WAIT,
        ACK
    } state_t;

    state_t               state;
    logic                 request;
    logic                 abandoned;
    logic                 write_q;
    logic [15:0]          addr_q;
    logic [31:0]          wdata_q;
    logic                 is_seed;
    logic                 is_shard;
    logic [2:0]           shard_index;
    logic                 shard_east;
    logic                 rsp_valid_west_q;
    logic                 rsp_valid_east_q;
    logic [31:0]          rsp_data_west_q;
    logic [31:0]          rsp_data_east_q;
    logic [HASH_W-1:0]    seed_row_q;
    logic [2*SEED_ROWS-1:0] seed_write;
    logic [4:0]           cfg_strobe;
    logic [31:0]          read_value;
    logic [31:0]          accepted_count;
    logic                 accepted_q;
    logic                 tick_sent_q;
    logic                 alert_taken_q;
    logic [31:0]          epoch_count;
    logic [31:0]          alert_count;
    logic [15:0]          threshold;
    logic [15:0]          syn_min;
    logic [7:0]           empty_min;
    logic [7:0]           window_len;

    // request synchronizer
    fcor_sync2 u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_req),
        .q     (request)
    );

    // address decode
    assign is_seed     = (addr_q[15:8] == REG_SEED_BASE[15:8]);
    assign is_shard    = (addr_q >= REG_SHARD_BASE);
    assign shard_index = addr_q[15:13] - 3'd2;
    assign shard_east  = (shard_index >= 3'd3);

    // transfer sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            abandoned      <= 1'b0;
            xfer_ack       <= 1'b0;
            seed_write     <= '0;
            cfg_strobe     <= '0;
            probe_request  <= 1'b0;
            west_req_valid <= 1'b0;
            east_req_valid <= 1'b0;
        end else begin
            seed_write     <= '0;
            cfg_strobe     <= '0;
            probe_request  <= 1'b0;
            west_req_valid <= 1'b0;
            east_req_valid <= 1'b0;
            if (state != IDLE && state != ACK && !request) begin
                abandoned <= 1'b1;
            end
            case (state)
                IDLE: begin
                    abandoned <= 1'b0;
                    if (request) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (is_shard) begin
                        if (write_q) begin
                            state <= ACK;
                        end else begin
                            west_req_valid <= !shard_east;
                            east_req_valid <= shard_east;
                            state          <= SHARD_WAIT;
                        end
                    end else if (write_q) begin
                        if (is_seed) begin
                            seed_write[addr_q[7:0]] <= 1'b1;
                        end
                        case (addr_q)
                            REG_EPOCH_LEN:  cfg_strobe[0] <= 1'b1;
                            REG_THRESHOLD:  cfg_strobe[1] <= 1'b1;
                            REG_SYN_MIN:    cfg_strobe[2] <= 1'b1;
                            REG_EMPTY_MIN:  cfg_strobe[3] <= 1'b1;
                            REG_WINDOW_LEN: cfg_strobe[4] <= 1'b1;
                            default: ;
                        endcase
                        state <= WRITE;
                    end else if (is_seed) begin
                        probe_request <= 1'b1;
                        state         <= PROBE;
                    end else begin
                        state <= READ;
                    end
                end
                WRITE: begin
                    state <= ACK;
                end
                PROBE: begin
                    if (probe_valid) begin
                        state <= READ;
                    end
                end
                READ: begin
                    state <= ACK;
                end
                SHARD_WAIT: begin
                    if (shard_east ? rsp_valid_east_q : rsp_valid_west_q) begin
                        state <= ACK;
                    end
                end
                ACK: begin
                    if (!xfer_ack && (abandoned || !request)) begin
                        state <= IDLE;
                    end else if (xfer_ack && !request) begin
                        xfer_ack <= 1'b0;
                        state    <= IDLE;
                    end else begin
                        xfer_ack <= 1'b1;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // The front end holds address and data until the request falls, so they are sampled
    // only in the cycle after the synchronized request is seen.
    always_ff @(posedge clk) begin
        if (state == IDLE && request) begin
            write_q <= xfer_write;
            addr_q  <= xfer_addr;
            wdata_q <= xfer_wdata;
        end
    end

    // management chain root
    always_ff @(posedge clk) begin
        if (state == DECODE) begin
            west_req_hops <= 2'(3'd2 - shard_index);
            east_req_hops <= 2'(shard_index - 3'd3);
            west_req_addr <= addr_q[12:0];
            east_req_addr <= addr_q[12:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_west_q <= 1'b0;
            rsp_valid_east_q <= 1'b0;
        end else begin
            rsp_valid_west_q <= west_rsp_valid;
            rsp_valid_east_q <= east_rsp_valid;
        end
        rsp_data_west_q <= west_rsp_data;
        rsp_data_east_q <= east_rsp_data;
    end

    // read data
    assign probe_row = addr_q[7:1];

    always_ff @(posedge clk) begin
        if (state == PROBE && probe_valid) begin
            seed_row_q <= probe_hash;
        end
    end

    always_comb begin
        read_value = 32'd0;
        if (is_seed) begin
            read_value = addr_q[0] ? {{(64 - HASH_W){1'b0}}, seed_row_q[HASH_W-1:32]} : seed_row_q[31:0];
        end else begin
            case (addr_q)
                REG_ID:         read_value = ID_VALUE;
                REG_STATUS:     read_value = {31'd0, init_ok};
                REG_EPOCH_LEN:  read_value = epoch_len;
                REG_THRESHOLD:  read_value = {16'd0, threshold};
                REG_SYN_MIN:    read_value = {16'd0, syn_min};
                REG_EMPTY_MIN:  read_value = {24'd0, empty_min};
                REG_WINDOW_LEN: read_value = {24'd0, window_len};
                REG_ACCEPTED:   read_value = accepted_count;
                REG_EPOCHS:     read_value = epoch_count;
                REG_ALERTS:     read_value = alert_count;
                default:        read_value = 32'd0;
            endcase
        end
    end

    // The front end samples this register only while the acknowledge is up, so it needs no
    // reset and never changes during a core reset that the front end might still be reading.
    always_ff @(posedge clk) begin
        if (state == READ) begin
            xfer_rdata <= read_value;
        end else if (state == SHARD_WAIT) begin
            xfer_rdata <= shard_east ? rsp_data_east_q : rsp_data_west_q;
        end
    end

    // counters
    // The counts step a cycle after the event, which keeps desc_valid and alert_ready out of
    // their carry chains.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted_count <= '0;
            epoch_count    <= '0;
            alert_count    <= '0;
            init_ok        <= 1'b0;
            accepted_q     <= 1'b0;
            tick_sent_q    <= 1'b0;
            alert_taken_q  <= 1'b0;
        end else begin
            accepted_q     <= accepted;
            tick_sent_q    <= tick_sent;
            alert_taken_q  <= alert_taken;
            accepted_count <= accepted_count + 32'(accepted_q);
            epoch_count    <= epoch_count + 32'(tick_sent_q);
            alert_count    <= alert_count + 32'(alert_taken_q);
            init_ok        <= &init_done;
        end
    end

    // seed matrix, one clock gate per row half
    for (genvar row = 0; row < SEED_ROWS; row++) begin : g_seed
        localparam logic [HASH_W-1:0] RESET_ROW = seed_reset(row);

        logic low_clk;
        logic high_clk;

        fcor_icg u_low_gate (
            .clk         (clk),
            .enable      (seed_write[2*row] || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (low_clk)
        );

        fcor_icg u_high_gate (
            .clk         (clk),
            .enable      (seed_write[2*row+1] || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (high_clk)
        );

        logic [31:0]        low_q;
        logic [HASH_W-33:0] high_q;

        always_ff @(posedge low_clk) begin
            if (!rst_n) begin
                low_q <= RESET_ROW[31:0];
            end else begin
                low_q <= wdata_q;
            end
        end

        always_ff @(posedge high_clk) begin
            if (!rst_n) begin
                high_q <= RESET_ROW[HASH_W-1:32];
            end else begin
                high_q <= wdata_q[HASH_W-33:0];
            end
        end

        assign seeds[row * HASH_W +: HASH_W] = {high_q, low_q};
    end

    // configuration registers, each behind its own clock gate
    logic [4:0] cfg_clk;

    for (genvar index = 0; index < 5; index++) begin : g_cfg_gate
        fcor_icg u_gate (
            .clk         (clk),
            .enable      (cfg_strobe[index] || !rst_n),
            .test_enable (test_mode),
            .gated_clk   (cfg_clk[index])
        );
    end

    always_ff @(posedge cfg_clk[0]) begin
        if (!rst_n) begin
            epoch_len <= EPOCH_LEN_RESET;
        end else if (wdata_q < EPOCH_LEN_MIN) begin
            epoch_len <= EPOCH_LEN_MIN;
        end else begin
            epoch_len <= wdata_q;
        end
    end

    always_ff @(posedge cfg_clk[1]) begin
        if (!rst_n) begin
            threshold <= THRESHOLD_RESET;
        end else begin
            threshold <= wdata_q[15:0];
        end
    end

    always_ff @(posedge cfg_clk[2]) begin
        if (!rst_n) begin
            syn_min <= SYN_MIN_RESET;
        end else begin
            syn_min <= wdata_q[15:0];
        end
    end

    always_ff @(posedge cfg_clk[3]) begin
        if (!rst_n) begin
            empty_min <= EMPTY_MIN_RESET;
        end else begin
            empty_min <= wdata_q[7:0];
        end
    end

    always_ff @(posedge cfg_clk[4]) begin
        if (!rst_n) begin
            window_len <= WINDOW_RESET;
        end else if (wdata_q[7:0] == 8'd0) begin
            window_len <= 8'd1;
        end else begin
            window_len <= wdata_q[7:0];
        end
    end

    // configuration entry fields
    assign cfg_params = {window_len, empty_min, syn_min, threshold};
    assign cfg_write  = |cfg_strobe[4:1];

endmodule
