// One sketch row: four 64x64 banks and the read-modify-write pipeline of both lanes.
// L1 compares each lane's word with the updates in L2, L3 and the write stage and with the
// posted buffers, plans the bank's write port and buffer for three cycles later, and reads the
// bank only when no newer value is in flight. L3 takes the youngest value, halves it when the
// word's epoch tag is old and adds the increments of both lanes; L4 writes the word or posts it.
// The sweep engine halves untouched words of a new epoch in idle bank cycles and clears the
// row after reset.
module fcor_sketch_row #(
    parameter int LANES = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   epoch,
    input  logic                   epoch_held,
    input  logic                   sweep_start,
    output logic                   sweep_done,
    output logic                   clear_done,
    input  logic                   priority_lane,
    input  logic [LANES-1:0]       candidate_go,
    input  logic [LANES-1:0][3:0]  candidate_held,
    input  logic [LANES-1:0][9:0]  candidate_head,
    input  logic [LANES-1:0][9:0]  candidate_pin,
    input  logic [LANES-1:0][1:0][9:0] compare_head,
    input  logic [LANES-1:0][1:0][9:0] compare_pin,
    output logic                   clash,
    input  logic [3:0]             clashes,
    output logic [LANES-1:0][15:0] write_count,
    input  logic                   read_start,
    input  logic [9:0]             read_index,
    output logic                   read_done,
    output logic [15:0]            read_value,
    output logic                   read_urgent
);

    localparam int NL = 2;
    localparam int NB = 4;

    function automatic logic [63:0] halve(input logic [63:0] word);
        for (int k = 0; k < 4; k++) begin
            halve[k*16 +: 16] = {1'b0, word[k*16+1 +: 15]};
        end
    endfunction

    // Saturating add of 0, 1 or 2, with the step one-hot. The carries are the ANDs of the
    // lower bits, formed from four-bit groups so that each is two gates deep.
    function automatic logic [15:0] step_saturate(input logic [15:0] count, input logic [2:0] step);
        logic [3:0]  group_ones;
        logic [15:0] ones_below;
        logic [15:0] ones_above_first;
        logic [15:0] plus_one;
        logic [15:0] plus_two;
        logic        full_one;
        logic        full_two;
        for (int g = 0; g < 4; g++) begin
            group_ones[g] = &count[g*4 +: 4];
        end
        for (int i = 0; i < 16; i++) begin
            logic groups;
            logic in_group;
            logic from_one;
            groups   = 1'b1;
            in_group   = 1'b1;
            from_one = 1'b1;
            for (int g = 0; g < i / 4; g++) begin
                groups = groups & group_ones[g];
            end
            for (int k = (i / 4) * 4; k < i; k++) begin
                in_group = in_group & count[k];
            end
            ones_below[i] = groups & in_group;
            // the ones from bit 1 up to bit i-1, for the add of two
            for (int k = 1; k < i; k++) begin
                from_one = from_one & count[k];
            end
            ones_above_first[i] = from_one;
        end
        full_one = &group_ones;
        full_two = &count[15:1];
        for (int i = 0; i < 16; i++) begin
            plus_one[i] = (count[i] ^ ones_below[i]) | full_one;
        end
        plus_two[0] = count[0] | full_two;
        for (int i = 1; i < 16; i++) begin
            plus_two[i] = (count[i] ^ ones_above_first[i]) | full_two;
        end
        step_saturate = ({16{step[0]}} & count) | ({16{step[1]}} & plus_one) | ({16{step[2]}} & plus_two);
    endfunction

    // lane inputs, padded to two lanes
    logic [NL-1:0]      go;
    logic [NL-1:0][3:0] held;
    logic [NL-1:0][9:0] head_index;
    logic [NL-1:0][9:0] pin_index;
    logic [NL-1:0][1:0][9:0] head_copy;
    logic [NL-1:0][1:0][9:0] pin_copy;

    always_comb begin
        go         = '0;
        held       = '0;
        head_index = '0;
        pin_index  = '0;
        head_copy  = '0;
        pin_copy   = '0;
        for (int l = 0; l < LANES; l++) begin
            go[l]         = candidate_go[l];
            held[l]       = candidate_held[l];
            head_index[l] = candidate_head[l];
            pin_index[l]  = candidate_pin[l];
            head_copy[l]  = compare_head[l];
            pin_copy[l]   = compare_pin[l];
        end
    end

    // pipeline registers
    logic [NL-1:0]       l2_valid;
    logic [NL-1:0][7:0]  l2_addr;
    logic [NL-1:0][15:0] l2_tag_high;
    logic [NL-1:0][15:0] l2_tag_low;
    logic [NL-1:0][15:0] l2_write_high;
    logic [NL-1:0][15:0] l2_write_low;
    logic [NL-1:0][7:0]  l2_write_addr;
    logic [NL-1:0][3:0]  l2_read_bank;
    logic [NL-1:0][1:0]  l2_ctr;
    logic                l2_merge;
    logic                l2_blocked;
    logic [NL-1:0][3:0]  l2_select;
    logic [NL-1:0]       l2_snap;
    logic [NL-1:0][63:0] l2_snap_value;
    logic [NL-1:0]       l2_epoch;
    logic [1:0][NL-1:0]  l2_port;
    logic [1:0][NL-1:0]  l2_park;
    logic [1:0][NB-1:0]  l2_drain;
    logic [1:0][NB-1:0]  l2_busy;

    logic [NL-1:0]       l3_valid;
    logic [NL-1:0][7:0]  l3_addr;
    logic [NL-1:0][3:0]  l3_ctr;
    logic [NL-1:0][63:0] l3_base;
    logic [NL-1:0]       l3_epoch;
    logic [NL-1:0]       l3_port;
    logic [NL-1:0]       l3_park;
    logic [NB-1:0]       l3_drain;
    logic [NB-1:0]       l3_busy;
    // one-hot value picks (write stage, history, read) x (plain, halved) and steps, per counter
    // (two copies of the picks per counter, one for each byte, to keep their fan-out small)
    logic [NL-1:0][7:0][9:0] l3_pick;
    logic [NL-1:0][3:0][2:0] l3_step;
    // the step of the lane's own counter, for the threshold compare
    logic [NL-1:0][2:0]  l3_count_step;

    logic [NL-1:0]       w_valid;
    logic [NL-1:0][7:0]  w_addr;
    logic [NL-1:0][63:0] w_value;
    logic [NL-1:0][15:0] w_count;
    logic [NL-1:0]       w_epoch;
    logic [NB-1:0]       w_drain;
    logic [NB-1:0][NL-1:0] w_port_bank;
    logic [NB-1:0][NL-1:0] w_park_bank;

    logic [NL-1:0][63:0] history_value;

    // posted write buffers and their planned state
    logic [NB-1:0]       buffer_valid;
    logic [NB-1:0][5:0]  buffer_word;
    logic [NB-1:0][63:0] buffer_value;
    logic [NB-1:0]       buffer_epoch;
    logic [NB-1:0]       plan_valid;
    logic [NB-1:0]       plan_lane;

    // epoch tags, one per word
    logic [255:0] tag;

    // sweep and clear
    logic [NB-1:0]      sweep_active;
    logic [NB-1:0][5:0] sweep_pointer;
    logic [NB-1:0][7:0] sweep_high;
    logic [NB-1:0][7:0] sweep_low;
    logic [NB-1:0]      sweep_write;
    logic [NB-1:0][5:0] sweep_write_word;
    logic               sweep_write_zero;
    logic               clearing;
    logic [1:0]         sweep_wait;
    logic [NB-1:0]      sweep_skip;
    logic [NB-1:0]      sweep_issue;

    // banks
    logic [NB-1:0]       read_enable;
    logic [NB-1:0][5:0]  read_address;
    logic [NB-1:0][63:0] read_data;
    logic [NB-1:0]       write_enable;
    logic [NB-1:0][5:0]  write_address;
    logic [NB-1:0][63:0] write_data;

    for (genvar b = 0; b < NB; b++) begin : gen_bank
        fcor_regfile_64x64 bank (
            .clk           (clk),
            .read_enable   (read_enable[b]),
            .read_address  (read_address[b]),
            .read_data     (read_data[b]),
            .write_enable  (write_enable[b]),
            .write_address (write_address[b]),
            .write_data    (write_data[b])
        );
    end

    // L1 word: the head register or the pin register
    logic [NL-1:0][9:0] index;
    logic [NL-1:0][1:0] bank;
    logic [NL-1:0][1:0] ctr;
    logic [NL-1:0][7:0] addr;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            index[l] = held[l][0] ? head_index[l] : pin_index[l];
            addr[l]  = index[l][9:2];
            bank[l]  = index[l][9:8];
            ctr[l]   = index[l][1:0];
        end
    end

    // L1 compare
    // Both candidate words of a lane are compared in parallel, so the compares start at the
    // registers and the head select only picks the results.
    // The L2 address compare without the valid also tells the planned buffer word, because
    // that word is always the L2 address of the lane that planned it.
    typedef struct packed {
        logic [NL-1:0] l2_equal;
        logic [NL-1:0] l2;
        logic [NL-1:0] l3;
        logic [NL-1:0] w;
        logic [NB-1:0] buffer;
        logic [NB-1:0] sweep;
    } match_t;

    function automatic match_t compare(input logic [7:0] near, input logic [7:0] posted);
        match_t match;
        for (int k = 0; k < NL; k++) begin
            match.l2_equal[k] = (l2_addr[k] == near);
            match.l2[k] = l2_valid[k] && match.l2_equal[k];
            match.l3[k] = l3_valid[k] && (l3_addr[k] == near);
            match.w[k]  = w_valid[k] && (w_addr[k] == near);
        end
        for (int b = 0; b < NB; b++) begin
            match.buffer[b] = buffer_valid[b] && ({2'(b), buffer_word[b]} == posted);
            match.sweep[b]  = sweep_write[b] && ({2'(b), sweep_write_word[b]} == posted);
        end
        return match;
    endfunction

    match_t [NL-1:0]    match;
    logic [NL-1:0]      need_read;
    logic               same_addr;
    logic               same_bank;

    // Each lane's hit and its word against the planned buffer word are also formed for both
    // candidates as single bits, and the lane-against-lane compares for all four pairs, so
    // that the clash only selects among them.
    logic [NL-1:0][1:0] hit_of;
    logic [NL-1:0][1:0] other_plan_of;
    logic [1:0][1:0]    same_addr_of;
    logic [1:0][1:0]    same_bank_of;
    logic [NL-1:0]      other_plan;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            match_t head_match;
            match_t pin_match;
            logic [1:0][9:0] candidate;
            logic [1:0][NL-1:0] planned_equal;
            head_match = compare(head_copy[l][0][9:2], head_copy[l][1][9:2]);
            pin_match  = compare(pin_copy[l][0][9:2], pin_copy[l][1][9:2]);
            match[l]   = held[l][3] ? head_match : pin_match;
            candidate  = {head_copy[l][1], pin_copy[l][1]};
            hit_of[l]  = {|{head_match.l2, head_match.l3, head_match.w, head_match.buffer, head_match.sweep},
                          |{pin_match.l2, pin_match.l3, pin_match.w, pin_match.buffer, pin_match.sweep}};
            planned_equal = {head_match.l2_equal, pin_match.l2_equal};
            for (int s = 0; s < 2; s++) begin
                other_plan_of[l][s] = plan_valid[candidate[s][9:8]]
                                   && !planned_equal[s][plan_lane[candidate[s][9:8]]];
            end
        end
        for (int s0 = 0; s0 < 2; s0++) begin
            for (int s1 = 0; s1 < 2; s1++) begin
                logic [7:0] first;
                logic [7:0] second;
                first  = (s0 == 1) ? head_index[0][9:2] : pin_index[0][9:2];
                second = (s1 == 1) ? head_index[1][9:2] : pin_index[1][9:2];
                same_addr_of[s0][s1] = (first == second);
                same_bank_of[s0][s1] = (first[7:6] == second[7:6]);
            end
        end
    end

    logic [NL-1:0] fast_hit;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            fast_hit[l]   = held[l][1] ? hit_of[l][1] : hit_of[l][0];
            other_plan[l] = held[l][1] ? other_plan_of[l][1] : other_plan_of[l][0];
            need_read[l]  = go[l] && !fast_hit[l];
        end
        same_addr = same_addr_of[held[0][1]][held[1][1]];
        same_bank = same_bank_of[held[0][1]][held[1][1]];
    end

    // lane against lane
    // With both lanes in one bank, the planned word differs from the first lane's word exactly
    // when it differs from the bank's planned word seen from the second lane.
    logic read_clash;
    logic buffer_clash;

    assign read_clash   = same_bank && !same_addr && need_read[0] && need_read[1];
    assign buffer_clash = same_bank && !same_addr && go[0] && go[1] && other_plan[0] && other_plan[1];
    assign clash        = read_clash || buffer_clash;

    // Every row ORs the clashes of all four on its own, so the admission decision fans out
    // from four local gates instead of one net across the shard.
    logic blocked;

    assign blocked = |clashes;

    // L1 forwarding selects
    logic [NL-1:0][3:0]  select;
    logic [NL-1:0]       snap;
    logic [NL-1:0][63:0] snap_value;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            select[l][0] = match[l].l2[0];
            select[l][1] = !match[l].l2[0] && match[l].l2[1];
            select[l][2] = !(|match[l].l2) && match[l].l3[0];
            select[l][3] = !(|match[l].l2) && !match[l].l3[0] && match[l].l3[1];
            snap[l]      = (|match[l].w) || (|match[l].buffer) || (|match[l].sweep);
            // The sweep writes this word at the end of the cycle, so take its value from the
            // bank's read data rather than read the word during the write.
            snap_value[l] = ({64{!(|match[l].sweep) && match[l].w[0]}} & w_value[0])
                          | ({64{!(|match[l].sweep) && !match[l].w[0] && match[l].w[1]}} & w_value[1]);
            for (int b = 0; b < NB; b++) begin
                snap_value[l] = snap_value[l]
                              | ({64{match[l].sweep[b]}} & halve(read_data[b]))
                              | ({64{!(|match[l].sweep) && !(|match[l].w) && match[l].buffer[b]}} & buffer_value[b]);
            end
        end
    end

    // L1 write plan: one port and one posted entry per bank, three cycles ahead
    // The clash of the four rows arrives last, so the plan is made both with and without the
    // second lane and the clash only selects between the two.
    typedef struct packed {
        logic [NL-1:0]      to_port;
        logic [NL-1:0]      to_park;
        logic [NB-1:0]      drain;
        logic [NB-1:0]      busy;
        logic [NB-1:0]      valid_next;
        logic [NB-1:0]      lane_next;
    } plan_t;

    function automatic plan_t plan_writes(input logic [NL-1:0] entering, input logic merging);
        plan_t plan;
        plan.to_port = '0;
        plan.to_park = '0;
        for (int b = 0; b < NB; b++) begin
            logic [NL-1:0] write_new;
            logic [NL-1:0] replaces;
            logic          old;
            logic [NL-1:0] port_lane;
            logic [NL-1:0] park_lane;
            logic          park_one;
            write_new[0] = entering[0] && (bank[0] == 2'(b));
            write_new[1] = entering[1] && (bank[1] == 2'(b)) && !merging;
            for (int l = 0; l < NL; l++) begin
                replaces[l] = write_new[l] && plan_valid[b] && match[l].l2_equal[plan_lane[b]];
            end
            old       = plan_valid[b] && !(|replaces);
            port_lane = '0;
            park_lane = '0;
            park_one  = 1'b0;
            if (old) begin
                park_lane = write_new;
            end else if (write_new == 2'b11) begin
                if (replaces[0]) begin
                    park_one = 1'b0;
                end else if (replaces[1]) begin
                    park_one = 1'b1;
                end else begin
                    park_one = fast_hit[1] || !fast_hit[0];
                end
                park_lane[park_one]  = 1'b1;
                port_lane[!park_one] = 1'b1;
            end else if (sweep_active[b] && !clearing) begin
                park_lane = write_new;
            end else begin
                port_lane = write_new;
            end
            plan.drain[b]      = old;
            plan.busy[b]       = old || (|port_lane);
            plan.valid_next[b] = |park_lane;
            plan.lane_next[b]  = !park_lane[0];
            plan.to_port       = plan.to_port | port_lane;
            plan.to_park       = plan.to_park | park_lane;
        end
        return plan;
    endfunction

    logic [NL-1:0] enter_open;
    logic [NL-1:0] enter_shut;
    logic [NL-1:0] enter;
    plan_t         plan_open;
    plan_t         plan_shut;
    logic [NB-1:0] plan_valid_next;
    logic [NB-1:0] plan_lane_next;

    always_comb begin
        enter_open = go;
        enter_shut = go;
        enter_shut[!priority_lane] = 1'b0;
        plan_open  = plan_writes(enter_open, go[0] && go[1] && same_addr);
        plan_shut  = plan_writes(enter_shut, 1'b0);
        enter      = blocked ? enter_shut : enter_open;
        plan_valid_next = blocked ? plan_shut.valid_next : plan_open.valid_next;
        plan_lane_next  = blocked ? plan_shut.lane_next : plan_open.lane_next;
    end

    // bank read ports: the priority lane, the other lane, a counter read, the sweep
    // The address is an AND-OR of registers (the two candidate words of each lane, the counter
    // address and the sweep pointer); only its selects come from the compare.
    logic [NB-1:0]         lane_read;
    logic [NB-1:0][NL-1:0] lane_pick;
    logic [NB-1:0]         counter_read;
    logic [7:0]            counter_addr;
    logic                  startable;

    always_comb begin
        for (int b = 0; b < NB; b++) begin
            logic [NL-1:0] wants;
            for (int l = 0; l < NL; l++) begin
                wants[l] = need_read[l] && (bank[l] == 2'(b));
            end
            lane_pick[b][0] = wants[0] && (!priority_lane || !wants[1]);
            lane_pick[b][1] = wants[1] && (priority_lane || !wants[0]);
            lane_read[b]    = |wants;
        end
    end

    always_comb begin
        for (int b = 0; b < NB; b++) begin
            logic counter_pick;
            logic sweep_pick;
            counter_pick = !lane_read[b] && counter_read[b];
            sweep_pick   = !lane_read[b] && !counter_read[b];
            read_address[b] = ({6{counter_pick}} & counter_addr[5:0])
                            | ({6{sweep_pick}} & sweep_pointer[b]);
            for (int l = 0; l < NL; l++) begin
                read_address[b] = read_address[b]
                                | ({6{lane_pick[b][l] && held[l][2]}} & head_index[l][7:2])
                                | ({6{lane_pick[b][l] && !held[l][2]}} & pin_index[l][7:2]);
            end
            read_enable[b] = lane_read[b] || counter_read[b] || sweep_issue[b];
        end
    end

    // sweep decisions
    always_comb begin
        for (int b = 0; b < NB; b++) begin
            logic current;
            logic port_free;
            logic [NL-1:0] pending;
            logic          pointed;
            // The epoch does not change while a bank sweeps, so the registered one serves. A
            // lane word that entered last cycle has its tag write still pending in L2.
            pointed = 1'b0;
            for (int h = 0; h < 8; h++) begin
                logic row_tag;
                row_tag = 1'b0;
                for (int j = 0; j < 8; j++) begin
                    row_tag = row_tag || (sweep_low[b][j] && tag[64*b + 8*h + j]);
                end
                pointed = pointed || (sweep_high[b][h] && row_tag);
            end
            current = (pointed == epoch_held);
            for (int l = 0; l < NL; l++) begin
                pending[l] = l2_valid[l] && (l2_write_addr[l] == {2'(b), sweep_pointer[b]});
                if (pending[l]) begin
                    current = (l2_epoch[l] == epoch_held);
                end
            end
            // the counter read takes a port only where no lane reads, so its start is not waited for
            port_free = !lane_read[b] && !(startable && (counter_addr[7:6] == 2'(b))) && !l3_busy[b]
                     && !(buffer_valid[b] && (buffer_word[b] == sweep_pointer[b]));
            sweep_skip[b]  = sweep_active[b] && !clearing && (sweep_wait == 2'd0) && current;
            sweep_issue[b] = sweep_active[b] && !clearing && (sweep_wait == 2'd0) && !current && port_free;
        end
    end

    assign sweep_done = !(|sweep_active);
    assign clear_done = !clearing;

    // L1 to L2
    // The plan for the write stage is registered for both outcomes of the clash and picked at
    // L2, so the clash reaches only the registers that L1 reads again.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_valid   <= '0;
            l2_blocked <= 1'b0;
            l2_drain   <= '0;
            l2_busy    <= '0;
            plan_valid <= '0;
        end else begin
            l2_valid   <= enter;
            l2_blocked <= blocked;
            l2_drain   <= {plan_shut.drain, plan_open.drain};
            l2_busy    <= {plan_shut.busy, plan_open.busy};
            plan_valid <= plan_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        plan_lane <= plan_lane_next;
        l2_merge  <= go[0] && go[1] && same_addr && !blocked;
        l2_port   <= {plan_shut.to_port, plan_open.to_port};
        l2_park   <= {plan_shut.to_park, plan_open.to_park};
        for (int l = 0; l < NL; l++) begin
            l2_addr[l]       <= addr[l];
            l2_tag_high[l]   <= 16'd1 << addr[l][7:4];
            l2_tag_low[l]    <= 16'd1 << addr[l][3:0];
            l2_write_high[l] <= 16'd1 << addr[l][7:4];
            l2_write_low[l]  <= 16'd1 << addr[l][3:0];
            l2_write_addr[l] <= addr[l];
            l2_read_bank[l]  <= 4'd1 << bank[l];
            l2_ctr[l]        <= ctr[l];
            l2_select[l]     <= select[l];
            l2_snap[l]       <= snap[l];
            l2_snap_value[l] <= snap_value[l];
            l2_epoch[l]      <= epoch;
        end
    end

    // L2: epoch tag, bank select and the L3 picks
    // The tags are written at the end of L2 from the L2 registers, so at L2 the array holds
    // exactly what it held one cycle earlier with the writes done at L1. The tag lookup and the
    // tag write use address copies of their own, away from the L1 compares.
    logic [NL-1:0] l2_tag;
    logic [NL-1:0] l2_halve;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            l2_tag[l] = 1'b0;
            for (int h = 0; h < 16; h++) begin
                logic row_tag;
                row_tag = 1'b0;
                for (int j = 0; j < 16; j++) begin
                    row_tag = row_tag || (l2_tag_low[l][j] && tag[16*h + j]);
                end
                l2_tag[l] = l2_tag[l] || (l2_tag_high[l][h] && row_tag);
            end
            l2_halve[l] = (l2_tag[l] != l2_epoch[l]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l3_valid <= '0;
            l3_drain <= '0;
            l3_busy  <= '0;
        end else begin
            l3_valid <= l2_valid;
            l3_drain <= l2_blocked ? l2_drain[1] : l2_drain[0];
            l3_busy  <= l2_blocked ? l2_busy[1] : l2_busy[0];
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < NL; l++) begin
            logic [4:0]  source;
            logic [63:0] read_word;
            source = {!(|l2_select[l]), l2_select[l][3], l2_select[l][2], l2_select[l][1], l2_select[l][0]};
            read_word = '0;
            for (int b = 0; b < NB; b++) begin
                read_word = read_word | ({64{l2_read_bank[l][b]}} & read_data[b]);
            end
            l3_addr[l]  <= l2_addr[l];
            l3_ctr[l]   <= 4'd1 << l2_ctr[l];
            l3_epoch[l] <= l2_epoch[l];
            l3_port[l]  <= l2_blocked ? l2_port[1][l] : l2_port[0][l];
            l3_park[l]  <= l2_blocked ? l2_park[1][l] : l2_park[0][l];
            l3_base[l]  <= l2_snap[l] ? l2_snap_value[l] : read_word;
            for (int k = 0; k < 8; k++) begin
                l3_pick[l][k] <= {source & {5{l2_halve[l]}}, source & {5{!l2_halve[l]}}};
            end
            for (int k = 0; k < 4; k++) begin
                l3_step[l][k] <= 3'd1 << (2'((l2_ctr[l] == 2'(k)) ? 1 : 0)
                                        + 2'((l2_merge && (l2_ctr[1-l] == 2'(k))) ? 1 : 0));
            end
            l3_count_step[l] <= (l2_merge && (l2_ctr[0] == l2_ctr[1])) ? 3'b100 : 3'b010;
        end
    end

    // L3: forward, halve, add
    logic [NL-1:0][63:0] result;
    logic [NL-1:0][15:0] count;
    logic [NL-1:0][3:0][15:0] counter_base;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            logic [4:0][63:0] value;
            value = {l3_base[l], history_value[1], history_value[0], w_value[1], w_value[0]};
            for (int k = 0; k < 4; k++) begin
                logic [15:0] base;
                base = '0;
                for (int s = 0; s < 5; s++) begin
                    logic [15:0] plain;
                    logic [15:0] halved;
                    plain  = {{8{l3_pick[l][2*k+1][s]}}, {8{l3_pick[l][2*k][s]}}};
                    halved = {{8{l3_pick[l][2*k+1][5+s]}}, {8{l3_pick[l][2*k][5+s]}}};
                    base = base | (plain & value[s][k*16 +: 16])
                                | (halved & {1'b0, value[s][k*16+1 +: 15]});
                end
                counter_base[l][k]    = base;
                result[l][k*16 +: 16] = step_saturate(base, l3_step[l][k]);
            end
        end
    end

    // The threshold compare takes the lane's own counter before the add rather than out of
    // the four results.
    always_comb begin
        for (int l = 0; l < NL; l++) begin
            logic [15:0] own;
            own = '0;
            for (int k = 0; k < 4; k++) begin
                own = own | ({16{l3_ctr[l][k]}} & counter_base[l][k]);
            end
            count[l] = step_saturate(own, l3_count_step[l]);
        end
    end

    // L3 to the write stage, with each bank's write-port and buffer selects decoded a cycle early
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_valid     <= '0;
            w_drain     <= '0;
            w_port_bank <= '0;
            w_park_bank <= '0;
        end else begin
            w_valid <= l3_valid;
            w_drain <= l3_drain;
            for (int b = 0; b < NB; b++) begin
                for (int l = 0; l < NL; l++) begin
                    w_port_bank[b][l] <= l3_valid[l] && l3_port[l] && (l3_addr[l][7:6] == 2'(b));
                    w_park_bank[b][l] <= l3_valid[l] && l3_park[l] && (l3_addr[l][7:6] == 2'(b));
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        history_value <= w_value;
        for (int l = 0; l < NL; l++) begin
            w_addr[l]  <= l3_addr[l];
            w_value[l] <= result[l];
            w_count[l] <= count[l];
            w_epoch[l] <= l3_epoch[l];
        end
    end

    always_comb begin
        write_count = '0;
        for (int l = 0; l < LANES; l++) begin
            write_count[l] = w_count[l];
        end
    end

    // L4: write port and posted buffer
    always_comb begin
        for (int b = 0; b < NB; b++) begin
            logic first_port;
            logic second_port;
            logic drain_port;
            logic sweep_port;
            first_port  = w_port_bank[b][0];
            second_port = w_port_bank[b][1] && !w_port_bank[b][0];
            drain_port  = w_drain[b] && !(|w_port_bank[b]);
            sweep_port  = !w_drain[b] && !(|w_port_bank[b]);
            write_enable[b]  = (|w_port_bank[b]) || w_drain[b] || sweep_write[b];
            write_address[b] = ({6{first_port}} & w_addr[0][5:0])
                             | ({6{second_port}} & w_addr[1][5:0])
                             | ({6{drain_port}} & buffer_word[b])
                             | ({6{sweep_port}} & sweep_write_word[b]);
            write_data[b]    = ({64{first_port}} & w_value[0])
                             | ({64{second_port}} & w_value[1])
                             | ({64{drain_port}} & buffer_value[b])
                             | ({64{sweep_port && !sweep_write_zero}} & halve(read_data[b]));
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < NB; b++) begin
            if (!rst_n) begin
                buffer_valid[b] <= 1'b0;
            end else begin
                buffer_valid[b] <= |w_park_bank[b];
            end
            // a posted word lives one cycle unless posted again, so the buffer needs no hold
            if (w_park_bank[b][0]) begin
                buffer_word[b]  <= w_addr[0][5:0];
                buffer_value[b] <= w_value[0];
                buffer_epoch[b] <= w_epoch[0];
            end else begin
                buffer_word[b]  <= w_addr[1][5:0];
                buffer_value[b] <= w_value[1];
                buffer_epoch[b] <= w_epoch[1];
            end
        end
    end

    // epoch tags
    // Lanes write their tag from the L2 registers and the sweep one cycle after its issue, so
    // no tag decoder hangs on the L1 decision.
    // The sweep's epoch is kept in one register per bank, so each drives only the tags of its
    // bank. It loads the registered epoch, which equals the current one whenever a bank sweeps.
    logic [NB-1:0] sweep_tag_epoch;

    always_ff @(posedge clk) begin
        sweep_tag_epoch <= {NB{epoch_held}};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag <= '0;
        end else begin
            for (int i = 0; i < 256; i++) begin
                for (int l = 0; l < NL; l++) begin
                    if (l2_valid[l] && l2_write_high[l][i / 16] && l2_write_low[l][i % 16]) begin
                        tag[i] <= l2_epoch[l];
                    end
                end
            end
            for (int b = 0; b < NB; b++) begin
                if (sweep_write[b] && !sweep_write_zero) begin
                    tag[{2'(b), sweep_write_word[b]}] <= sweep_tag_epoch[b];
                end
            end
        end
    end

    // sweep engine
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing         <= 1'b1;
            sweep_active     <= '1;
            sweep_pointer    <= '0;
            sweep_write      <= '0;
            sweep_write_zero <= 1'b1;
            sweep_wait       <= '0;
        end else begin
            sweep_write_zero <= clearing;
            if (clearing) begin
                // zero every word, one per bank and cycle, with no traffic admitted
                sweep_write <= '1;
                for (int b = 0; b < NB; b++) begin
                    sweep_write_word[b] <= sweep_pointer[b];
                    sweep_pointer[b]    <= sweep_pointer[b] + 1'b1;
                end
                if (sweep_pointer[0] == 6'd63) begin
                    clearing     <= 1'b0;
                    sweep_active <= '0;
                end
            end else if (sweep_start) begin
                sweep_write   <= '0;
                sweep_active  <= '1;
                sweep_pointer <= '0;
                sweep_wait    <= 2'd3;
            end else begin
                if (sweep_wait != 2'd0) begin
                    sweep_wait <= sweep_wait - 1'b1;
                end
                sweep_write <= sweep_issue;
                for (int b = 0; b < NB; b++) begin
                    sweep_write_word[b] <= sweep_pointer[b];
                    if (sweep_issue[b] || sweep_skip[b]) begin
                        sweep_pointer[b] <= sweep_pointer[b] + 1'b1;
                        if (sweep_pointer[b] == 6'd63) begin
                            sweep_active[b] <= 1'b0;
                        end
                    end
                end
            end
        end
    end

    // The pointer is also kept as two one-hot groups of three bits, which select the word's
    // tag for the skip test.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_high <= {NB{8'd1}};
            sweep_low  <= {NB{8'd1}};
        end else begin
            for (int b = 0; b < NB; b++) begin
                logic advance;
                advance = clearing || (!sweep_start && (sweep_issue[b] || sweep_skip[b]));
                if (!clearing && sweep_start) begin
                    sweep_high[b] <= 8'd1;
                    sweep_low[b]  <= 8'd1;
                end else if (advance) begin
                    sweep_low[b] <= {sweep_low[b][6:0], sweep_low[b][7]};
                    if (sweep_low[b][7]) begin
                        sweep_high[b] <= {sweep_high[b][6:0], sweep_high[b][7]};
                    end
                end
            end
        end
    end

    // counter read for management
    // The matches against the write stage and the posted buffer are registered one cycle
    // ahead (against L3 and the write stage), so only registers select the 64-bit sources.
    logic       read_pending;
    logic       read_issued;
    logic       read_epoch;
    logic [3:0] read_ctr;
    logic [5:0] read_wait;
    logic       read_in_flight;
    logic [NL-1:0] read_match_w;
    logic       read_match_buffer;
    logic       read_match_sweep;
    logic       take_write;
    logic       take_buffer;
    logic       start_read;
    logic [15:0] taken_value;
    logic        taken_epoch;
    logic [15:0] counter_high;
    logic [7:0]  counter_near;
    logic [15:0] counter_low;

    // matches for the held address and for a new one, picked by the start
    function automatic logic [NL:0] read_matches(input logic [7:0] address);
        logic [NL:0] found;
        for (int l = 0; l < NL; l++) begin
            found[l] = l3_valid[l] && (l3_addr[l] == address);
        end
        found[NL] = (w_park_bank[address[7:6]][0] && (w_addr[0] == address))
                 || (!w_park_bank[address[7:6]][0] && w_park_bank[address[7:6]][1] && (w_addr[1] == address));
        return found;
    endfunction

    logic [NL:0] held_matches;
    logic [NL:0] start_matches;

    assign held_matches  = read_matches(counter_addr);
    assign start_matches = read_matches(read_index[9:2]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_match_w      <= '0;
            read_match_buffer <= 1'b0;
        end else begin
            read_match_w      <= read_start ? start_matches[NL-1:0] : held_matches[NL-1:0];
            read_match_buffer <= read_start ? start_matches[NL] : held_matches[NL];
        end
    end

    always_comb begin
        read_in_flight = 1'b0;
        for (int l = 0; l < NL; l++) begin
            read_in_flight = read_in_flight
                          || (l2_valid[l] && (l2_addr[l] == counter_near))
                          || (l3_valid[l] && (l3_addr[l] == counter_near));
        end
        read_match_sweep = sweep_write[counter_near[7:6]]
                        && (sweep_write_word[counter_near[7:6]] == counter_near[5:0]);
        take_write  = read_pending && !read_issued && !read_in_flight && (|read_match_w);
        take_buffer = read_pending && !read_issued && !read_in_flight && !(|read_match_w)
                   && read_match_buffer;
        startable   = read_pending && !read_issued && !read_in_flight && !(|read_match_w)
                   && !read_match_buffer && !read_match_sweep;
        start_read  = startable && !lane_read[counter_addr[7:6]];
        counter_read = '0;
        counter_read[counter_addr[7:6]] = start_read;
    end

    // the counter is picked out of each source before the source select
    always_comb begin
        logic [15:0] from_read;
        logic [15:0] from_write0;
        logic [15:0] from_write1;
        logic [15:0] from_buffer;
        from_read   = '0;
        from_write0 = '0;
        from_write1 = '0;
        from_buffer = '0;
        for (int k = 0; k < 4; k++) begin
            from_read   = from_read   | ({16{read_ctr[k]}} & read_data[counter_addr[7:6]][k*16 +: 16]);
            from_write0 = from_write0 | ({16{read_ctr[k]}} & w_value[0][k*16 +: 16]);
            from_write1 = from_write1 | ({16{read_ctr[k]}} & w_value[1][k*16 +: 16]);
            from_buffer = from_buffer | ({16{read_ctr[k]}} & buffer_value[counter_addr[7:6]][k*16 +: 16]);
        end
        if (read_issued) begin
            taken_value = from_read;
            taken_epoch = read_epoch;
        end else if (read_match_w[0]) begin
            taken_value = from_write0;
            taken_epoch = w_epoch[0];
        end else if (read_match_w[1]) begin
            taken_value = from_write1;
            taken_epoch = w_epoch[1];
        end else begin
            taken_value = from_buffer;
            taken_epoch = buffer_epoch[counter_addr[7:6]];
        end
    end

    assign read_urgent = read_pending && read_wait[5];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_issued  <= 1'b0;
            read_done    <= 1'b0;
            read_wait    <= '0;
        end else begin
            read_done <= 1'b0;
            if (read_start) begin
                read_pending <= 1'b1;
                read_wait    <= '0;
            end else if (take_write || take_buffer || read_issued) begin
                read_pending <= 1'b0;
                read_issued  <= 1'b0;
                read_done    <= 1'b1;
            end else if (read_pending) begin
                read_issued <= start_read;
                if (!read_wait[5]) begin
                    read_wait <= read_wait + 1'b1;
                end
            end
        end
    end

    // The word's tag is captured every cycle until the read issues, so the capture does not
    // wait for the port decision; the last capture is the one of the issue cycle.
    always_ff @(posedge clk) begin
        if (read_start) begin
            counter_addr <= read_index[9:2];
            counter_near <= read_index[9:2];
            counter_high <= 16'd1 << read_index[9:6];
            counter_low  <= 16'd1 << read_index[5:2];
            read_ctr     <= 4'd1 << read_index[1:0];
        end
        if (!read_issued) begin
            logic counter_tag;
            counter_tag = 1'b0;
            for (int h = 0; h < 16; h++) begin
                logic row_tag;
                row_tag = 1'b0;
                for (int j = 0; j < 16; j++) begin
                    row_tag = row_tag || (counter_low[j] && tag[16*h + j]);
                end
                counter_tag = counter_tag || (counter_high[h] && row_tag);
            end
            read_epoch <= counter_tag;
        end
        if (take_write || take_buffer || read_issued) begin
            read_value <= (taken_epoch != epoch) ? {1'b0, taken_value[15:1]} : taken_value;
        end
    end

endmodule
