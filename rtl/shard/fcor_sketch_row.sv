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
    input  logic                   sweep_start,
    output logic                   sweep_done,
    output logic                   clear_done,
    input  logic                   priority_lane,
    input  logic [LANES-1:0]       candidate_go,
    input  logic [LANES-1:0][9:0]  candidate_index,
    output logic                   clash,
    input  logic                   blocked,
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

    function automatic logic [15:0] add_saturate(input logic [15:0] count, input logic [1:0] step);
        logic [16:0] sum;
        sum = {1'b0, count} + {15'd0, step};
        add_saturate = sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // lane inputs, padded to two lanes
    logic [NL-1:0]      go;
    logic [NL-1:0][9:0] index;

    always_comb begin
        go    = '0;
        index = '0;
        for (int l = 0; l < LANES; l++) begin
            go[l]    = candidate_go[l];
            index[l] = candidate_index[l];
        end
    end

    // pipeline registers
    logic [NL-1:0]       l2_valid;
    logic [NL-1:0][7:0]  l2_addr;
    logic [NL-1:0][1:0]  l2_ctr;
    logic [NL-1:0][7:0]  l2_add;
    logic [NL-1:0][3:0]  l2_select;
    logic [NL-1:0]       l2_snap;
    logic [NL-1:0][63:0] l2_snap_value;
    logic [NL-1:0]       l2_epoch;
    logic [NL-1:0]       l2_port;
    logic [NL-1:0]       l2_park;
    logic [NB-1:0]       l2_drain;
    logic [NB-1:0]       l2_busy;

    logic [NL-1:0]       l3_valid;
    logic [NL-1:0][7:0]  l3_addr;
    logic [NL-1:0][1:0]  l3_ctr;
    logic [NL-1:0][7:0]  l3_add;
    logic [NL-1:0]       l3_halve;
    logic [NL-1:0][3:0]  l3_select;
    logic [NL-1:0][63:0] l3_base;
    logic [NL-1:0]       l3_epoch;
    logic [NL-1:0]       l3_port;
    logic [NL-1:0]       l3_park;
    logic [NB-1:0]       l3_drain;
    logic [NB-1:0]       l3_busy;

    logic [NL-1:0]       w_valid;
    logic [NL-1:0][7:0]  w_addr;
    logic [NL-1:0][1:0]  w_ctr;
    logic [NL-1:0][63:0] w_value;
    logic [NL-1:0]       w_epoch;
    logic [NL-1:0]       w_port;
    logic [NL-1:0]       w_park;
    logic [NB-1:0]       w_drain;

    logic [NL-1:0][63:0] history_value;

    // posted write buffers and their planned state
    logic [NB-1:0]       buffer_valid;
    logic [NB-1:0][5:0]  buffer_word;
    logic [NB-1:0][63:0] buffer_value;
    logic [NB-1:0]       buffer_epoch;
    logic [NB-1:0]       plan_valid;
    logic [NB-1:0][5:0]  plan_word;

    // epoch tags, one per word
    logic [255:0] tag;

    // sweep and clear
    logic [NB-1:0]      sweep_active;
    logic [NB-1:0][5:0] sweep_pointer;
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

    // L1 compare
    logic [NL-1:0][1:0] bank;
    logic [NL-1:0][5:0] word;
    logic [NL-1:0][1:0] ctr;
    logic [NL-1:0][7:0] addr;
    logic [NL-1:0][NL-1:0] match_l2;
    logic [NL-1:0][NL-1:0] match_l3;
    logic [NL-1:0][NL-1:0] match_w;
    logic [NL-1:0]      match_buffer;
    logic [NL-1:0]      match_sweep;
    logic [NL-1:0]      hit;
    logic [NL-1:0]      need_read;
    logic               same_addr;
    logic               same_bank;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            addr[l] = index[l][9:2];
            bank[l] = index[l][9:8];
            word[l] = index[l][7:2];
            ctr[l]  = index[l][1:0];
            for (int k = 0; k < NL; k++) begin
                match_l2[l][k] = l2_valid[k] && (l2_addr[k] == addr[l]);
                match_l3[l][k] = l3_valid[k] && (l3_addr[k] == addr[l]);
                match_w[l][k]  = w_valid[k] && (w_addr[k] == addr[l]);
            end
            match_buffer[l] = buffer_valid[bank[l]] && (buffer_word[bank[l]] == word[l]);
            match_sweep[l]  = sweep_write[bank[l]] && (sweep_write_word[bank[l]] == word[l]);
            hit[l]          = (|match_l2[l]) || (|match_l3[l]) || (|match_w[l]) || match_buffer[l]
                           || match_sweep[l];
            need_read[l]    = go[l] && !hit[l];
        end
    end

    // lane against lane
    assign same_addr = (addr[0] == addr[1]);
    assign same_bank = (bank[0] == bank[1]);

    logic read_clash;
    logic buffer_clash;

    assign read_clash   = same_bank && !same_addr && need_read[0] && need_read[1];
    assign buffer_clash = same_bank && !same_addr && go[0] && go[1] && plan_valid[bank[0]]
                       && (plan_word[bank[0]] != word[0]) && (plan_word[bank[0]] != word[1]);
    assign clash        = read_clash || buffer_clash;

    // L1 forwarding selects and increments
    logic                merged;
    logic [NL-1:0][7:0]  add;
    logic [NL-1:0][3:0]  select;
    logic [NL-1:0]       snap;
    logic [NL-1:0][63:0] snap_value;

    assign merged = !blocked && go[0] && go[1] && same_addr;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            for (int k = 0; k < 4; k++) begin
                add[l][k*2 +: 2] = 2'((ctr[l] == 2'(k)) ? 1 : 0)
                                 + 2'((merged && (ctr[1-l] == 2'(k))) ? 1 : 0);
            end
            select[l][0] = match_l2[l][0];
            select[l][1] = !match_l2[l][0] && match_l2[l][1];
            select[l][2] = !(|match_l2[l]) && match_l3[l][0];
            select[l][3] = !(|match_l2[l]) && !match_l3[l][0] && match_l3[l][1];
            snap[l]      = (|match_w[l]) || match_buffer[l] || match_sweep[l];
            // The sweep writes this word at the end of the cycle, so take its value from the
            // bank's read data rather than read the word during the write.
            if (match_sweep[l]) begin
                snap_value[l] = halve(read_data[bank[l]]);
            end else if (match_w[l][0]) begin
                snap_value[l] = w_value[0];
            end else if (match_w[l][1]) begin
                snap_value[l] = w_value[1];
            end else begin
                snap_value[l] = buffer_value[bank[l]];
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
        logic [NB-1:0][5:0] word_next;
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
                replaces[l] = write_new[l] && plan_valid[b] && (plan_word[b] == word[l]);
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
                    park_one = hit[1] || !hit[0];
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
            plan.word_next[b]  = park_lane[0] ? word[0] : word[1];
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
    plan_t         plan_next;

    always_comb begin
        enter_open = go;
        enter_shut = go;
        enter_shut[!priority_lane] = 1'b0;
        plan_open  = plan_writes(enter_open, go[0] && go[1] && same_addr);
        plan_shut  = plan_writes(enter_shut, 1'b0);
        enter      = blocked ? enter_shut : enter_open;
        plan_next  = blocked ? plan_shut : plan_open;
    end

    logic [NL-1:0]      to_port;
    logic [NL-1:0]      to_park;
    logic [NB-1:0]      drain;
    logic [NB-1:0]      busy;
    logic [NB-1:0]      plan_valid_next;
    logic [NB-1:0][5:0] plan_word_next;

    assign to_port         = plan_next.to_port;
    assign to_park         = plan_next.to_park;
    assign drain           = plan_next.drain;
    assign busy            = plan_next.busy;
    assign plan_valid_next = plan_next.valid_next;
    assign plan_word_next  = plan_next.word_next;

    // bank read ports: the priority lane, the other lane, a counter read, the sweep
    logic [NB-1:0]      lane_read;
    logic [NB-1:0][5:0] lane_read_word;
    logic [NB-1:0]      counter_read;
    logic [7:0]         counter_addr;

    always_comb begin
        for (int b = 0; b < NB; b++) begin
            logic first_read;
            logic second_read;
            first_read  = need_read[priority_lane] && (bank[priority_lane] == 2'(b));
            second_read = need_read[!priority_lane] && (bank[!priority_lane] == 2'(b));
            lane_read[b]      = first_read || second_read;
            lane_read_word[b] = first_read ? word[priority_lane] : word[!priority_lane];
        end
    end

    always_comb begin
        for (int b = 0; b < NB; b++) begin
            if (lane_read[b]) begin
                read_address[b] = lane_read_word[b];
            end else if (counter_read[b]) begin
                read_address[b] = counter_addr[5:0];
            end else begin
                read_address[b] = sweep_pointer[b];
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
            // a lane word that entered last cycle has its tag write still pending in L2
            current = (tag[{2'(b), sweep_pointer[b]}] == epoch);
            for (int l = 0; l < NL; l++) begin
                pending[l] = l2_valid[l] && (l2_addr[l] == {2'(b), sweep_pointer[b]});
                if (pending[l]) begin
                    current = (l2_epoch[l] == epoch);
                end
            end
            port_free = !lane_read[b] && !counter_read[b] && !l3_busy[b]
                     && !(buffer_valid[b] && (buffer_word[b] == sweep_pointer[b]));
            sweep_skip[b]  = sweep_active[b] && !clearing && (sweep_wait == 2'd0) && current;
            sweep_issue[b] = sweep_active[b] && !clearing && (sweep_wait == 2'd0) && !current && port_free;
        end
    end

    assign sweep_done = !(|sweep_active);
    assign clear_done = !clearing;

    // L1 to L2
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_valid   <= '0;
            l2_drain   <= '0;
            l2_busy    <= '0;
            plan_valid <= '0;
        end else begin
            l2_valid   <= enter;
            l2_drain   <= drain;
            l2_busy    <= busy;
            plan_valid <= plan_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        plan_word <= plan_word_next;
        for (int l = 0; l < NL; l++) begin
            l2_addr[l]       <= addr[l];
            l2_ctr[l]        <= ctr[l];
            l2_add[l]        <= add[l];
            l2_select[l]     <= select[l];
            l2_snap[l]       <= snap[l];
            l2_snap_value[l] <= snap_value[l];
            l2_epoch[l]      <= epoch;
            l2_port[l]       <= to_port[l];
            l2_park[l]       <= to_park[l];
        end
    end

    // L2: epoch tag and bank select
    // The tags are written at the end of L2 from the L2 registers, so at L2 the array holds
    // exactly what it held one cycle earlier with the writes done at L1.
    logic [NL-1:0][255:0] l2_onehot;
    logic [NL-1:0]        l2_tag;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            l2_onehot[l] = 256'd1 << l2_addr[l];
            l2_tag[l]    = |(l2_onehot[l] & tag);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l3_valid <= '0;
            l3_drain <= '0;
            l3_busy  <= '0;
        end else begin
            l3_valid <= l2_valid;
            l3_drain <= l2_drain;
            l3_busy  <= l2_busy;
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < NL; l++) begin
            l3_addr[l]   <= l2_addr[l];
            l3_ctr[l]    <= l2_ctr[l];
            l3_add[l]    <= l2_add[l];
            l3_halve[l]  <= (l2_tag[l] != l2_epoch[l]);
            l3_select[l] <= l2_select[l];
            l3_epoch[l]  <= l2_epoch[l];
            l3_port[l]   <= l2_port[l];
            l3_park[l]   <= l2_park[l];
            l3_base[l]   <= l2_snap[l] ? l2_snap_value[l] : read_data[l2_addr[l][7:6]];
        end
    end

    // L3: forward, halve, add
    logic [NL-1:0][63:0] source;
    logic [NL-1:0][63:0] result;

    always_comb begin
        for (int l = 0; l < NL; l++) begin
            logic [63:0] value;
            value = ({64{l3_select[l][0]}} & w_value[0])
                  | ({64{l3_select[l][1]}} & w_value[1])
                  | ({64{l3_select[l][2]}} & history_value[0])
                  | ({64{l3_select[l][3]}} & history_value[1])
                  | ({64{!(|l3_select[l])}} & l3_base[l]);
            source[l] = l3_halve[l] ? halve(value) : value;
            for (int k = 0; k < 4; k++) begin
                result[l][k*16 +: 16] = add_saturate(source[l][k*16 +: 16], l3_add[l][k*2 +: 2]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= '0;
            w_drain <= '0;
        end else begin
            w_valid <= l3_valid;
            w_drain <= l3_drain;
        end
    end

    always_ff @(posedge clk) begin
        history_value <= w_value;
        for (int l = 0; l < NL; l++) begin
            w_addr[l]  <= l3_addr[l];
            w_ctr[l]   <= l3_ctr[l];
            w_value[l] <= result[l];
            w_epoch[l] <= l3_epoch[l];
            w_port[l]  <= l3_port[l];
            w_park[l]  <= l3_park[l];
        end
    end

    always_comb begin
        write_count = '0;
        for (int l = 0; l < LANES; l++) begin
            write_count[l] = w_value[l][w_ctr[l]*16 +: 16];
        end
    end

    // L4: write port and posted buffer
    always_comb begin
        for (int b = 0; b < NB; b++) begin
            logic [NL-1:0] port_lane;
            for (int l = 0; l < NL; l++) begin
                port_lane[l] = w_valid[l] && w_port[l] && (w_addr[l][7:6] == 2'(b));
            end
            write_enable[b] = (|port_lane) || w_drain[b] || sweep_write[b];
            if (port_lane[0]) begin
                write_address[b] = w_addr[0][5:0];
                write_data[b]    = w_value[0];
            end else if (port_lane[1]) begin
                write_address[b] = w_addr[1][5:0];
                write_data[b]    = w_value[1];
            end else if (w_drain[b]) begin
                write_address[b] = buffer_word[b];
                write_data[b]    = buffer_value[b];
            end else begin
                write_address[b] = sweep_write_word[b];
                write_data[b]    = sweep_write_zero ? 64'd0 : halve(read_data[b]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < NB; b++) begin
            logic [NL-1:0] park_lane;
            for (int l = 0; l < NL; l++) begin
                park_lane[l] = w_valid[l] && w_park[l] && (w_addr[l][7:6] == 2'(b));
            end
            if (!rst_n) begin
                buffer_valid[b] <= 1'b0;
            end else begin
                buffer_valid[b] <= |park_lane;
            end
            // a posted word lives one cycle unless posted again, so the buffer needs no hold
            if (park_lane[0]) begin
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
    logic sweep_tag_epoch;

    always_ff @(posedge clk) begin
        sweep_tag_epoch <= epoch;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag <= '0;
        end else begin
            for (int i = 0; i < 256; i++) begin
                for (int l = 0; l < NL; l++) begin
                    if (l2_valid[l] && l2_onehot[l][i]) begin
                        tag[i] <= l2_epoch[l];
                    end
                end
            end
            for (int b = 0; b < NB; b++) begin
                if (sweep_write[b] && !sweep_write_zero) begin
                    tag[{2'(b), sweep_write_word[b]}] <= sweep_tag_epoch;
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

    // counter read for management
    logic       read_pending;
    logic       read_issued;
    logic       read_epoch;
    logic [1:0] read_ctr;
    logic [5:0] read_wait;
    logic       read_in_flight;
    logic [NL-1:0] read_match_w;
    logic       read_match_buffer;
    logic       read_match_sweep;
    logic       take_write;
    logic       take_buffer;
    logic       start_read;
    logic [63:0] taken_value;
    logic        taken_epoch;

    always_comb begin
        read_in_flight = 1'b0;
        for (int l = 0; l < NL; l++) begin
            read_in_flight = read_in_flight
                          || (l2_valid[l] && (l2_addr[l] == counter_addr))
                          || (l3_valid[l] && (l3_addr[l] == counter_addr));
            read_match_w[l] = w_valid[l] && (w_addr[l] == counter_addr);
        end
        read_match_buffer = buffer_valid[counter_addr[7:6]]
                         && (buffer_word[counter_addr[7:6]] == counter_addr[5:0]);
        read_match_sweep  = sweep_write[counter_addr[7:6]]
                         && (sweep_write_word[counter_addr[7:6]] == counter_addr[5:0]);
        take_write  = read_pending && !read_issued && !read_in_flight && (|read_match_w);
        take_buffer = read_pending && !read_issued && !read_in_flight && !(|read_match_w)
                   && read_match_buffer;
        start_read  = read_pending && !read_issued && !read_in_flight && !(|read_match_w)
                   && !read_match_buffer && !read_match_sweep && !lane_read[counter_addr[7:6]];
        counter_read = '0;
        counter_read[counter_addr[7:6]] = start_read;
        if (read_issued) begin
            taken_value = read_data[counter_addr[7:6]];
            taken_epoch = read_epoch;
        end else if (read_match_w[0]) begin
            taken_value = w_value[0];
            taken_epoch = w_epoch[0];
        end else if (read_match_w[1]) begin
            taken_value = w_value[1];
            taken_epoch = w_epoch[1];
        end else begin
            taken_value = buffer_value[counter_addr[7:6]];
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

    always_ff @(posedge clk) begin
        if (read_start) begin
            counter_addr <= read_index[9:2];
            read_ctr     <= read_index[1:0];
        end
        if (start_read) begin
            read_epoch <= tag[counter_addr];
        end
        if (take_write || take_buffer || read_issued) begin
            logic [63:0] value;
            value      = (taken_epoch != epoch) ? halve(taken_value) : taken_value;
            read_value <= value[read_ctr*16 +: 16];
        end
    end

endmodule
