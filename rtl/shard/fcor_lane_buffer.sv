// Lane input buffer (the conflict buffer), with the pin register bypassing it when empty
module fcor_lane_buffer #(
    parameter int WIDTH = 218,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             head_take
);

    localparam int PTR_W = $clog2(DEPTH);

    logic [WIDTH-1:0] entries [DEPTH];
    logic [PTR_W-1:0] read_pointer;
    logic [PTR_W-1:0] write_pointer;
    logic [PTR_W:0]   count;
    logic             empty;
    logic             store;
    logic             remove;

    assign empty      = (count == '0);
    assign head_valid = empty ? in_valid : 1'b1;
    assign head_data  = empty ? in_data : entries[read_pointer];

    // the pin register goes straight to L1 when the buffer is empty and the head is taken
    assign store    = in_valid && !(empty && head_take);
    assign remove   = head_take && !empty;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (remove) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (store && !remove) begin
                count <= count + 1'b1;
            end else if (remove && !store) begin
                count <= count - 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            entries[write_pointer] <= in_data;
        end
    end

endmodule
