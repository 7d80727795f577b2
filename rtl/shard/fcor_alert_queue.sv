// Alert queue: four records between the context pipeline and the alert hop
module fcor_alert_queue (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         push,
    input  logic [191:0] push_data,
    output logic         room,

    output logic         head_valid,
    output logic [191:0] head_data,
    input  logic         pop
);

    localparam int DEPTH = 4;

    logic [191:0] entries [DEPTH];
    logic [1:0]   read_pointer;
    logic [1:0]   write_pointer;
    logic [2:0]   count;

    // L10 decides on room for a record that is pushed at the end of L11, so the record pushed
    // this cycle is counted and a pop this cycle is not. This keeps the decision on registered
    // state, at the cost of a drop where a pop in the same cycle would have made room.
    assign room       = (count + {2'd0, push}) < 3'(DEPTH);
    assign head_valid = (count != 3'd0);
    assign head_data  = entries[read_pointer];

    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= push_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count == 3'(DEPTH)));
    no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && count == 3'd0));

endmodule
