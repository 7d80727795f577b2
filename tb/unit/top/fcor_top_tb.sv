// Unit testbench of the top level against a stand-in shard
`timescale 1ps / 1ps

module fcor_top_tb;

    import fcor_pkg::*;

    parameter int LANES = 2;

    localparam int CORE_HALF = 357;
    localparam int REG_HALF  = 5000;
    localparam int LANE_COUNT = 6 * LANES;
    // the specification's minimum: 64 core_clk cycles and 5 reg_clk cycles, whichever is longer
    localparam int RESET_PS = (64 * 2 * CORE_HALF > 5 * 2 * REG_HALF) ? 64 * 2 * CORE_HALF : 5 * 2 * REG_HALF;

    // read by the stand-in shard
    int drain_percent = 100;
    int init_cycles   = 70;
    int mgmt_delay    = 4;

    logic         core_clk = 1'b0;
    logic         reg_clk  = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         reg_rst_n  = 1'b0;
    logic         desc_valid = 1'b0;
    logic [319:0] desc_data  = '0;
    logic         desc_ready;
    logic         alert_valid;
    logic [191:0] alert_data;
    logic         alert_ready = 1'b1;
    logic         reg_req   = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr  = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [7:0]   scan_out;

    string test_name;
    int    errors;
    longint cycle;

    always #(CORE_HALF) core_clk = !core_clk;

    initial begin
        #1234;
        forever #(REG_HALF) reg_clk = !reg_clk;
    end

    fcor #(.LANES(LANES)) dut (
        .desc_valid  (desc_valid),
        .desc_data   (desc_data),
        .desc_ready  (desc_ready),
        .alert_valid (alert_valid),
        .alert_data  (alert_data),
        .alert_ready (alert_ready),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (reg_rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'h00),
        .scan_out    (scan_out)
    );

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // ------------------------------------------------------------------
    // reference model
    logic [HASH_W-1:0] seed_model [SEED_ROWS];
    logic [47:0]       params_model;

    typedef struct {
        logic [127:0] src;
        logic [127:0] dst;
        logic [7:0]   flags;
        logic         payload;
        logic [31:0]  time_stamp;
        int           epoch;
        longint       seq;
        longint       accept_cycle;
    } desc_t;

    desc_t  src_expect [$];
    desc_t  dst_expect [$];
    int     lane_occupancy [12];
    int     lane_ticks [12];
    int     lane_keys [12];
    int     expiries;
    longint accepted_seq;
    longint src_keys_seen;
    int     ticks_sent;
    int     tick_only_entries;
    int     cfg_entries;
    longint last_tick_only_cycle;
    longint tick_only_gap;
    logic [47:0] last_cfg_params;
    longint cfg_position [$];
    longint first_bus_cycle [$];
    bit     model_on;

    function automatic logic [HASH_W-1:0] hash_model(input logic [127:0] key);
        logic [HASH_W-1:0] h;
        h = '0;
        for (int i = 0; i < SEED_ROWS; i++) begin
            if (key[i]) begin
                h ^= seed_model[i];
            end
        end
        return h;
    endfunction

    function automatic int shard_model(input logic [HASH_W-1:0] h);
        logic [31:0] product;
        product = 32'(h[15:0]) * 6;
        return int'(product >> 16);
    endfunction

    task automatic model_reset();
        for (int i = 0; i < SEED_ROWS; i++) begin
            seed_model[i] = seed_reset(i);
        end
        params_model = {WINDOW_RESET, EMPTY_MIN_RESET, SYN_MIN_RESET, THRESHOLD_RESET};
        src_expect.delete();
        dst_expect.delete();
        for (int l = 0; l < 12; l++) begin
            lane_occupancy[l] = 0;
            lane_ticks[l] = 0;
            lane_keys[l] = 0;
        end
        expiries = 0;
        accepted_seq = 0;
        src_keys_seen = 0;
        ticks_sent = 0;
        tick_only_entries = 0;
        cfg_entries = 0;
        last_tick_only_cycle = -1;
        tick_only_gap = -1;
        cfg_position.delete();
        first_bus_cycle.delete();
    endtask

    function automatic int lane_of(input int shard, input int bus);
        return (LANES == 2) ? shard * 2 + bus : shard;
    endfunction

    task automatic check_key(input int shard, input int bus, input logic [127:0] key,
                             input logic [39:0] row, input logic [5:0] set, input logic [7:0] flags,
                             input logic payload, input logic [31:0] time_stamp);
        desc_t             d;
        logic [127:0]      expected_key;
        logic [HASH_W-1:0] h;
        if (bus == 0 ? src_expect.size() == 0 : dst_expect.size() == 0) begin
            fail($sformatf("key entry on bus %0d shard %0d with no descriptor (key %h, %0d accepted, %0d source keys seen)",
                           bus, shard, key, accepted_seq, src_keys_seen));
            return;
        end
        d = (bus == 0) ? src_expect.pop_front() : dst_expect.pop_front();
        expected_key = (bus == 0) ? d.src : d.dst;
        h = hash_model(expected_key);
        if (key !== expected_key) fail($sformatf("bus %0d key mismatch seq %0d", bus, d.seq));
        if (shard != shard_model(h)) fail($sformatf("bus %0d seq %0d shard %0d expected %0d", bus, d.seq, shard, shard_model(h)));
        if (row !== h[HASH_W-1:16]) fail($sformatf("bus %0d seq %0d rows %h expected %h", bus, d.seq, row, h[HASH_W-1:16]));
        if (set !== h[5:0]) fail($sformatf("bus %0d seq %0d set mismatch", bus, d.seq));
        if (flags !== d.flags || payload !== d.payload || time_stamp !== d.time_stamp) begin
            fail($sformatf("bus %0d seq %0d flags, payload or time mismatch", bus, d.seq));
        end
        if (lane_ticks[lane_of(shard, bus)] != d.epoch) begin
            fail($sformatf("bus %0d seq %0d reached its lane in epoch %0d, accepted in epoch %0d",
                           bus, d.seq, lane_ticks[lane_of(shard, bus)], d.epoch));
        end
        if (bus == 0) begin
            first_bus_cycle.push_back(cycle - d.accept_cycle);
        end
    endtask

    // Everything is sampled in the middle of the cycle; inputs change on the falling edge after.
    always @(negedge core_clk) begin
        cycle++;
        if (model_on) begin
            logic [5:0] valid [2];
            logic [5:0] has_key [2];
            logic       tick [2];
            logic       cfg [2];
            logic [5:0] credit [2];
            int         tick_lanes;
            int         valid_lanes;
            valid[0]   = dut.src_valid;
            valid[1]   = dut.dst_valid;
            has_key[0] = dut.src_has_key;
            has_key[1] = dut.dst_has_key;
            tick[0]    = dut.src_tick;
            tick[1]    = dut.dst_tick;
            cfg[0]     = dut.src_cfg;
            cfg[1]     = dut.dst_cfg;
            credit[0]  = dut.src_credit;
            credit[1]  = dut.dst_credit;

            // epoch of each accepted descriptor
            if (dut.u_epoch.expire) begin
                expiries++;
            end
            if (desc_valid && desc_ready) begin
                desc_t d;
                d.src          = desc_data[127:0];
                d.dst          = desc_data[255:128];
                d.flags        = desc_data[263:256];
                d.payload      = |desc_data[279:264];
                d.time_stamp   = desc_data[311:280];
                d.epoch        = expiries;
                d.seq          = accepted_seq++;
                d.accept_cycle = cycle;
                src_expect.push_back(d);
                dst_expect.push_back(d);
            end

            // lane entries, ticks first so that an entry carrying a tick counts in the new epoch
            tick_lanes  = 0;
            valid_lanes = 0;
            for (int bus = 0; bus < 2; bus++) begin
                for (int shard = 0; shard < 6; shard++) begin
                    if (valid[bus][shard]) begin
                        valid_lanes++;
                        lane_occupancy[lane_of(shard, bus)]++;
                        if (tick[bus]) begin
                            lane_ticks[lane_of(shard, bus)]++;
                            tick_lanes++;
                        end
                    end
                    if (has_key[bus][shard] && !valid[bus][shard]) begin
                        fail("has_key without valid");
                    end
                end
            end
            if (LANES == 1 && |(valid[0] & valid[1])) begin
                fail("two entries for one single-lane shard in one cycle");
            end
            if ((tick[0] || tick[1]) && tick_lanes != LANE_COUNT) begin
                fail($sformatf("tick reached %0d lanes, not %0d", tick_lanes, LANE_COUNT));
            end
            if (tick[0] || tick[1]) begin
                ticks_sent++;
            end
            if ((tick[0] || tick[1]) && valid_lanes != LANE_COUNT) begin
                fail("tick cycle without an entry on every lane");
            end
            if (cfg[0] || cfg[1]) begin
                if (valid_lanes != LANE_COUNT || (has_key[0] | has_key[1]) != 0) begin
                    fail("configuration entry not on every lane, or with a key");
                end
                if (dut.src_key[47:0] !== params_model) begin
                    fail($sformatf("configuration entry %h expected %h", dut.src_key[47:0], params_model));
                end
                cfg_entries++;
                last_cfg_params = dut.src_key[47:0];
                cfg_position.push_back(src_keys_seen);
            end
            if (valid_lanes != 0 && (has_key[0] | has_key[1]) == 0 && !(cfg[0] || cfg[1])) begin
                if (!(tick[0] || tick[1])) begin
                    fail("entry with neither key, tick nor configuration");
                end
                tick_only_entries++;
                if (last_tick_only_cycle >= 0) begin
                    tick_only_gap = cycle - last_tick_only_cycle;
                end
                last_tick_only_cycle = cycle;
            end
            for (int bus = 0; bus < 2; bus++) begin
                for (int shard = 0; shard < 6; shard++) begin
                    if (has_key[bus][shard]) begin
                        lane_keys[lane_of(shard, bus)]++;
                        if (bus == 0) begin
                            check_key(shard, 0, dut.src_key, dut.src_row, dut.src_set, dut.src_flags,
                                      dut.src_payload, dut.src_time);
                            src_keys_seen++;
                        end else begin
                            check_key(shard, 1, dut.dst_key, dut.dst_row, dut.dst_set, dut.dst_flags,
                                      dut.dst_payload, dut.dst_time);
                        end
                    end
                end
            end

            // credits return; a lane never holds more than its buffer
            for (int bus = 0; bus < 2; bus++) begin
                for (int shard = 0; shard < 6; shard++) begin
                    if (credit[bus][shard]) begin
                        lane_occupancy[lane_of(shard, bus)]--;
                    end
                end
            end
            for (int l = 0; l < LANE_COUNT; l++) begin
                if (lane_occupancy[l] > LANE_DEPTH) begin
                    fail($sformatf("lane %0d holds %0d entries", l, lane_occupancy[l]));
                end
            end
        end
    end

    // first expiry, counted in rising core_clk edges from the release of core_rst_n
    longint edges_since_release;
    bit     first_expiry_seen;

    always @(posedge core_clk) edges_since_release++;

    always @(posedge core_rst_n) begin
        edges_since_release = 0;
        first_expiry_seen = 1'b0;
    end

    always @(negedge core_clk) begin
        if (dut.u_epoch.expire && !first_expiry_seen) begin
            first_expiry_seen = 1'b1;
            $display("FIGURE first_expiry_edge %0d", edges_since_release);
            if (edges_since_release != 64'(EPOCH_LEN_RESET) + 5) fail("first expiry not at EPOCH_LEN + 5 edges");
        end
    end

    // cases reached
    int double_tick_cycles;
    int held_cycles;
    int stall_cycles;
    int split_cycles;

    always @(negedge core_clk) begin
        if (dut.u_ingress.tick_count >= 2) double_tick_cycles++;
        if (dut.u_ingress.hold_next) held_cycles++;
        if (dut.u_dispatch.stall) stall_cycles++;
        if (dut.u_dispatch.route_valid && dut.route_has_key && dut.route_src_shard == dut.route_dst_shard) split_cycles++;
    end

    // no port takes a transfer while the logic behind it is in reset or clearing
    always @(negedge core_clk) begin
        logic pin;
        pin = core_rst_n;
        #50;
        if (desc_ready && (!pin || !dut.top_rst_n || !(&dut.init_done))) begin
            fail($sformatf("desc_ready high in core reset or before every shard finished its clear (pin %b, top reset %b, init_done %b)", pin, dut.top_rst_n, dut.init_done));
        end
        if (alert_valid && !pin) fail("alert_valid high in core reset");
    end

    always @(negedge reg_clk) begin
        logic pin;
        pin = reg_rst_n;
        #50;
        if (reg_ack && !pin) fail("reg_ack high in register reset");
    end

    // ------------------------------------------------------------------
    // stimulus
    int     traffic_percent = 0;
    bit     same_keys;
    int     flood_shard = -1;
    longint accepted_in_window;

    function automatic logic [127:0] random_key();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function automatic logic [127:0] key_for_shard(input int shard);
        logic [127:0] key;
        do begin
            key = random_key();
        end while (shard_model(hash_model(key)) != shard);
        return key;
    endfunction

    function automatic logic [319:0] random_descriptor();
        logic [319:0] d;
        d = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
             $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        if (same_keys) begin
            d[255:128] = d[127:0];
        end
        // flags FF and FE ask the stand-in shard for an alert; keep those for the latency test
        if (d[263:257] == 7'h7F) begin
            d[263:256] = 8'h00;
        end
        if ($urandom_range(3) == 0) begin
            d[279:264] = '0;
        end
        return d;
    endfunction

    // Inputs change 100 ps after the rising edge, away from the sampling in mid-cycle.
    bit offer_taken;

    always @(negedge core_clk) begin
        offer_taken = desc_valid && desc_ready;
    end

    always @(posedge core_clk) begin
        #100;
        if (traffic_percent > 0) begin
            if (!desc_valid || offer_taken) begin
                if ($urandom_range(99) < traffic_percent) begin
                    desc_valid = 1'b1;
                    desc_data  = random_descriptor();
                end else begin
                    desc_valid = 1'b0;
                end
            end
        end
    end

    task automatic drive_descriptor(input logic valid, input logic [319:0] data);
        @(posedge core_clk);
        #100;
        desc_valid = valid;
        desc_data  = data;
    endtask

    task automatic core_cycles(input int n);
        repeat (n) @(negedge core_clk);
    endtask

    task automatic wait_idle();
        int guard;
        traffic_percent = 0;
        @(negedge core_clk);
        while (desc_valid && !desc_ready) @(negedge core_clk);
        drive_descriptor(1'b0, desc_data);
        guard = 0;
        while ((src_expect.size() != 0 || dst_expect.size() != 0) && guard < 20000) begin
            @(negedge core_clk);
            guard++;
        end
        if (guard >= 20000) fail("descriptors never reached the buses");
        core_cycles(40);
    endtask

    // ------------------------------------------------------------------
    // resets and register port
    longint core_reset_start;
    longint core_reset_end;

    task automatic core_reset_pulse(input int length_ps);
        core_rst_n = 1'b0;
        core_reset_start = $time;
        model_on = 1'b0;
        #1;
        if (desc_ready !== 1'b0) fail("desc_ready not low at once in core reset");
        if (alert_valid !== 1'b0) fail("alert_valid not low at once in core reset");
        #(length_ps - 1);
        core_rst_n = 1'b1;
        core_reset_end = $time;
    endtask

    task automatic start_core(input bit with_model);
        int guard;
        guard = 0;
        // the model starts with the top logic, before desc_ready can rise
        while (dut.top_rst_n !== 1'b1 && guard < 1000) begin
            @(negedge core_clk);
            guard++;
        end
        if (with_model) begin
            model_reset();
            model_on = 1'b1;
        end
        guard = 0;
        while (desc_ready !== 1'b1 && guard < 1000) begin
            @(negedge core_clk);
            if (desc_ready === 1'b1) break;
            guard++;
        end
        if (guard >= 1000) fail("desc_ready never rose after reset");
    endtask

    // host side of the four-phase handshake; returns 0 when its own reset abandons it
    task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output longint ack_time);
        int guard;
        @(posedge reg_clk);
        #100;
        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = data;
        guard = 0;
        ack_time = -1;
        while (guard < 4000) begin
            @(posedge reg_clk);
            #100;
            if (!reg_rst_n) begin
                reg_req = 1'b0;
                return;
            end
            if (reg_ack) break;
            guard++;
        end
        if (guard >= 4000) begin
            fail($sformatf("no acknowledge for address %h", address));
            reg_req = 1'b0;
            return;
        end
        ack_time  = $time;
        read_data = reg_rdata;
        reg_req   = 1'b0;
        guard = 0;
        while (reg_ack && guard < 100) begin
            @(posedge reg_clk);
            #100;
            guard++;
        end
        if (guard >= 100) fail("acknowledge stuck high");
    endtask

    task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        longint      ack_time;
        reg_access(1'b1, address, data, unused, ack_time);
    endtask

    task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
        longint ack_time;
        reg_access(1'b0, address, 32'd0, data, ack_time);
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] data;
        reg_read_word(address, data);
        if (data !== expected) fail($sformatf("read %h gave %h, expected %h", address, data, expected));
    endtask

    // whole-block reset at the minimum length
    task automatic reset_all();
        core_rst_n = 1'b0;
        reg_rst_n  = 1'b0;
        model_on   = 1'b0;
        #(RESET_PS);
        core_rst_n = 1'b1;
        reg_rst_n  = 1'b1;
        start_core(1'b1);
    endtask

    // ------------------------------------------------------------------
    // tests
    task automatic test_hash();
        logic [31:0] word;
        expect_read(REG_ID, ID_VALUE);
        for (int row = 0; row < SEED_ROWS; row += 17) begin
            expect_read(REG_SEED_BASE + 16'(2 * row), seed_model[row][31:0]);
            expect_read(REG_SEED_BASE + 16'(2 * row + 1), 32'(seed_model[row][HASH_W-1:32]));
        end
        traffic_percent = 90;
        core_cycles(2000);
        wait_idle();
        // new seeds, written while idle, then traffic again
        for (int n = 0; n < 24; n++) begin
            int row;
            row = $urandom_range(SEED_ROWS - 1);
            word = $urandom();
            reg_write_word(REG_SEED_BASE + 16'(2 * row + (n % 2)), word);
            if (n % 2 == 0) seed_model[row][31:0] = word;
            else seed_model[row][HASH_W-1:32] = word[HASH_W-33:0];
        end
        for (int row = 0; row < SEED_ROWS; row += 5) begin
            expect_read(REG_SEED_BASE + 16'(2 * row), seed_model[row][31:0]);
            expect_read(REG_SEED_BASE + 16'(2 * row + 1), 32'(seed_model[row][HASH_W-1:32]));
        end
        traffic_percent = 100;
        core_cycles(3000);
        // seed reads during traffic, with lanes slowed so that the probe waits behind stalls
        drain_percent = 40;
        for (int n = 0; n < 12; n++) begin
            int row;
            row = $urandom_range(SEED_ROWS - 1);
            expect_read(REG_SEED_BASE + 16'(2 * row + (n % 2)),
                        (n % 2 == 0) ? seed_model[row][31:0] : 32'(seed_model[row][HASH_W-1:32]));
        end
        drain_percent = 100;
        wait_idle();
    endtask

    task automatic test_dispatch();
        longint start_count;
        // full rate, free lanes: one descriptor a cycle
        traffic_percent = 100;
        core_cycles(200);
        start_count = accepted_seq;
        core_cycles(1000);
        $display("FIGURE accepted_per_kcycle_free %0d", accepted_seq - start_count);
        if (LANES == 2 && accepted_seq - start_count < 1000) fail("throughput below one a cycle with free lanes");
        // slow and bursty lanes, same-shard descriptors
        for (int phase = 0; phase < 6; phase++) begin
            drain_percent = (phase % 3 == 0) ? 30 : (phase % 3 == 1) ? 70 : 0;
            same_keys = (phase >= 3);
            core_cycles(1500);
        end
        drain_percent = 100;
        same_keys = 1'b0;
        wait_idle();
        for (int l = 0; l < LANE_COUNT; l++) begin
            if (lane_occupancy[l] != 0) fail($sformatf("lane %0d not drained, %0d left", l, lane_occupancy[l]));
        end
        if (dut.u_dispatch.stall) fail("dispatch stalled when idle");
        expect_read(REG_ACCEPTED, 32'(accepted_seq));
        expect_read(REG_STATUS, 32'd1);
    endtask

    task automatic test_ticks();
        int start_ticks;
        logic [31:0] epochs;
        reg_write_word(REG_EPOCH_LEN, 32'd10);
        expect_read(REG_EPOCH_LEN, 32'd256);
        // the reset length of 65,536 cycles runs out first
        while (expiries < 2) @(negedge core_clk);
        core_cycles(10);
        start_ticks = tick_only_entries;
        core_cycles(256 * 6);
        if (tick_only_entries - start_ticks != 6) fail($sformatf("%0d tick-only entries in six idle epochs", tick_only_entries - start_ticks));
        if (tick_only_gap != 256) fail($sformatf("tick-only entries %0d cycles apart", tick_only_gap));
        // ticks during traffic, with lanes stopped so that buffers are full when ticks are due
        traffic_percent = 100;
        for (int phase = 0; phase < 8; phase++) begin
            drain_percent = (phase % 2 == 0) ? 0 : 60;
            same_keys = (phase >= 4);
            core_cycles(700);
        end
        drain_percent = 100;
        same_keys = 1'b0;
        wait_idle();
        core_cycles(300);
        if (ticks_sent != expiries) fail($sformatf("%0d ticks sent for %0d expiries", ticks_sent, expiries));
        for (int l = 0; l < LANE_COUNT; l++) begin
            if (lane_ticks[l] != expiries) fail($sformatf("lane %0d saw %0d ticks of %0d", l, lane_ticks[l], expiries));
        end
        reg_read_word(REG_EPOCHS, epochs);
        if (epochs != 32'(ticks_sent) && epochs != 32'(ticks_sent + 1)) fail($sformatf("EPOCHS %0d, %0d ticks seen", epochs, ticks_sent));
        $display("FIGURE ticks %0d tick_only %0d", ticks_sent, tick_only_entries);
    endtask

    task automatic test_config();
        logic [15:0] addresses [4];
        addresses = '{REG_THRESHOLD, REG_SYN_MIN, REG_EMPTY_MIN, REG_WINDOW_LEN};
        // idle writes
        params_model[15:0] = 16'h2345;
        reg_write_word(REG_THRESHOLD, 32'h0001_2345);
        core_cycles(20);
        expect_read(REG_THRESHOLD, 32'h2345);
        params_model[47:40] = 8'd1;
        reg_write_word(REG_WINDOW_LEN, 32'd0);
        expect_read(REG_WINDOW_LEN, 32'd1);
        if (cfg_entries != 2) fail($sformatf("%0d configuration entries for two idle writes", cfg_entries));
        // writes during traffic: the switch point lies between the last descriptor accepted
        // before the request and the first accepted after the acknowledge
        traffic_percent = 100;
        drain_percent = 50;
        for (int n = 0; n < 12; n++) begin
            longint before_request;
            longint after_ack;
            logic [31:0] value;
            logic [31:0] unused;
            longint ack_time;
            int which;
            int entries_before;
            which = n % 4;
            value = $urandom();
            core_cycles($urandom_range(50, 200));
            entries_before = cfg_entries;
            @(posedge reg_clk);
            before_request = accepted_seq;
            case (which)
                0: params_model[15:0]  = value[15:0];
                1: params_model[31:16] = value[15:0];
                2: params_model[39:32] = value[7:0];
                default: params_model[47:40] = (value[7:0] == 0) ? 8'd1 : value[7:0];
            endcase
            reg_access(1'b1, addresses[which], value, unused, ack_time);
            after_ack = accepted_seq;
            while (cfg_entries == entries_before) @(negedge core_clk);
            if (cfg_position[$] < before_request || cfg_position[$] > after_ack) begin
                fail($sformatf("configuration switch after %0d descriptors, window %0d to %0d",
                               cfg_position[$], before_request, after_ack));
            end
        end
        drain_percent = 100;
        wait_idle();
    endtask

    int alerts_taken;

    always @(negedge core_clk) begin
        if (alert_valid && alert_ready) alerts_taken++;
    end

    task automatic test_latency();
        int alerts_before;
        logic [31:0] alert_register;
        reg_read_word(REG_ALERTS, alert_register);
        alerts_before = alerts_taken;
        if (alert_register != 32'(alerts_taken)) fail("ALERTS differs from the alerts taken");
        // one alert request at a time, from a key of each shard on each bus
        for (int shard = 0; shard < 6; shard++) begin
            for (int bus = 0; bus < 2; bus++) begin
                logic [319:0] d;
                longint accept_cycle;
                longint bus_cycle;
                longint chain_cycle;
                longint alert_cycle;
                int side;
                d = random_descriptor();
                d[263:256] = (bus == 0) ? 8'hFF : 8'hFE;
                if (bus == 0) begin
                    d[127:0] = key_for_shard(shard);
                    d[255:128] = key_for_shard((shard + 3) % 6);
                end else begin
                    d[255:128] = key_for_shard(shard);
                    d[127:0] = key_for_shard((shard + 3) % 6);
                end
                drive_descriptor(1'b1, d);
                do @(negedge core_clk); while (!desc_ready);
                accept_cycle = cycle;
                drive_descriptor(1'b0, d);
                do @(negedge core_clk); while (!(bus == 0 ? dut.src_valid[shard] : dut.dst_valid[shard]));
                bus_cycle = cycle;
                side = (shard < 3) ? 2 : 3;
                do @(negedge core_clk); while (!(dut.alert_out_valid[side] && dut.alert_out_data[side][127:0] == (bus == 0 ? d[127:0] : d[255:128])));
                chain_cycle = cycle;
                do @(negedge core_clk); while (!(alert_valid && alert_data[127:0] == (bus == 0 ? d[127:0] : d[255:128])));
                alert_cycle = cycle;
                $display("FIGURE latency shard %0d bus %0d: accept to bus %0d, bus to chain end %0d, chain end to alert_valid %0d, total %0d",
                         shard, bus, bus_cycle - accept_cycle, chain_cycle - bus_cycle, alert_cycle - chain_cycle,
                         alert_cycle - accept_cycle);
                if (bus_cycle - accept_cycle != 4) fail("acceptance to bus is not four cycles");
                if (alert_cycle - chain_cycle != 2) fail("chain end to alert_valid is not two cycles");
                if (alert_cycle - accept_cycle > 24) fail("alert latency above 24 cycles");
                core_cycles(30);
                // the other key raised one too; let it leave
            end
        end
        // alert backpressure and both chains at once
        alert_ready = 1'b0;
        for (int n = 0; n < 6; n++) begin
            logic [319:0] d;
            d = random_descriptor();
            d[263:256] = 8'hFF;
            drive_descriptor(1'b1, d);
            do @(negedge core_clk); while (!desc_ready);
        end
        drive_descriptor(1'b0, desc_data);
        core_cycles(100);
        alert_ready = 1'b1;
        core_cycles(100);
        if (alert_valid) fail("alerts left after backpressure");
        wait_idle();
        if (alerts_taken - alerts_before != 18) fail($sformatf("%0d alerts taken, 18 raised", alerts_taken - alerts_before));
        expect_read(REG_ALERTS, 32'(alerts_taken));
    endtask

    task automatic test_mgmt();
        // each shard's key counts, read over its chain, match the keys sent to its lanes
        traffic_percent = 100;
        core_cycles(500);
        wait_idle();
        for (int shard = 0; shard < 6; shard++) begin
            logic [15:0] base;
            base = REG_SHARD_BASE + 16'(shard * 16'h2000);
            if (LANES == 2) begin
                expect_read(base + 16'(SREG_UPDATES0), 32'(lane_keys[lane_of(shard, 0)]));
                expect_read(base + 16'(SREG_UPDATES1), 32'(lane_keys[lane_of(shard, 1)]));
            end
            expect_read(base + 16'(SREG_STATUS), 32'd1);
        end
        // A register reset during a slow shard read, then a top read at once: the core finishes
        // the abandoned read without an acknowledge and performs the new one.
        mgmt_delay = 300;
        fork
            begin
                logic [31:0] unused;
                longint      ack_time;
                reg_access(1'b0, REG_SHARD_BASE + 16'h6001, 32'd0, unused, ack_time);
                if (ack_time >= 0) fail("shard read acknowledged across a register reset");
            end
            begin
                @(posedge reg_req);
                #(3 * 2 * REG_HALF);
                reg_rst_n = 1'b0;
                #(RESET_PS);
                reg_rst_n = 1'b1;
            end
        join
        expect_read(REG_ID, ID_VALUE);
        mgmt_delay = 4;

        // shard registers are read-only; unmapped reads give zero
        reg_write_word(REG_SHARD_BASE + 16'h0005, 32'hFFFF_FFFF);
        expect_read(16'h0007, 32'd0);
        expect_read(16'h2000, 32'd0);
    endtask

    // Core reset in every reg_clk cycle of a write and of a read (the front end either completes
    // before the reset, with the effect lost, or performs the access after the reset).
    task automatic test_core_reset_sweep();
        for (int write = 1; write >= 0; write--) begin
            for (int offset = 0; offset < 14; offset++) begin
                logic [31:0] value;
                logic [31:0] data;
                longint      ack_time;
                longint      reset_at;
                longint      release_at;
                int          phase;
                value = 32'h1000 + 32'(offset * 16 + write);
                // EPOCH_LEN holds a known value before the access
                reg_write_word(REG_EPOCH_LEN, 32'd5000);
                phase = $urandom_range(9000);
                fork
                    reg_access(write, REG_EPOCH_LEN, value, data, ack_time);
                    begin
                        @(posedge reg_req);
                        #(offset * 2 * REG_HALF + phase);
                        reset_at = $time;
                        core_reset_pulse(RESET_PS);
                        release_at = $time;
                    end
                join
                start_core(1'b0);
                if (ack_time < 0) begin
                    fail("access lost in core reset");
                end else if (ack_time > release_at) begin
                    // performed after the reset
                    if (!write && data !== EPOCH_LEN_RESET) fail($sformatf("read after reset gave %h", data));
                    if (write) expect_read(REG_EPOCH_LEN, value);
                end else begin
                    // Completed on an acknowledge that the front end saw before the reset, at most
                    // three reg_clk cycles into it; a write is then lost to the reset.
                    if (ack_time > reset_at + 3 * 2 * REG_HALF) begin
                        fail($sformatf("reg_ack %0d ps into the core reset", ack_time - reset_at));
                    end
                    if (!write && data !== 32'd5000) fail($sformatf("read before reset gave %h", data));
                    expect_read(REG_EPOCH_LEN, EPOCH_LEN_RESET);
                end
                $display("core reset %0d reg cycles into a %s: acknowledged %0d ps after the reset asserted",
                         offset, write ? "write" : "read", ack_time - reset_at);
            end
        end
        // register access right after the core reset ends
        fork
            core_reset_pulse(RESET_PS);
        join
        @(posedge reg_clk);
        expect_read(REG_ID, ID_VALUE);
        start_core(1'b1);
        // descriptors offered across a core reset: none taken before init_done
        traffic_percent = 100;
        core_cycles(300);
        traffic_percent = 0;
        core_reset_pulse(RESET_PS);
        drive_descriptor(1'b1, random_descriptor());
        start_core(1'b1);
        traffic_percent = 100;
        core_cycles(500);
        wait_idle();
    endtask

    // Register reset alone, in every cycle of a write, with traffic running
    task automatic test_reg_reset();
        logic [31:0] previous;
        reg_read_word(REG_EPOCH_LEN, previous);
        traffic_percent = 80;
        for (int offset = 0; offset < 12; offset++) begin
            logic [31:0] value;
            logic [31:0] data;
            logic [31:0] after;
            longint      ack_time;
            value = 32'h3000 + 32'(offset);
            fork
                reg_access(1'b1, REG_EPOCH_LEN, value, data, ack_time);
                begin
                    @(posedge reg_req);
                    #(offset * 2 * REG_HALF + $urandom_range(9000));
                    reg_rst_n = 1'b0;
                    #1;
                    if (reg_ack !== 1'b0) fail("reg_ack not low at once in register reset");
                    #(RESET_PS - 1);
                    reg_rst_n = 1'b1;
                end
            join
            // the first reg_clk cycle after the reset; the write was performed or abandoned
            reg_read_word(REG_EPOCH_LEN, after);
            if (ack_time >= 0 && after !== value) fail("acknowledged write not performed");
            if (after !== value && after !== previous) fail($sformatf("EPOCH_LEN %h after register reset", after));
            $display("register reset %0d reg cycles into a write: %s", offset,
                     (after === value) ? "performed" : "abandoned");
            reg_write_word(REG_EPOCH_LEN, value);
            expect_read(REG_EPOCH_LEN, value);
            previous = value;
        end
        wait_idle();
        if (!model_on) fail("model stopped");
    endtask

    // ------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "all";
        errors = 0;
        model_on = 1'b0;
        reset_all();
        if (test_name == "hash" || test_name == "all") test_hash();
        if (test_name == "dispatch" || test_name == "all") test_dispatch();
        if (test_name == "config" || test_name == "all") test_config();
        if (test_name == "mgmt" || test_name == "all") test_mgmt();
        if (test_name == "latency" || test_name == "all") test_latency();
        if (test_name == "ticks" || test_name == "all") test_ticks();
        if (test_name == "reg_reset" || test_name == "all") test_reg_reset();
        if (test_name == "core_reset" || test_name == "all") test_core_reset_sweep();
        $display("FIGURE cases double_tick_cycles %0d held_cycles %0d stall_cycles %0d same_shard_cycles %0d",
                 double_tick_cycles, held_cycles, stall_cycles, split_cycles);
        if (errors == 0) $display("BENCH PASS %s LANES=%0d", test_name, LANES);
        else $display("BENCH FAIL %s LANES=%0d errors=%0d", test_name, LANES, errors);
        $finish;
    end

    // watchdog
    initial begin
        #(64'd2_000_000_000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
