// Back-end unit testbench: lookups driven at lk_*, checked against a transaction model
module tb_backend;
    import fcor_lookup_pkg::*;

    parameter int LANES = 2;

    localparam logic [7:0] SYN = 8'h02;
    localparam logic [7:0] ACK = 8'h10;

    typedef struct {
        bit      valid;
        lookup_t entry;
    } slot_t;

    // clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   errors = 0;

    always #1 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // design under test
    logic [LANES-1:0]        lk_valid = '0;
    logic [LANES-1:0][127:0] lk_key;
    logic [LANES-1:0][5:0]   lk_set;
    logic [LANES-1:0][7:0]   lk_flags;
    logic [LANES-1:0]        lk_payload;
    logic [LANES-1:0][31:0]  lk_time;
    logic [LANES-1:0][15:0]  lk_syn_min;
    logic [LANES-1:0][7:0]   lk_empty_min;
    logic [LANES-1:0][7:0]   lk_window;
    logic [LANES-1:0]        lq_hold;
    logic                    ctr_rd_valid;
    logic [1:0]              ctr_rd_row;
    logic [9:0]              ctr_rd_index;
    logic                    ctr_rd_done = 1'b0;
    logic [15:0]             ctr_rd_data = '0;
    logic [LANES-1:0]        ev_update = '0;
    logic [LANES-1:0]        ev_conflict = '0;
    logic                    ev_sweep_stall = 1'b0;
    logic                    ev_epoch = 1'b0;
    logic                    alert_in_valid = 1'b0;
    logic [191:0]            alert_in_data = '0;
    logic                    alert_in_ready;
    logic                    alert_out_valid;
    logic [191:0]            alert_out_data;
    logic                    alert_out_ready = 1'b1;
    logic                    mgmt_req_in_valid = 1'b0;
    logic [1:0]              mgmt_req_in_hops = '0;
    logic [12:0]             mgmt_req_in_addr = '0;
    logic                    mgmt_req_out_valid;
    logic [1:0]              mgmt_req_out_hops;
    logic [12:0]             mgmt_req_out_addr;
    logic                    mgmt_rsp_in_valid = 1'b0;
    logic [31:0]             mgmt_rsp_in_data = '0;
    logic                    mgmt_rsp_out_valid;
    logic [31:0]             mgmt_rsp_out_data;

    fcor_lookup_backend #(
        .LANES (LANES)
    ) dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .lk_valid           (lk_valid),
        .lk_key             (lk_key),
        .lk_set             (lk_set),
        .lk_flags           (lk_flags),
        .lk_payload         (lk_payload),
        .lk_time            (lk_time),
        .lk_syn_min         (lk_syn_min),
        .lk_empty_min       (lk_empty_min),
        .lk_window          (lk_window),
        .lq_hold            (lq_hold),
        .ctr_rd_valid       (ctr_rd_valid),
        .ctr_rd_row         (ctr_rd_row),
        .ctr_rd_index       (ctr_rd_index),
        .ctr_rd_done        (ctr_rd_done),
        .ctr_rd_data        (ctr_rd_data),
        .ev_update          (ev_update),
        .ev_conflict        (ev_conflict),
        .ev_sweep_stall     (ev_sweep_stall),
        .ev_epoch           (ev_epoch),
        .init_done          (1'b1),
        .alert_in_valid     (alert_in_valid),
        .alert_in_data      (alert_in_data),
        .alert_in_ready     (alert_in_ready),
        .alert_out_valid    (alert_out_valid),
        .alert_out_data     (alert_out_data),
        .alert_out_ready    (alert_out_ready),
        .mgmt_req_in_valid  (mgmt_req_in_valid),
        .mgmt_req_in_hops   (mgmt_req_in_hops),
        .mgmt_req_in_addr   (mgmt_req_in_addr),
        .mgmt_req_out_valid (mgmt_req_out_valid),
        .mgmt_req_out_hops  (mgmt_req_out_hops),
        .mgmt_req_out_addr  (mgmt_req_out_addr),
        .mgmt_rsp_in_valid  (mgmt_rsp_in_valid),
        .mgmt_rsp_in_data   (mgmt_rsp_in_data),
        .mgmt_rsp_out_valid (mgmt_rsp_out_valid),
        .mgmt_rsp_out_data  (mgmt_rsp_out_data)
    );

    // sketch stand-in
    // Entries wait in a per-lane list, are admitted at L1 only while lq_hold is low and reach
    // lk_* four cycles later, as the sketch's L1 to L4 would deliver them. The lists are sized
    // for two lanes at either lane count, because the simulator copies a one-element array of
    // queues on a push through a computed index.
    slot_t pending [2][$];
    slot_t pipe [2][3];
    int    hold_cycles [2];

    initial begin
        for (int l = 0; l < LANES; l++) begin
            for (int s = 0; s < 3; s++) begin
                pipe[l][s].valid = 1'b0;
            end
            hold_cycles[l] = 0;
        end
    end

    always @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            slot_t admitted;
            admitted.valid = 1'b0;
            admitted.entry = '0;
            if (rst_n && lq_hold[l]) begin
                hold_cycles[l] = hold_cycles[l] + 1;
            end
            if (rst_n && !lq_hold[l] && pending[l].size() > 0) begin
                admitted = pending[l].pop_front();
            end
            lk_valid[l]     <= pipe[l][2].valid;
            lk_key[l]       <= pipe[l][2].entry.key;
            lk_set[l]       <= pipe[l][2].entry.set_index;
            lk_flags[l]     <= pipe[l][2].entry.flags;
            lk_payload[l]   <= pipe[l][2].entry.payload;
            lk_time[l]      <= pipe[l][2].entry.stamp;
            lk_syn_min[l]   <= pipe[l][2].entry.syn_min;
            lk_empty_min[l] <= pipe[l][2].entry.empty_min;
            lk_window[l]    <= pipe[l][2].entry.window;
            pipe[l][2] = pipe[l][1];
            pipe[l][1] = pipe[l][0];
            pipe[l][0] = admitted;
        end
    end

    function automatic lookup_t make(input logic [127:0] key, input logic [5:0] set_index,
                                     input logic [7:0] flags, input logic payload,
                                     input logic [15:0] syn_min, input logic [7:0] empty_min,
                                     input logic [7:0] window);
        lookup_t e;
        e.key       = key;
        e.set_index = set_index;
        e.flags     = flags;
        e.payload   = payload;
        e.stamp     = 32'(cycle) ^ 32'h5EED_0000;
        e.syn_min   = syn_min;
        e.empty_min = empty_min;
        e.window    = window;
        return e;
    endfunction

    // lane 1 folds onto lane 0 when the shard has one lane
    function automatic void send(input int lane, input lookup_t e, input int gap);
        slot_t s;
        int    l;
        l = lane % LANES;
        s.valid = 1'b0;
        s.entry = '0;
        for (int g = 0; g < gap; g++) begin
            pending[l].push_back(s);
        end
        s.valid = 1'b1;
        s.entry = e;
        pending[l].push_back(s);
    endfunction

    function automatic logic [127:0] key_of(input int n);
        return {32'hC0DE_0000 + 32'(n), 32'(n) * 32'h9E37_79B9, 32'h0123_4567, 32'(n)};
    endfunction

    // transaction model
    logic [127:0] model_key [64][2];
    bit           model_valid [64][2];
    bit           model_last [64];
    context_t     model_context [64][2];
    int           model_lookups = 0;
    int           model_promotions = 0;
    int           model_alerts = 0;
    int           model_drops = 0;

    lookup_t      result_entry_queue [$];
    bit           result_promote_queue [$];
    bit           result_way_queue [$];
    lookup_t      update_entry_queue [$];
    bit           update_promote_queue [$];
    bit           update_way_queue [$];
    bit           result_log_promote [$];
    bit           result_log_way [$];

    logic [191:0] own_expected [$];
    logic [191:0] upstream_expected [$];
    logic [191:0] seen_alerts [$];
    int           seen_own = 0;
    int           seen_upstream = 0;

    initial begin
        for (int s = 0; s < 64; s++) begin
            model_valid[s][0] = 1'b0;
            model_valid[s][1] = 1'b0;
            model_last[s]     = 1'b0;
        end
    end

    function automatic void fail(input string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
        if (errors > 20) begin
            $fatal(1, "too many errors");
        end
    endfunction

    function automatic void model_lookup(input lookup_t e);
        int s;
        bit hit;
        bit way;
        s   = int'(e.set_index);
        hit = 1'b0;
        way = 1'b0;
        for (int w = 0; w < 2; w++) begin
            if (model_valid[s][w] && model_key[s][w] == e.key) begin
                hit = 1'b1;
                way = w[0];
            end
        end
        if (!hit) begin
            way = !model_valid[s][0] ? 1'b0 : (!model_valid[s][1] ? 1'b1 : !model_last[s]);
            model_valid[s][way] = 1'b1;
            model_key[s][way]   = e.key;
            model_promotions++;
        end
        if (model_valid[s][0] && model_valid[s][1] && model_key[s][0] == model_key[s][1]) begin
            $display("ERROR: model holds one key in both ways of set %0d", s);
        end
        model_last[s] = way;
        model_lookups++;
        result_entry_queue.push_back(e);
        result_promote_queue.push_back(!hit);
        result_way_queue.push_back(way);
    endfunction

    // key-table port order, L8 result, L10 context write
    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.u_keytable.request_take != '0) begin
                model_lookup(dut.u_keytable.granted_entry);
            end

            if (dut.u_keytable.result_valid) begin
                if (result_entry_queue.size() == 0) begin
                    fail("lookup result without a lookup");
                end else begin
                    lookup_t e;
                    bit      promote;
                    bit      way;
                    e       = result_entry_queue.pop_front();
                    promote = result_promote_queue.pop_front();
                    way     = result_way_queue.pop_front();
                    if (dut.u_keytable.result_entry != e || dut.u_keytable.result_promote != promote
                            || dut.u_keytable.result_way != way) begin
                        fail($sformatf("set %0d key %h: got promote %0d way %0d, expected promote %0d way %0d",
                                       e.set_index, e.key[31:0], dut.u_keytable.result_promote,
                                       dut.u_keytable.result_way, promote, way));
                    end
                    result_log_promote.push_back(promote);
                    result_log_way.push_back(way);
                    update_entry_queue.push_back(e);
                    update_promote_queue.push_back(promote);
                    update_way_queue.push_back(way);
                end
            end

            if (dut.u_context.update10_valid) begin
                if (update_entry_queue.size() == 0) begin
                    fail("context write without a lookup");
                end else begin
                    model_update(update_entry_queue.pop_front(), update_promote_queue.pop_front(),
                                 update_way_queue.pop_front(), dut.u_context.alert_room);
                end
            end
        end
    end

    function automatic void model_update(input lookup_t e, input bit promote, input bit way, input bit room);
        context_t     c;
        int           s;
        bit           syn_flood;
        bit           empty_flood;
        bit           raise;
        bit           queued;
        logic [191:0] record;
        s = int'(e.set_index);
        c = promote ? '0 : model_context[s][way];
        if (e.flags[1] && !e.flags[4] && c.syn != 16'hFFFF) c.syn = c.syn + 16'd1;
        if (e.flags[4] && c.ack != 16'hFFFF) c.ack = c.ack + 16'd1;
        if (e.payload && c.payload != 16'hFFFF) c.payload = c.payload + 16'd1;
        c.window    = c.window + 8'd1;
        syn_flood   = (c.syn >= e.syn_min) && (32'(c.syn) > 2 * 32'(c.ack));
        empty_flood = (c.payload == 0) && (c.window >= e.empty_min);
        raise       = (syn_flood || empty_flood) && !c.alerted;
        queued      = raise && room;
        record      = {empty_flood, syn_flood, (c.payload > 63) ? 6'd63 : c.payload[5:0],
                       (c.ack > 255) ? 8'd255 : c.ack[7:0], c.syn, e.stamp, e.key};
        if (queued) begin
            c.alerted = 1'b1;
            model_alerts++;
            own_expected.push_back(record);
        end
        if (raise && !room) begin
            model_drops++;
            if (int'(dut.u_alert_queue.count) + int'(dut.u_alert_queue.push) != 4) begin
                fail("alert dropped while the queue had room");
            end
        end
        if (c.window >= e.window) begin
            c = '0;
        end
        model_context[s][way] = c;
        if (dut.u_context.raise != raise) begin
            fail($sformatf("set %0d way %0d: raise %0d, expected %0d", s, way, dut.u_context.raise, raise));
        end
        if (dut.u_context.update10_set != e.set_index || dut.u_context.update10_way != way) begin
            fail("context write at the wrong set or way");
        end
        if (dut.u_context.written_context != c) begin
            fail($sformatf("set %0d way %0d: context %h, expected %h", s, way,
                           dut.u_context.written_context, c));
        end
    endfunction

    // alert chain ends
    int  ready_mode = 0;
    int  upstream_mode = 0;
    int  upstream_count = 0;
    int  upstream_sent_cycle = 0;
    int  first_out_cycle = -1;
    int  contested_last = -1;
    bit  alternation_error = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (alert_out_valid && alert_out_ready) begin
                seen_alerts.push_back(alert_out_data);
                if (own_expected.size() > 0 && alert_out_data == own_expected[0]) begin
                    void'(own_expected.pop_front());
                    seen_own++;
                end else if (upstream_expected.size() > 0 && alert_out_data == upstream_expected[0]) begin
                    void'(upstream_expected.pop_front());
                    seen_upstream++;
                end else begin
                    fail($sformatf("unexpected alert %h", alert_out_data));
                end
            end
            if (alert_out_valid && first_out_cycle < 0) begin
                first_out_cycle = cycle;
            end
            if (alert_in_valid && alert_in_ready) begin
                upstream_expected.push_back(alert_in_data);
                upstream_sent_cycle = cycle;
            end

            // contested merges alternate
            // A merge is contested when the skid buffer and the queue both hold an alert, and
            // its winner must be the side that did not win the merge before. An alert arriving
            // at the input loses to the queue and parks, so it waits at most one merge.
            if (dut.u_alert_hop.slot_open && dut.u_alert_hop.own_valid && dut.u_alert_hop.skid_valid) begin
                if (contested_last == int'(dut.u_alert_hop.pick_skid)) begin
                    alternation_error = 1'b1;
                end
            end
            if (dut.u_alert_hop.pick_own) begin
                contested_last = 0;
            end else if (dut.u_alert_hop.pick_skid || (dut.u_alert_hop.pick_input && dut.u_alert_hop.accept)) begin
                contested_last = 1;
            end
        end

        case (ready_mode)
            0:       alert_out_ready <= 1'b1;
            1:       alert_out_ready <= 1'b0;
            default: alert_out_ready <= ($urandom_range(0, 99) < ready_mode);
        endcase

        if (!alert_in_valid || alert_in_ready) begin
            if (upstream_mode == 1 || (upstream_mode > 1 && $urandom_range(0, 99) < upstream_mode)) begin
                alert_in_valid <= 1'b1;
                alert_in_data  <= {32'hA1E7_0000 + 32'(upstream_count), 160'($urandom) << 20};
                upstream_count <= upstream_count + 1;
            end else begin
                alert_in_valid <= 1'b0;
            end
        end
    end

    // outer management neighbour and sketch counter port
    int           counter_delay = -1;
    logic [1:0]   counter_row;
    logic [9:0]   counter_index;
    int           neighbour_delay = -1;
    logic [31:0]  neighbour_data;
    int           response_count = 0;
    logic [31:0]  response_data;
    int           request_out_count = 0;
    logic [1:0]   request_out_hops;
    logic [12:0]  request_out_addr;

    always @(posedge clk) begin
        ctr_rd_done       <= 1'b0;
        mgmt_rsp_in_valid <= 1'b0;
        if (rst_n) begin
            if (ctr_rd_valid) begin
                if (counter_delay >= 0) begin
                    fail("second counter read while one is outstanding");
                end
                counter_delay = 5;
                counter_row   = ctr_rd_row;
                counter_index = ctr_rd_index;
            end else if (counter_delay > 0) begin
                counter_delay = counter_delay - 1;
            end else if (counter_delay == 0) begin
                counter_delay = -1;
                ctr_rd_done <= 1'b1;
                ctr_rd_data <= {counter_row, 4'd0, counter_index} ^ 16'h5A5A;
            end

            if (mgmt_req_out_valid) begin
                request_out_count++;
                request_out_hops = mgmt_req_out_hops;
                request_out_addr = mgmt_req_out_addr;
                neighbour_delay  = 3;
                neighbour_data   = {8'hBE, 6'd0, mgmt_req_out_hops, 3'd0, mgmt_req_out_addr};
            end else if (neighbour_delay > 0) begin
                neighbour_delay = neighbour_delay - 1;
            end else if (neighbour_delay == 0) begin
                neighbour_delay = -1;
                mgmt_rsp_in_valid <= 1'b1;
                mgmt_rsp_in_data  <= neighbour_data;
            end

            if (mgmt_rsp_out_valid) begin
                response_count++;
                response_data = mgmt_rsp_out_data;
            end
        end
    end

    task automatic mgmt_read(input logic [1:0] hops, input logic [12:0] addr, input logic [31:0] expected);
        int responses_before;
        int requests_before;
        responses_before = response_count;
        requests_before  = request_out_count;
        @(posedge clk);
        mgmt_req_in_valid <= 1'b1;
        mgmt_req_in_hops  <= hops;
        mgmt_req_in_addr  <= addr;
        @(posedge clk);
        mgmt_req_in_valid <= 1'b0;
        repeat (80) @(posedge clk);
        if (response_count != responses_before + 1) begin
            fail($sformatf("hops %0d addr %h: %0d responses", hops, addr, response_count - responses_before));
        end else if (response_data != expected) begin
            fail($sformatf("hops %0d addr %h: read %h, expected %h", hops, addr, response_data, expected));
        end
        if (hops == 0 && request_out_count != requests_before) begin
            fail("request with zero hops passed outward");
        end
        if (hops != 0 && (request_out_count != requests_before + 1 || request_out_hops != hops - 2'd1
                          || request_out_addr != addr)) begin
            fail($sformatf("hops %0d addr %h: passed as hops %0d addr %h", hops, addr,
                           request_out_hops, request_out_addr));
        end
    endtask

    // phase helpers
    task automatic drain();
        int quiet;
        int waited;
        quiet  = 0;
        waited = 0;
        while (quiet < 40) begin
            @(posedge clk);
            waited++;
            if (waited > 200000) begin
                $fatal(1, "FAIL: the back end did not drain");
            end
            if (pending[0].size() == 0 && pending[LANES-1].size() == 0 && !(|lk_valid) && !alert_in_valid
                    && (!alert_out_valid || ready_mode != 1) && result_entry_queue.size() == 0
                    && update_entry_queue.size() == 0) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    task automatic wait_sent();
        while (pending[0].size() != 0 || pending[LANES-1].size() != 0) begin
            @(posedge clk);
        end
    endtask

    task automatic check_results(input string phase, input bit promote [], input bit way []);
        if (result_log_promote.size() != promote.size()) begin
            fail($sformatf("%s: %0d results, expected %0d", phase, result_log_promote.size(), promote.size()));
        end else begin
            for (int i = 0; i < promote.size(); i++) begin
                if (result_log_promote[i] != promote[i] || result_log_way[i] != way[i]) begin
                    fail($sformatf("%s: result %0d is promote %0d way %0d, expected promote %0d way %0d",
                                   phase, i, result_log_promote[i], result_log_way[i], promote[i], way[i]));
                end
            end
        end
        result_log_promote.delete();
        result_log_way.delete();
    endtask

    task automatic phase_line(input string phase, input string text);
        $display("PHASE %-12s %s errors=%0d", phase, text, errors);
    endtask

    // stimulus
    initial begin
        int      lane_flood;
        int      alerts_before;
        int      drops_before;
        int      lookups_before;
        int      hold_before;
        int      start_cycle;
        int      latency;
        int      key_number;
        lookup_t e;

        lane_flood = LANES - 1;

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // hit, miss, promotion and replacement order
        send(0, make(key_of(1), 6'd5, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(1), 6'd5, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(2), 6'd5, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(3), 6'd5, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(1), 6'd5, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(2), 6'd5, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(1), 6'd5, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(2), 6'd5, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(3), 6'd5, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        drain();
        check_results("replacement", '{1, 0, 1, 1, 1, 1, 0, 0, 1}, '{0, 0, 1, 0, 1, 0, 1, 0, 1});
        phase_line("replacement", $sformatf("lookups=%0d promotions=%0d", model_lookups, model_promotions));

        // in-flight promotions: one key twice in a row, two new keys in a row, evicted key right behind
        send(0, make(key_of(10), 6'd9, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        send(0, make(key_of(10), 6'd9, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        send(0, make(key_of(11), 6'd10, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        send(0, make(key_of(12), 6'd10, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        send(0, make(key_of(11), 6'd10, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        send(0, make(key_of(12), 6'd10, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        send(0, make(key_of(11), 6'd10, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(12), 6'd10, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        send(0, make(key_of(13), 6'd11, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(14), 6'd11, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(15), 6'd11, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
        send(0, make(key_of(13), 6'd11, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        send(0, make(key_of(14), 6'd11, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        send(0, make(key_of(15), 6'd11, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        drain();
        check_results("in-flight", '{1, 0, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1},
                                   '{0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1});

        // a lookup one to four cycles behind a promotion of its set
        for (int g = 0; g < 4; g++) begin
            send(0, make(key_of(20 + g), 6'(20 + g), ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
            send(0, make(key_of(20 + g), 6'(20 + g), ACK, 1'b1, 16'd100, 8'd200, 8'd250), g);
            send(0, make(key_of(30 + g), 6'(30 + g), ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
            send(0, make(key_of(40 + g), 6'(30 + g), ACK, 1'b1, 16'd100, 8'd200, 8'd250), g);
            send(0, make(key_of(30 + g), 6'(30 + g), ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        end
        drain();
        check_results("behind", '{1, 0, 1, 1, 0, 1, 0, 1, 1, 0, 1, 0, 1, 1, 0, 1, 0, 1, 1, 0},
                                '{0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0});

        // a promotion into way 1, then another set, then a new key of the first set, which reads
        // the valid flops before the way-1 promotion is written
        for (int g = 0; g < 2; g++) begin
            send(0, make(key_of(150 + g), 6'(24 + g), ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
            send(0, make(key_of(152 + g), 6'(24 + g), ACK, 1'b1, 16'd100, 8'd200, 8'd250), 8);
            send(0, make(key_of(154 + g), 6'(26 + g), ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
            send(0, make(key_of(156 + g), 6'(24 + g), ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
        end
        drain();
        check_results("two behind", '{1, 1, 1, 1, 1, 1, 1, 1}, '{0, 1, 0, 0, 0, 1, 0, 0});

        // both lanes in one cycle: one key, then two keys of one set
        if (LANES == 2) begin
            send(0, make(key_of(50), 6'd40, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
            send(1, make(key_of(50), 6'd40, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
            drain();
            send(0, make(key_of(51), 6'd41, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
            send(1, make(key_of(52), 6'd41, ACK, 1'b1, 16'd100, 8'd200, 8'd250), 0);
            drain();
            check_results("two-lane", '{1, 0, 1, 1}, '{0, 0, 0, 1});
        end
        result_log_promote.delete();
        result_log_way.delete();
        phase_line("in-flight", $sformatf("lookups=%0d promotions=%0d", model_lookups, model_promotions));

        // flood of one key, then two keys of one set alternating, one lookup a cycle
        hold_before    = hold_cycles[lane_flood];
        lookups_before = model_lookups;
        start_cycle    = cycle;
        for (int i = 0; i < 600; i++) begin
            send(lane_flood, make(key_of(60), 6'd42, 8'($urandom_range(0, 255)), 1'($urandom_range(0, 1)),
                                  16'd16, 8'd32, 8'd64), 0);
        end
        for (int i = 0; i < 600; i++) begin
            send(lane_flood, make(key_of(61 + i % 2), 6'd43, 8'($urandom_range(0, 255)), 1'($urandom_range(0, 3) == 0),
                                  16'd8, 8'd16, 8'd40), 0);
        end
        drain();
        if (hold_cycles[lane_flood] != hold_before) begin
            fail($sformatf("flood raised lq_hold for %0d cycles", hold_cycles[lane_flood] - hold_before));
        end
        phase_line("flood", $sformatf("lookups=%0d cycles=%0d hold_cycles=%0d", model_lookups - lookups_before,
                                      cycle - start_cycle, hold_cycles[lane_flood] - hold_before));

        // detection: SYN flood, empty flood, window clear
        seen_alerts.delete();
        for (int i = 0; i < 100; i++) begin
            send(0, make(key_of(70), 6'd44, SYN, 1'b1, 16'd16, 8'd32, 8'd64), 2);
        end
        drain();
        if (seen_alerts.size() != 2 || seen_alerts[0][191:160] != {2'b01, 6'd16, 8'd0, 16'd16}
                || seen_alerts[1][191:160] != {2'b01, 6'd16, 8'd0, 16'd16}) begin
            fail($sformatf("SYN flood: %0d alerts", seen_alerts.size()));
        end
        seen_alerts.delete();
        for (int i = 0; i < 100; i++) begin
            send(0, make(key_of(71), 6'd45, ACK, 1'b0, 16'd16, 8'd32, 8'd64), 1);
        end
        drain();
        if (seen_alerts.size() != 2 || seen_alerts[0][191:160] != {2'b10, 6'd0, 8'd32, 16'd0}
                || seen_alerts[1][191:160] != {2'b10, 6'd0, 8'd32, 16'd0}) begin
            fail($sformatf("empty flood: %0d alerts", seen_alerts.size()));
        end
        seen_alerts.delete();
        for (int i = 0; i < 40; i++) begin
            send(0, make(key_of(72), 6'd46, SYN, 1'b1, 16'd4, 8'd32, 8'd8), 0);
        end
        drain();
        if (seen_alerts.size() != 5) begin
            fail($sformatf("window clear: %0d alerts, expected 5", seen_alerts.size()));
        end
        seen_alerts.delete();
        // SYN count must exceed twice the ACK count: A S S A S S ... never flags, one more S does
        for (int i = 0; i < 60; i++) begin
            send(0, make(key_of(73), 6'd47, (i % 3 == 0) ? ACK : SYN, 1'b1, 16'd4, 8'd200, 8'd250), 0);
        end
        drain();
        if (seen_alerts.size() != 0) begin
            fail($sformatf("SYN equal to twice ACK flagged: %0d alerts", seen_alerts.size()));
        end
        send(0, make(key_of(73), 6'd47, SYN, 1'b1, 16'd4, 8'd200, 8'd250), 0);
        drain();
        if (seen_alerts.size() != 1 || seen_alerts[0][175:160] != 16'd41) begin
            fail($sformatf("SYN above twice ACK: %0d alerts", seen_alerts.size()));
        end
        phase_line("detection", $sformatf("alerts=%0d drops=%0d", model_alerts, model_drops));

        // alert queue full: drops, then re-raise
        ready_mode    = 1;
        alerts_before = model_alerts;
        drops_before  = model_drops;
        seen_alerts.delete();
        for (int k = 0; k < 12; k++) begin
            send(0, make(key_of(80 + k), 6'(48 + k), SYN, 1'b1, 16'd1, 8'd200, 8'd250), 1);
        end
        repeat (60) @(posedge clk);
        for (int k = 0; k < 12; k++) begin
            send(0, make(key_of(80 + k), 6'(48 + k), SYN, 1'b1, 16'd1, 8'd200, 8'd250), 1);
        end
        repeat (60) @(posedge clk);
        // The queue holds four alerts, and the hop two: its output and hold registers.
        if (model_alerts - alerts_before != 6 || model_drops - drops_before != 12) begin
            fail($sformatf("queue full: %0d queued, %0d dropped, expected 6 and 12",
                           model_alerts - alerts_before, model_drops - drops_before));
        end
        ready_mode = 0;
        drain();
        for (int k = 0; k < 12; k++) begin
            send(0, make(key_of(80 + k), 6'(48 + k), SYN, 1'b1, 16'd1, 8'd200, 8'd250), 1);
        end
        drain();
        if (model_alerts - alerts_before != 12 || seen_alerts.size() != 12) begin
            fail($sformatf("re-raise: %0d queued, %0d seen, expected 12", model_alerts - alerts_before,
                           seen_alerts.size()));
        end
        for (int k = 0; k < 12; k++) begin
            int found;
            found = 0;
            foreach (seen_alerts[i]) begin
                if (seen_alerts[i][127:0] == key_of(80 + k)) found++;
            end
            if (found != 1) begin
                fail($sformatf("key %0d alerted %0d times", k, found));
            end
        end
        phase_line("drops", $sformatf("queued=%0d dropped=%0d", model_alerts - alerts_before,
                                      model_drops - drops_before));

        // alert hop: one cycle upstream, own latency from lk_valid, both together, backpressure
        first_out_cycle = -1;
        upstream_mode   = 1;
        @(posedge clk);
        upstream_mode = 0;
        drain();
        latency = first_out_cycle - upstream_sent_cycle;
        if (latency != 1) begin
            fail($sformatf("upstream hop latency %0d, expected 1", latency));
        end
        phase_line("hop", $sformatf("upstream_latency=%0d", latency));

        first_out_cycle = -1;
        send(0, make(key_of(95), 6'd60, SYN, 1'b1, 16'd1, 8'd200, 8'd250), 0);
        wait (lk_valid != '0);
        @(posedge clk);
        start_cycle = cycle;
        drain();
        latency = first_out_cycle - start_cycle;
        if (latency != 8) begin
            fail($sformatf("own alert latency %0d cycles from lk_valid, expected 8", latency));
        end
        phase_line("latency", $sformatf("lk_valid_to_alert_out_valid=%0d", latency));

        upstream_mode  = 1;
        contested_last = -1;
        seen_own       = 0;
        seen_upstream  = 0;
        for (int k = 0; k < 40; k++) begin
            send(0, make(key_of(100 + k), 6'(k), SYN, 1'b1, 16'd1, 8'd200, 8'd250), 0);
        end
        repeat (200) @(posedge clk);
        upstream_mode = 0;
        drain();
        if (alternation_error) begin
            fail("contested merges did not alternate");
        end
        phase_line("merge", $sformatf("own=%0d upstream=%0d", seen_own, seen_upstream));

        upstream_mode = 40;
        ready_mode    = 50;
        drops_before  = model_drops;
        for (int k = 0; k < 400; k++) begin
            send(k % 2, make(key_of(200 + k), 6'($urandom_range(0, 63)), SYN, 1'b1, 16'd1, 8'd200, 8'd250),
                 $urandom_range(0, 3));
        end
        wait_sent();
        upstream_mode = 0;
        ready_mode    = 0;
        drain();
        phase_line("backpressure", $sformatf("own=%0d upstream=%0d drops=%0d", seen_own, seen_upstream,
                                             model_drops - drops_before));

        // random mix over few sets and keys
        upstream_mode = 20;
        ready_mode    = 85;
        for (int i = 0; i < 20000; i++) begin
            key_number = $urandom_range(0, 23);
            e = make(key_of(1000 + key_number), 6'(key_number % 5), 8'($urandom_range(0, 255)),
                     1'($urandom_range(0, 3) == 0), 16'($urandom_range(1, 8)), 8'($urandom_range(1, 16)),
                     8'($urandom_range(0, 20)));
            send($urandom_range(0, 1), e, ($urandom_range(0, 3) == 0) ? $urandom_range(0, 3) : 0);
        end
        wait_sent();
        upstream_mode = 0;
        ready_mode    = 0;
        drain();
        phase_line("random", $sformatf("lookups=%0d promotions=%0d alerts=%0d drops=%0d", model_lookups,
                                       model_promotions, model_alerts, model_drops));

        // management: events, status registers, counters, hops
        for (int i = 0; i < 500; i++) begin
            @(posedge clk);
            for (int l = 0; l < LANES; l++) begin
                ev_update[l]   <= 1'($urandom_range(0, 1));
                ev_conflict[l] <= 1'($urandom_range(0, 2) == 0);
            end
            ev_sweep_stall <= 1'($urandom_range(0, 4) == 0);
            ev_epoch       <= 1'($urandom_range(0, 9) == 0);
        end
        @(posedge clk);
        ev_update      <= '0;
        ev_conflict    <= '0;
        ev_sweep_stall <= 1'b0;
        ev_epoch       <= 1'b0;
        @(posedge clk);
        mgmt_read(2'd0, 13'h0004, 32'(model_lookups));
        mgmt_read(2'd0, 13'h0005, 32'(model_promotions));
        mgmt_read(2'd0, 13'h0006, 32'(model_alerts));
        mgmt_read(2'd0, 13'h0007, 32'(model_drops));
        mgmt_read(2'd0, 13'h0009, 32'd1);
        mgmt_read(2'd0, 13'h000A, 32'd0);
        mgmt_read(2'd0, 13'h0FFF, 32'd0);
        mgmt_read(2'd0, 13'h1000, {16'd0, 16'h5A5A});
        mgmt_read(2'd0, 13'h1C05, {16'd0, {2'd3, 4'd0, 10'd5} ^ 16'h5A5A});
        mgmt_read(2'd0, 13'h17FF, {16'd0, {2'd1, 4'd0, 10'h3FF} ^ 16'h5A5A});
        mgmt_read(2'd1, 13'h0004, {8'hBE, 6'd0, 2'd0, 3'd0, 13'h0004});
        mgmt_read(2'd2, 13'h1234, {8'hBE, 6'd0, 2'd1, 3'd0, 13'h1234});
        mgmt_read(2'd3, 13'h0007, {8'hBE, 6'd0, 2'd2, 3'd0, 13'h0007});
        phase_line("mgmt", $sformatf("responses=%0d passed=%0d", response_count, request_out_count));

        // event counters against what was driven
        check_events();

        if (own_expected.size() != 0 || upstream_expected.size() != 0) begin
            fail($sformatf("%0d own and %0d upstream alerts never came out", own_expected.size(),
                           upstream_expected.size()));
        end
        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
        $display("PASS lanes=%0d lookups=%0d promotions=%0d alerts=%0d drops=%0d cycles=%0d", LANES,
                 model_lookups, model_promotions, model_alerts, model_drops, cycle);
        $finish;
    end

    // event counts seen at the status counters' inputs
    int event_updates [2] = '{0, 0};
    int event_conflicts = 0;
    int event_sweeps = 0;
    int event_epochs = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int l = 0; l < LANES; l++) begin
                event_updates[l] = event_updates[l] + int'(ev_update[l]);
                event_conflicts  = event_conflicts + int'(ev_conflict[l]);
            end
            event_sweeps = event_sweeps + int'(ev_sweep_stall);
            event_epochs = event_epochs + int'(ev_epoch);
        end
    end

    task automatic check_events();
        mgmt_read(2'd0, 13'h0000, 32'(event_updates[0]));
        mgmt_read(2'd0, 13'h0001, 32'(event_updates[1]));
        mgmt_read(2'd0, 13'h0002, 32'(event_conflicts));
        mgmt_read(2'd0, 13'h0003, 32'(event_sweeps));
        mgmt_read(2'd0, 13'h0008, 32'(event_epochs));
    endtask

endmodule
