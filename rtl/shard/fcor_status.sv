// Shard status counters, read over the management chain
module fcor_status #(
    parameter int LANES = 2
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [LANES-1:0] update_event,
    input  logic [LANES-1:0] conflict_event,
    input  logic             sweep_stall_event,
    input  logic             lookup_event,
    input  logic             promotion_event,
    input  logic             alert_event,
    input  logic             drop_event,
    input  logic             epoch_event,
    input  logic             init_done,

    input  logic [3:0]       read_index,
    output logic [31:0]      read_data
);

    localparam int COUNTERS = 9;

    logic [31:0]         counts [COUNTERS];
    logic [1:0]          steps [COUNTERS];
    logic [COUNTERS-1:0] low_full;
    logic [COUNTERS-1:0] low_near_full;
    logic [1:0]          conflict_step;
    logic [1:0]          lane_update;

    // With one lane, UPDATES1 stays at zero.
    always_comb begin
        lane_update   = '0;
        conflict_step = '0;
        for (int l = 0; l < LANES; l++) begin
            lane_update[l] = update_event[l];
            conflict_step  = conflict_step + {1'b0, conflict_event[l]};
        end
    end

    // steps in the order of the register offsets
    assign steps[0] = {1'b0, lane_update[0]};
    assign steps[1] = {1'b0, lane_update[1]};
    assign steps[2] = conflict_step;
    assign steps[3] = {1'b0, sweep_stall_event};
    assign steps[4] = {1'b0, lookup_event};
    assign steps[5] = {1'b0, promotion_event};
    assign steps[6] = {1'b0, alert_event};
    assign steps[7] = {1'b0, drop_event};
    assign steps[8] = {1'b0, epoch_event};

    // Each counter steps as two 16-bit halves. The carry into the upper half comes from flags,
    // registered a cycle ahead, that the lower half is at 0xFFFF or 0xFFFE, so the halves stay
    // exact and no carry runs through all 32 bits. A step is at most two (CONFLICTS).
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int c = 0; c < COUNTERS; c++) begin
                counts[c]        <= '0;
                low_full[c]      <= 1'b0;
                low_near_full[c] <= 1'b0;
            end
        end else begin
            for (int c = 0; c < COUNTERS; c++) begin
                counts[c][15:0] <= counts[c][15:0] + {14'd0, steps[c]};
                if ((steps[c] != 2'd0 && low_full[c]) || (steps[c] == 2'd2 && low_near_full[c])) begin
                    counts[c][31:16] <= counts[c][31:16] + 16'd1;
                end
                low_full[c]      <= (counts[c][15:0] == 16'hFFFF - {14'd0, steps[c]});
                low_near_full[c] <= (counts[c][15:0] == 16'hFFFE - {14'd0, steps[c]});
            end
        end
    end

    // read
    always_comb begin
        if (read_index < 4'(COUNTERS)) begin
            read_data = counts[read_index];
        end else if (read_index == 4'(COUNTERS)) begin
            read_data = {31'd0, init_done};
        end else begin
            read_data = '0;
        end
    end

endmodule
