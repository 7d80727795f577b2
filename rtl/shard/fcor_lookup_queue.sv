// Lookup queue of one lane: eight entries in front of the key-table port. An entry that
// arrives at an empty queue is offered to the arbiter in the same cycle and is stored only if
// it is not taken. The hold to the sketch rises at four entries, because up to four more
// updates can already be past L1 when the sketch sees it.
module fcor_lookup_queue
    import fcor_lookup_pkg::*;
(
    input  logic    clk,
    input  logic    rst_n,

    input  logic    in_valid,
    input  lookup_t in_entry,

    output logic    head_valid,
    output lookup_t head_entry,
    input  logic    head_take,

    output logic    hold
);

    localparam int DEPTH = 8;
    localparam int HOLD_AT = 4;

    lookup_t    entries [DEPTH];
    logic [2:0] read_pointer;
    logic [2:0] write_pointer;
    logic [3:0] count;
    logic [3:0] count_next;
    logic       empty;
    logic       push;
    logic       pop;

    // offer
    assign empty      = (count == 4'd0);
    assign head_valid = !empty || in_valid;
    assign head_entry = empty ? in_entry : entries[read_pointer];

    assign pop  = head_take && !empty;
    assign push = in_valid && (!empty || !head_take);

    always_comb begin
        count_next = count;
        if (push && !pop) begin
            count_next = count + 4'd1;
        end else if (pop && !push) begin
            count_next = count - 4'd1;
        end
    end

    // storage
    always_ff @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= in_entry;
        end
    end

    // pointers and hold
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
            hold          <= 1'b0;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            count <= count_next;
            hold  <= (count_next >= 4'(HOLD_AT));
        end
    end

    no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count == 4'(DEPTH)));

endmodule
