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

    logic [31:0] updates [2];
    logic [31:0] conflicts;
    logic [31:0] sweep_stalls;
    logic [31:0] lookups;
    logic [31:0] promotions;
    logic [31:0] alerts;
    logic [31:0] drops;
    logic [31:0] epochs;
    logic [1:0]  conflict_step;
    logic [1:0]  lane_update;

    // With one lane, UPDATES1 stays at zero.
    always_comb begin
        lane_update   = '0;
        conflict_step = '0;
        for (int l = 0; l < LANES; l++) begin
            lane_update[l] = update_event[l];
            conflict_step  = conflict_step + {1'b0, conflict_event[l]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            updates[0]   <= '0;
            updates[1]   <= '0;
            conflicts    <= '0;
            sweep_stalls <= '0;
            lookups      <= '0;
            promotions   <= '0;
            alerts       <= '0;
            drops        <= '0;
            epochs       <= '0;
        end else begin
            updates[0]   <= updates[0] + {31'd0, lane_update[0]};
            updates[1]   <= updates[1] + {31'd0, lane_update[1]};
            conflicts    <= conflicts + {30'd0, conflict_step};
            sweep_stalls <= sweep_stalls + {31'd0, sweep_stall_event};
            lookups      <= lookups + {31'd0, lookup_event};
            promotions   <= promotions + {31'd0, promotion_event};
            alerts       <= alerts + {31'd0, alert_event};
            drops        <= drops + {31'd0, drop_event};
            epochs       <= epochs + {31'd0, epoch_event};
        end
    end

    // read
    always_comb begin
        case (read_index)
            4'd0:    read_data = updates[0];
            4'd1:    read_data = updates[1];
            4'd2:    read_data = conflicts;
            4'd3:    read_data = sweep_stalls;
            4'd4:    read_data = lookups;
            4'd5:    read_data = promotions;
            4'd6:    read_data = alerts;
            4'd7:    read_data = drops;
            4'd8:    read_data = epochs;
            4'd9:    read_data = {31'd0, init_done};
            default: read_data = '0;
        endcase
    end

endmodule
