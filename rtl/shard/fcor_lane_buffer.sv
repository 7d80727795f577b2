// Lane input buffer (the conflict buffer). The pin register feeds L1 directly while the buffer
// is empty. An entry that L1 does not take waits in the head register, and later entries queue
// in a ring of slots behind it, so L1 only ever sees the head register or the pin register and
// the slots are read by a pointer one cycle ahead, when the head register refills.
module fcor_lane_buffer #(
    parameter int WIDTH = 218,
    parameter int FAST  = 43,
    parameter int DEPTH = 8,
    parameter int HELD  = 1,
    parameter int FAST_COPIES = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    output logic [HELD-1:0]  head_held,
    output logic [FAST-1:0]  head_fast,
    output logic [FAST_COPIES-1:0][FAST-1:0] head_fast_copies,
    input  logic             head_take
);

    // The head register holds one of the DEPTH entries that the credits allow, so the ring
    // needs one slot less.
    localparam int SLOTS   = DEPTH - 1;
    localparam int COUNT_W = $clog2(SLOTS + 1);

    // The head mux select is kept in one register copy for every GROUP of the FAST low bits,
    // so that L1 sees those one gate after the registers instead of behind a buffer tree. The
    // other bits share one more copy.
    localparam int GROUP   = 8;
    localparam int COPIES  = (FAST + GROUP - 1) / GROUP + 1;

    logic               head_full;
    logic [COPIES-1:0]  head_select;
    logic [HELD-1:0]    held_copy;
    logic [WIDTH-1:0]   head_register;
    logic [SLOTS-1:0]   read_slot;
    logic [SLOTS-1:0]   write_slot;
    logic [COUNT_W-1:0] count;
    logic               stored;
    logic [WIDTH-1:0]   ring_head;
    logic [WIDTH-1:0]   slot_data [SLOTS];

    assign stored     = (count != '0);
    assign head_valid = head_full || in_valid;

    always_comb begin
        for (int i = 0; i < WIDTH; i++) begin
            if (i < FAST) begin
                head_data[i] = head_select[i / GROUP] ? head_register[i] : in_data[i];
            end else begin
                head_data[i] = head_select[COPIES-1] ? head_register[i] : in_data[i];
            end
        end
    end

    // Copies of the head-full flag for the L1 logic of each row, and the head register's fast
    // fields, so that L1 can work on the head register and the pin register side by side.
    assign head_held = held_copy;
    assign head_fast = head_register[FAST-1:0];

    // The pin entry queues behind a waiting head and the ring refills a taken head. The take
    // comes last in the cycle, so the next state is formed for both of its values and the take
    // only selects.
    logic               head_full_next;
    logic [SLOTS-1:0]   read_slot_next;
    logic [SLOTS-1:0]   write_slot_next;
    logic [COUNT_W-1:0] count_next;
    logic [SLOTS-1:0]   read_slot_turned;
    logic [SLOTS-1:0]   write_slot_turned;

    assign read_slot_turned  = {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
    assign write_slot_turned = {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};

    always_comb begin
        if (head_take) begin
            head_full_next  = head_full && (stored || in_valid);
            read_slot_next  = (head_full && stored) ? read_slot_turned : read_slot;
            write_slot_next = (in_valid && head_full && stored) ? write_slot_turned : write_slot;
            count_next      = (head_full && stored && !in_valid) ? count - 1'b1 : count;
        end else begin
            head_full_next  = head_full || in_valid;
            read_slot_next  = read_slot;
            write_slot_next = (in_valid && head_full) ? write_slot_turned : write_slot;
            count_next      = (in_valid && head_full) ? count + 1'b1 : count;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_full   <= 1'b0;
            head_select <= '0;
            held_copy   <= '0;
            read_slot   <= SLOTS'(1);
            write_slot  <= SLOTS'(1);
            count       <= '0;
        end else begin
            head_full   <= head_full_next;
            head_select <= {COPIES{head_full_next}};
            held_copy   <= {HELD{head_full_next}};
            read_slot   <= read_slot_next;
            write_slot  <= write_slot_next;
            count       <= count_next;
        end
    end

    // ring read, one-hot
    always_comb begin
        ring_head = '0;
        for (int s = 0; s < SLOTS; s++) begin
            ring_head = ring_head | ({WIDTH{read_slot[s]}} & slot_data[s]);
        end
    end

    // head register
    // It loads whenever it is empty or taken. A load that leaves it empty is harmless, so the
    // gate enable needs neither the ring state nor the pin valid.
    logic head_clock;

    fcor_icg head_gate (
        .clk         (clk),
        .enable      (head_take || !head_full),
        .test_enable (test_enable),
        .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_register <= stored ? ring_head : in_data;
    end

    // copies of the fast fields, one for each group of L1 compares
    logic [FAST_COPIES-1:0][FAST-1:0] fast_copies;

    always_ff @(posedge head_clock) begin
        for (int c = 0; c < FAST_COPIES; c++) begin
            fast_copies[c] <= stored ? ring_head[FAST-1:0] : in_data[FAST-1:0];
        end
    end

    assign head_fast_copies = fast_copies;

    // ring slots
    // A slot is written whenever the pin register holds an entry behind a full head. The slot
    // under the write pointer is always free then, because the credits keep the pin register,
    // the head register and the ring at DEPTH entries, so a write that does not queue is lost
    // harmlessly.
    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
        logic slot_clock;

        fcor_icg slot_gate (
            .clk         (clk),
            .enable      (in_valid && head_full && write_slot[s]),
            .test_enable (test_enable),
            .gated_clk   (slot_clock)
        );

        logic [WIDTH-1:0] data;

        always_ff @(posedge slot_clock) begin
            data <= in_data;
        end

        assign slot_data[s] = data;
    end

endmodule
