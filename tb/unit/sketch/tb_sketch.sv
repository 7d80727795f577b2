// Unit testbench of fcor_sketch against a behavioural model of the counters
module tb_sketch;
    import fcor_pkg::*;

    localparam int LANES = 2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = !clk;

    // ports
    logic                         bus_valid [2];
    logic [127:0]                 bus_key [2];
    logic [39:0]                  bus_row [2];
    logic                         bus_tick [2];
    logic                         bus_has_key [2];
    logic                         bus_cfg [2];
    logic                         src_credit;
    logic                         dst_credit;
    logic                         init_done;
    logic [LANES-1:0]             lk_valid;
    logic [LANES-1:0][127:0]      lk_key;
    logic [LANES-1:0][5:0]        lk_set;
    logic [LANES-1:0][7:0]        lk_flags;
    logic [LANES-1:0]             lk_payload;
    logic [LANES-1:0][31:0]       lk_time;
    logic [LANES-1:0][15:0]       lk_syn_min;
    logic [LANES-1:0][7:0]        lk_empty_min;
    logic [LANES-1:0][7:0]        lk_window;
    logic [LANES-1:0]             lq_hold;
    logic                         ctr_rd_valid;
    logic [1:0]                   ctr_rd_row;
    logic [9:0]                   ctr_rd_index;
    logic                         ctr_rd_done;
    logic [15:0]                  ctr_rd_data;
    logic [LANES-1:0]             ev_update;
    logic [LANES-1:0]             ev_conflict;
    logic                         ev_sweep_stall;
    logic                         ev_epoch;

    fcor_sketch #(
        .LANES (LANES)
    ) dut (
        .core_clk       (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .src_valid      (bus_valid[0]),
        .src_key        (bus_key[0]),
        .src_row        (bus_row[0]),
        .src_set        (bus_key[0][5:0]),
        .src_flags      (bus_key[0][13:6]),
        .src_payload    (bus_key[0][14]),
        .src_time       (bus_key[0][63:32]),
        .src_tick       (bus_tick[0]),
        .src_has_key    (bus_has_key[0]),
        .src_cfg        (bus_cfg[0]),
        .dst_valid      (bus_valid[1]),
        .dst_key        (bus_key[1]),
        .dst_row        (bus_row[1]),
        .dst_set        (bus_key[1][5:0]),
        .dst_flags      (bus_key[1][13:6]),
        .dst_payload    (bus_key[1][14]),
        .dst_time       (bus_key[1][63:32]),
        .dst_tick       (bus_tick[1]),
        .dst_has_key    (bus_has_key[1]),
        .dst_cfg        (bus_cfg[1]),
        .src_credit     (src_credit),
        .dst_credit     (dst_credit),
        .init_done      (init_done),
        .lk_valid       (lk_valid),
        .lk_key         (lk_key),
        .lk_set         (lk_set),
        .lk_flags       (lk_flags),
        .lk_payload     (lk_payload),
        .lk_time        (lk_time),
        .lk_syn_min     (lk_syn_min),
        .lk_empty_min   (lk_empty_min),
        .lk_window      (lk_window),
        .lq_hold        (lq_hold),
        .ctr_rd_valid   (ctr_rd_valid),
        .ctr_rd_row     (ctr_rd_row),
        .ctr_rd_index   (ctr_rd_index),
        .ctr_rd_done    (ctr_rd_done),
        .ctr_rd_data    (ctr_rd_data),
        .ev_update      (ev_update),
        .ev_conflict    (ev_conflict),
        .ev_sweep_stall (ev_sweep_stall),
        .ev_epoch       (ev_epoch)
    );

    // stimulus: one item per bus cycle, sent when the lanes it uses have credit
    typedef struct {
        bit         valid;
        bit [127:0] key;
        bit [39:0]  row;
        bit         tick;
        bit         has_key;
        bit         cfg;
    } lane_item_t;

    typedef struct {
        lane_item_t lane [2];
        bit         idle;
        bit         hold_change;
        bit [1:0]   hold_value;
        int         chase;
    } bus_item_t;

    bus_item_t queue [$];

    // model
    int unsigned model [4][1024];
    int unsigned threshold_model [2];
    int          expected_lookups [2];
    int          seen_lookups [2];
    int          credits [2];
    int          sent [2];
    int          returned [2];
    int          conflicts [2];
    int          sweep_stalls;
    int          epochs;
    int          lane1_stalls;
    int          lane1_takes;
    int          lane1_first;
    int          lane1_barrier;
    int          lane1_last;
    int          cycle;
    int          errors;
    string       test_name;
    bit          lookups_exact;
    bit          random_hold;
    int          hold_percent;

    function automatic bit [39:0] make_row(input int bank [4], input int word [4], input int counter [4]);
        bit [39:0] row;
        for (int r = 0; r < 4; r++) begin
            row[r*10 +: 10] = {bank[r][1:0], word[r][5:0], counter[r][1:0]};
        end
        return row;
    endfunction

    function automatic bit [39:0] random_row();
        bit [39:0] row;
        for (int r = 0; r < 4; r++) begin
            row[r*10 +: 10] = 10'($urandom);
        end
        return row;
    endfunction

    // a row vector in the same banks as base, with other words
    function automatic bit [39:0] same_bank_row(input bit [39:0] base);
        bit [39:0] row;
        for (int r = 0; r < 4; r++) begin
            bit [5:0] word;
            word = 6'($urandom);
            if (word == base[r*10+2 +: 6]) begin
                word = word + 6'd1;
            end
            row[r*10 +: 10] = {base[r*10+8 +: 2], word, 2'($urandom)};
        end
        return row;
    endfunction

    function automatic lane_item_t key_item(input bit [39:0] row);
        lane_item_t item;
        item.valid   = 1'b1;
        item.key     = {$urandom, $urandom, $urandom, $urandom};
        item.row     = row;
        item.tick    = 1'b0;
        item.has_key = 1'b1;
        item.cfg     = 1'b0;
        return item;
    endfunction

    function automatic lane_item_t no_item();
        lane_item_t item;
        item.valid   = 1'b0;
        item.key     = '0;
        item.row     = '0;
        item.tick    = 1'b0;
        item.has_key = 1'b0;
        item.cfg     = 1'b0;
        return item;
    endfunction

    task automatic push(input lane_item_t src, input lane_item_t dst);
        bus_item_t item;
        item.lane[0] = src;
        item.lane[1] = dst;
        item.idle    = 1'b0;
        item.hold_change = 1'b0;
        item.hold_value  = '0;
        item.chase       = 0;
        queue.push_back(item);
    endtask

    // a lane 0 key built when it is sent: in row r it takes bank r at the sweep pointer plus
    // the offset, so that it reaches L2 as the pointer reaches its word
    task automatic push_chase(input int offset);
        bus_item_t item;
        item.lane[0]     = key_item('0);
        item.lane[1]     = no_item();
        item.idle        = 1'b0;
        item.hold_change = 1'b0;
        item.hold_value  = '0;
        item.chase       = offset;
        queue.push_back(item);
    endtask

    task automatic push_hold(input bit [1:0] value);
        bus_item_t item;
        item.lane[0]     = no_item();
        item.lane[1]     = no_item();
        item.idle        = 1'b1;
        item.hold_change = 1'b1;
        item.hold_value  = value;
        item.chase       = 0;
        queue.push_back(item);
    endtask

    task automatic push_idle(input int cycles);
        bus_item_t item;
        item.lane[0] = no_item();
        item.lane[1] = no_item();
        item.idle    = 1'b1;
        item.hold_change = 1'b0;
        item.hold_value  = '0;
        item.chase       = 0;
        for (int i = 0; i < cycles; i++) begin
            queue.push_back(item);
        end
    endtask

    // the tick rides on both lanes, as a tick-only entry where a lane has no key
    task automatic push_tick(input lane_item_t src, input lane_item_t dst);
        lane_item_t item [2];
        item[0] = src;
        item[1] = dst;
        for (int l = 0; l < 2; l++) begin
            if (!item[l].valid) begin
                item[l].valid   = 1'b1;
                item[l].has_key = 1'b0;
            end
            item[l].tick = 1'b1;
        end
        push(item[0], item[1]);
    endtask

    task automatic push_config(input int threshold);
        lane_item_t item;
        item         = no_item();
        item.valid   = 1'b1;
        item.cfg     = 1'b1;
        item.key[15:0]  = 16'(threshold);
        item.key[31:16] = 16'd20;
        item.key[39:32] = 8'd40;
        item.key[47:40] = 8'd80;
        push(item, item);
    endtask

    function automatic void model_apply(input bus_item_t item);
        if (item.lane[0].tick || item.lane[1].tick) begin
            for (int r = 0; r < 4; r++) begin
                for (int i = 0; i < 1024; i++) begin
                    model[r][i] = model[r][i] / 2;
                end
            end
        end
        for (int l = 0; l < 2; l++) begin
            if (item.lane[l].valid && item.lane[l].cfg) begin
                threshold_model[l] = item.lane[l].key[15:0];
            end
        end
        for (int l = 0; l < 2; l++) begin
            if (item.lane[l].valid && item.lane[l].has_key && !item.lane[l].cfg) begin
                for (int r = 0; r < 4; r++) begin
                    int i;
                    i = int'(item.lane[l].row[r*10 +: 10]);
                    if (model[r][i] < 65535) begin
                        model[r][i] = model[r][i] + 1;
                    end
                end
            end
        end
        for (int l = 0; l < 2; l++) begin
            if (item.lane[l].valid && item.lane[l].has_key && !item.lane[l].cfg) begin
                int unsigned estimate;
                estimate = 65535;
                for (int r = 0; r < 4; r++) begin
                    int unsigned value;
                    value = model[r][int'(item.lane[l].row[r*10 +: 10])];
                    if (value < estimate) begin
                        estimate = value;
                    end
                end
                if (estimate >= threshold_model[l]) begin
                    expected_lookups[l]++;
                end
            end
        end
    endfunction

    // driver
    task automatic drive_idle();
        for (int l = 0; l < 2; l++) begin
            bus_valid[l]   = 1'b0;
            bus_key[l]     = '0;
            bus_row[l]     = '0;
            bus_tick[l]    = 1'b0;
            bus_has_key[l] = 1'b0;
            bus_cfg[l]     = 1'b0;
        end
    endtask

    always @(negedge clk) begin
        drive_idle();
        if (rst_n && init_done && queue.size() > 0) begin
            bus_item_t item;
            bit        all_lanes;
            bit        can_send;
            item      = queue[0];
            all_lanes = item.lane[0].tick || item.lane[1].tick || item.lane[0].cfg || item.lane[1].cfg;
            can_send  = 1'b1;
            for (int l = 0; l < 2; l++) begin
                if ((item.lane[l].valid || all_lanes) && credits[l] == 0) begin
                    can_send = 1'b0;
                end
            end
            if (item.idle) begin
                void'(queue.pop_front());
                if (item.hold_change) begin
                    lq_hold = item.hold_value;
                end
            end else if (can_send) begin
                void'(queue.pop_front());
                if (item.chase != 0) begin
                    int pointer [4];
                    pointer[0] = int'(dut.gen_row[0].row.sweep_pointer[0]);
                    pointer[1] = int'(dut.gen_row[1].row.sweep_pointer[1]);
                    pointer[2] = int'(dut.gen_row[2].row.sweep_pointer[2]);
                    pointer[3] = int'(dut.gen_row[3].row.sweep_pointer[3]);
                    for (int r = 0; r < 4; r++) begin
                        item.lane[0].row[r*10 +: 10] = {2'(r), 6'(pointer[r] + item.chase), 2'($urandom)};
                    end
                end
                model_apply(item);
                for (int l = 0; l < 2; l++) begin
                    if (item.lane[l].valid) begin
                        credits[l]--;
                        sent[l]++;
                        bus_valid[l]   = 1'b1;
                        bus_key[l]     = item.lane[l].key;
                        bus_row[l]     = item.lane[l].row;
                        bus_tick[l]    = item.lane[l].tick;
                        bus_has_key[l] = item.lane[l].has_key;
                        bus_cfg[l]     = item.lane[l].cfg;
                    end
                end
            end
        end
        if (random_hold) begin
            for (int l = 0; l < 2; l++) begin
                if (($urandom % 100) < hold_percent) begin
                    lq_hold[l] = !lq_hold[l];
                end
            end
        end
    end

    // monitors
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            if (src_credit) begin
                credits[0] <= credits[0] + 1;
                returned[0] <= returned[0] + 1;
            end
            if (dst_credit) begin
                credits[1] <= credits[1] + 1;
                returned[1] <= returned[1] + 1;
            end
            for (int l = 0; l < 2; l++) begin
                if (ev_conflict[l]) begin
                    conflicts[l] <= conflicts[l] + 1;
                end
                if (lk_valid[l]) begin
                    seen_lookups[l] <= seen_lookups[l] + 1;
                end
            end
            if (ev_sweep_stall) begin
                sweep_stalls <= sweep_stalls + 1;
            end
            if (ev_epoch) begin
                epochs <= epochs + 1;
            end
            if (dut.head_valid[1]) begin
                if (dut.take[1]) begin
                    lane1_takes <= lane1_takes + 1;
                    if (lane1_takes == 0) begin
                        lane1_first <= cycle;
                    end
                    lane1_last <= cycle;
                end else if (dut.at_tick[1] && !dut.epoch_change) begin
                    lane1_barrier <= lane1_barrier + 1;
                end else begin
                    lane1_stalls <= lane1_stalls + 1;
                end
            end
        end
    end

    // write-port and posted-buffer invariants in every row
    for (genvar r = 0; r < 4; r++) begin : gen_check
        always @(posedge clk) begin
            if (rst_n) begin
                for (int b = 0; b < 4; b++) begin
                    int writers;
                    int parks;
                    writers = int'(dut.gen_row[r].row.w_drain[b]) + int'(dut.gen_row[r].row.sweep_write[b]);
                    parks   = 0;
                    for (int l = 0; l < 2; l++) begin
                        writers += int'(dut.gen_row[r].row.w_port_bank[b][l]);
                        parks   += int'(dut.gen_row[r].row.w_park_bank[b][l]);
                    end
                    if (writers > 1 || parks > 1) begin
                        $display("ERROR cycle %0d row %0d bank %0d: %0d writes, %0d posts", cycle, r, b, writers, parks);
                        errors++;
                    end
                    if (dut.gen_row[r].row.w_drain[b] && !dut.gen_row[r].row.buffer_valid[b]) begin
                        $display("ERROR cycle %0d row %0d bank %0d: drain of an empty buffer", cycle, r, b);
                        errors++;
                    end
                end
            end
        end
    end

    // The sweep must never read a word for halving that an update of the current epoch has
    // already passed L1 with, including an update still in L2 whose tag write is pending.
    for (genvar r = 0; r < 4; r++) begin : gen_sweep_check
        bit current_tag [256];

        always @(posedge clk) begin
            if (!rst_n) begin
                for (int i = 0; i < 256; i++) begin
                    current_tag[i] = 1'b0;
                end
            end else begin
                for (int l = 0; l < 2; l++) begin
                    if (dut.gen_row[r].row.l2_valid[l]) begin
                        current_tag[dut.gen_row[r].row.l2_addr[l]] = dut.gen_row[r].row.l2_epoch[l];
                    end
                end
                for (int b = 0; b < 4; b++) begin
                    if (dut.gen_row[r].row.sweep_write[b] && !dut.gen_row[r].row.sweep_write_zero) begin
                        current_tag[{2'(b), dut.gen_row[r].row.sweep_write_word[b]}] = dut.gen_row[r].row.sweep_tag_epoch;
                    end
                end
                for (int b = 0; b < 4; b++) begin
                    if (dut.gen_row[r].row.sweep_issue[b]
                        && current_tag[{2'(b), dut.gen_row[r].row.sweep_pointer[b]}] == dut.epoch_now) begin
                        $display("ERROR cycle %0d row %0d bank %0d: the sweep reads word %0d, already current",
                                 cycle, r, b, dut.gen_row[r].row.sweep_pointer[b]);
                        errors++;
                    end
                end
            end
        end
    end

    task automatic read_counter(input int r, input int i, output int unsigned value);
        int waited;
        @(negedge clk);
        ctr_rd_valid = 1'b1;
        ctr_rd_row   = 2'(r);
        ctr_rd_index = 10'(i);
        @(negedge clk);
        ctr_rd_valid = 1'b0;
        waited = 0;
        while (!ctr_rd_done) begin
            @(negedge clk);
            waited++;
            if (waited > 64) begin
                $display("ERROR counter read row %0d index %0d timed out", r, i);
                errors++;
                break;
            end
        end
        value = ctr_rd_data;
    endtask

    task automatic check_counters();
        int mismatches;
        mismatches = 0;
        for (int r = 0; r < 4; r++) begin
            for (int i = 0; i < 1024; i++) begin
                int unsigned value;
                read_counter(r, i, value);
                if (value != model[r][i]) begin
                    if (mismatches < 10) begin
                        $display("ERROR row %0d counter %0d: read %0d, model %0d", r, i, value, model[r][i]);
                    end
                    mismatches++;
                end
            end
        end
        errors += mismatches;
        $display("counters checked: 4096, mismatches %0d", mismatches);
    endtask

    // scenarios
    task automatic build_dr1();
        bit [39:0] flood;
        bit [39:0] other;
        flood = random_row();
        other = same_bank_row(flood);
        push_config(1000);
        lookups_exact = 1'b1;
        // lane 1 alone, gaps of 0 to 3 cycles
        for (int n = 0; n < 3000; n++) begin
            push(no_item(), key_item(flood));
            push_idle(n % 4);
        end
        // both lanes, each with its own gap pattern in the same banks
        for (int n = 0; n < 3000; n++) begin
            push(((n % 3) != 1) ? key_item(other) : no_item(), key_item(flood));
            push_idle((n / 2) % 4);
        end
    endtask

    task automatic build_dr2();
        bit [39:0] flood;
        bit [39:0] same;
        flood = random_row();
        same  = random_row();
        // source equal to destination, back to back and with gaps
        for (int n = 0; n < 1500; n++) begin
            push(key_item(same), key_item(same));
            push_idle(($urandom % 5 == 0) ? ($urandom % 4) : 0);
        end
        // a flood with source keys in its banks, the flood key among them
        for (int n = 0; n < 6000; n++) begin
            lane_item_t source;
            case ($urandom % 4)
                0: source = key_item(flood);
                1: source = no_item();
                default: source = key_item(same_bank_row(flood));
            endcase
            push(source, key_item(flood));
            if ($urandom % 3 == 0) begin
                push_idle(1 + ($urandom % 3));
            end
        end
    endtask

    task automatic build_case2();
        bit [39:0] a;
        bit [39:0] b;
        a = random_row();
        b = same_bank_row(a);
        for (int n = 0; n < 2000; n++) begin
            lane_item_t source;
            source = ((n % 7) == 2 || (n % 7) == 3) ? key_item(same_bank_row(a)) : no_item();
            push(source, key_item((n % 2 == 0) ? a : b));
            if ((n % 50) == 49) begin
                push_idle(n % 5);
            end
        end
    endtask

    task automatic build_case5();
        for (int n = 0; n < 3000; n++) begin
            bit [39:0] p;
            bit [39:0] q;
            if ((n % 100) < 60) begin
                p = (n % 200 < 100) ? 40'h12345_6789A : 40'hA5A5A_5A5A5;
            end else begin
                p = random_row();
            end
            q = p;
            // same word in every row, the same or another counter
            for (int r = 0; r < 4; r++) begin
                if ($urandom % 2 == 0) begin
                    q[r*10 +: 2] = 2'($urandom);
                end
            end
            push(key_item(p), key_item(q));
            if ($urandom % 8 == 0) begin
                push_idle($urandom % 4);
            end
        end
    endtask

    task automatic build_dr3();
        bit [39:0] k;
        k = random_row();
        for (int n = 0; n < 40; n++) begin
            push(key_item(random_row()), key_item(k));
        end
        push_idle(20);
        for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
            // lane 1 backlog: the key as destination, held by lookup backpressure
            push_hold(2'b10);
            for (int n = 0; n < 6; n++) begin
                push(key_item(random_row()), key_item(k));
            end
            push_tick(no_item(), no_item());
            for (int n = 0; n < 6; n++) begin
                push(key_item(k), no_item());
            end
            push_idle(20 + repeat_index * 5);
            push_hold(2'b00);
            push_idle(300);
        end
    endtask

    task automatic build_tick_idle();
        bit [39:0] k;
        for (int n = 0; n < 500; n++) begin
            k = random_row();
            push(key_item(k), key_item(k));
            push(key_item(random_row()), no_item());
        end
        push_idle(100);
        push_tick(no_item(), no_item());
        push_idle(400);
        push_tick(no_item(), no_item());
        push_tick(no_item(), no_item());
        push_tick(no_item(), no_item());
        push_idle(50);
        for (int n = 0; n < 200; n++) begin
            push(key_item(random_row()), key_item(random_row()));
        end
        push_tick(no_item(), no_item());
        push_idle(300);
    endtask

    // keys that chase the sweep pointer right after a tick, so that a lane reaches a word in the
    // cycle after the sweep has read it
    task automatic build_sweep_race();
        for (int offset = 0; offset < 24; offset++) begin
            push_tick(no_item(), no_item());
            push_idle(offset % 8);
            for (int k = 0; k < 140; k++) begin
                int bank [4];
                int word [4];
                int counter [4];
                for (int r = 0; r < 4; r++) begin
                    bank[r]    = (k + r) % 2;
                    word[r]    = (k / 2 + (offset / 8) - 1 + int'($urandom % 3)) % 64;
                    counter[r] = int'($urandom % 4);
                end
                push(key_item(make_row(bank, word, counter)), no_item());
            end
            push_idle(300);
        end
    endtask

    // keys that reach L2 in the cycle in which the sweep pointer of their bank reaches their
    // word, after the key's own read has held the sweep for a cycle
    task automatic build_sweep_pending();
        for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
            push_tick(no_item(), no_item());
            push_idle(3 + repeat_index % 3);
            for (int n = 0; n < 24; n++) begin
                push_chase(1 + ((n + repeat_index) % 4 == 3 ? 1 : 0));
                push_idle(1 + (n % 3));
            end
            push_idle(300);
        end
    endtask

    task automatic build_random();
        bit [39:0] pool [32];
        int        next_tick;
        for (int i = 0; i < 32; i++) begin
            pool[i] = ($urandom % 2 == 0) ? random_row() : same_bank_row(pool[0]);
        end
        pool[0] = random_row();
        random_hold  = 1'b1;
        hold_percent = 3;
        next_tick = 200 + ($urandom % 300);
        for (int n = 0; n < 20000; n++) begin
            lane_item_t item [2];
            for (int l = 0; l < 2; l++) begin
                case ($urandom % 6)
                    0: item[l] = no_item();
                    1, 2: item[l] = key_item(pool[$urandom % 32]);
                    3: item[l] = key_item(pool[$urandom % 4]);
                    default: item[l] = key_item(random_row());
                endcase
            end
            if (n == next_tick) begin
                push_tick(item[0], item[1]);
                next_tick = n + 150 + ($urandom % 400);
            end else if ($urandom % 1000 == 0) begin
                push_config(10 + ($urandom % 100));
            end else begin
                push(item[0], item[1]);
            end
            if ($urandom % 10 == 0) begin
                push_idle($urandom % 5);
            end
        end
    endtask

    task automatic build_flood(input bit gaps);
        bit [39:0] flood;
        int        next_tick;
        flood = random_row();
        next_tick = 256;
        for (int n = 0; n < 20000; n++) begin
            lane_item_t source;
            source = ($urandom % 6 == 0) ? key_item(random_row()) : no_item();
            if (n == next_tick) begin
                push_tick(source, key_item(flood));
                next_tick = n + 256 + ($urandom % 64);
            end else begin
                push(source, key_item(flood));
            end
            if (gaps && ($urandom % 8 == 0)) begin
                push_idle(1 + ($urandom % 3));
            end
        end
    endtask

    initial begin
        int seed;
        int timeout;
        errors        = 0;
        cycle         = 0;
        lookups_exact = 1'b0;
        random_hold   = 1'b0;
        hold_percent  = 0;
        for (int l = 0; l < 2; l++) begin
            credits[l]          = LANE_DEPTH;
            sent[l]             = 0;
            returned[l]         = 0;
            conflicts[l]        = 0;
            expected_lookups[l] = 0;
            seen_lookups[l]     = 0;
            threshold_model[l]  = THRESHOLD_RESET;
        end
        sweep_stalls = 0;
        epochs       = 0;
        lane1_stalls = 0;
        lane1_takes  = 0;
        lane1_first  = 0;
        lane1_barrier = 0;
        lane1_last   = 0;
        for (int r = 0; r < 4; r++) begin
            for (int i = 0; i < 1024; i++) begin
                model[r][i] = 0;
            end
        end
        lq_hold      = '0;
        ctr_rd_valid = 1'b0;
        ctr_rd_row   = '0;
        ctr_rd_index = '0;
        drive_idle();
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "random";
        end
        case (test_name)
            "dr1":       build_dr1();
            "dr2":       build_dr2();
            "case2":     build_case2();
            "case5":     build_case5();
            "dr3":       build_dr3();
            "tick_idle": build_tick_idle();
            "random":    build_random();
            "sweep_race": build_sweep_race();
            "sweep_pending": build_sweep_pending();
            "flood":     build_flood(1'b0);
            "flood_gaps": build_flood(1'b1);
            default: begin
                $display("ERROR unknown test %s", test_name);
                $fatal(1);
            end
        endcase

        // released between edges, so that flops behind clock gates see the same edge
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        timeout = 0;
        while (!init_done) begin
            @(posedge clk);
            timeout++;
            if (timeout > 200) begin
                $display("ERROR init_done did not rise");
                $fatal(1);
            end
        end
        $display("init_done after %0d cycles", timeout);

        // traffic, with lane 1 held by lookup backpressure where the scenario asks
        timeout = 0;
        while (queue.size() > 0) begin
            @(posedge clk);
            timeout++;
            if (timeout > 400000) begin
                $display("ERROR traffic did not drain, %0d items left", queue.size());
                break;
            end
        end
        random_hold = 1'b0;
        lq_hold     = '0;
        repeat (100) @(posedge clk);

        check_counters();
        if (sent[0] != returned[0] || sent[1] != returned[1]) begin
            $display("ERROR credits: sent %0d/%0d, returned %0d/%0d", sent[0], sent[1], returned[0], returned[1]);
            errors++;
        end
        if (lookups_exact && (expected_lookups[1] != seen_lookups[1])) begin
            $display("ERROR lane 1 lookups: %0d, model %0d", seen_lookups[1], expected_lookups[1]);
            errors++;
        end
        $display("FIGURE test=%s cycles=%0d sent0=%0d sent1=%0d conflicts0=%0d conflicts1=%0d sweep_stalls=%0d epochs=%0d lane1_takes=%0d lane1_stalls=%0d lookups=%0d/%0d expected=%0d/%0d",
                 test_name, cycle, sent[0], sent[1], conflicts[0], conflicts[1], sweep_stalls, epochs,
                 lane1_takes, lane1_stalls, seen_lookups[0], seen_lookups[1],
                 expected_lookups[0], expected_lookups[1]);
        if (lane1_takes > 0) begin
            $display("FIGURE test=%s lane1_per_kcycle=%0d over %0d cycles, lane1_barrier_waits=%0d", test_name,
                     (lane1_takes * 1000) / (lane1_last - lane1_first + 1), lane1_last - lane1_first + 1,
                     lane1_barrier);
        end
        if ((test_name == "flood" || test_name == "flood_gaps") && lane1_stalls != 0) begin
            $display("ERROR lane 1 stalled %0d cycles in the flood", lane1_stalls);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS %s", test_name);
        end else begin
            $display("FAIL %s errors=%0d", test_name, errors);
        end
        $finish;
    end

endmodule
