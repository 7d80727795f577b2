// Self-checking top-level testbench of fcor
module fcor_tb;

    import fcor_tb_pkg::*;

    // clocks and resets
    real  period_ns;
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    // ports
    logic         desc_valid = 1'b0;
    logic [319:0] desc_data = '0;
    logic         desc_ready;
    logic         alert_valid;
    logic [191:0] alert_data;
    logic         alert_ready = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    fcor dut (
        .core_clk    (core_clk),
        .reg_clk     (reg_clk),
        .core_rst_n  (core_rst_n),
        .reg_rst_n   (reg_rst_n),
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
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    Reference sb = new();

    // bench state
    string test_name;
    int    errors = 0;
    int    cycle = 0;
    int    reg_cycle = 0;
    int    stamp = 1;
    int    watchdog_cycles = 400000;

    // descriptor stimulus: each entry waits its gap in idle cycles before it is offered
    logic [319:0] stim_desc[$];
    int           stim_gap[$];
    int           gap_left = -1;

    // acceptance log of the current case
    int           accepted_total = 0;
    int           last_accept_cycle = 0;
    int           ready_low_cycles = 0;

    // throughput window
    bit           window_on = 0;
    int           window_start = 0;
    int           window_len = 0;
    int           window_accepts = 0;
    int           window_same = 0;
    bit           window_starved = 0;

    // alert port
    bit           alert_prev_valid = 0;
    bit           alert_prev_taken = 0;
    logic [191:0] alert_prev_data = '0;
    int           alert_first_cycle = 0;
    int           alerts_seen = 0;
    int           last_alert_cycle = 0;
    int           alert_ready_mode = 0;
    int           last_alert_first = 0;
    logic [191:0] last_alert_data = '0;
    logic [191:0] alert_log[$];
    int           alert_cycle_log[$];

    // core reset tracking
    int           core_reset_edges = 0;
    bit           core_was_in_reset = 1;
    int           core_release_cycle = 0;

    // register transfer in flight
    bit           xfer_busy = 0;
    bit           xfer_is_write = 0;
    logic [15:0]  xfer_addr = '0;
    logic [31:0]  xfer_data = '0;
    bit           xfer_ack_seen = 0;
    bit           xfer_core_reset_seen = 0;
    bit           xfer_ack_in_reset = 0;
    bit           xfer_abandoned = 0;
    bit           xfer_reperform = 0;
    int           reg_reset_edges = 0;
    bit           reg_prev_req = 0;
    bit           reg_prev_ack = 0;

    int           reg_transfers = 0;
    int           quiet_points = 0;
    int           reg_transfer_cycles = 0;
    int           conflicts_total = 0;
    bit           unchecked = 0;
    int           accept_cycle_of[int];
    int           sweep_total = 0;

    // failure reporting
    function automatic void fail(string text);
        errors++;
        $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, text, cycle, $time);
        if (errors > 20) begin
            $display("BENCH FAIL %s: too many errors", test_name);
            $finish;
        end
    endfunction

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.714;
        end
        forever begin
            #(period_ns * 0.5ns) core_clk = ~core_clk;
        end
    end

    // The design's assertions judge state that a reset has set. Before the first core reset
    // has acted the registers hold arbitrary values (a gate-level run starts from random
    // values or all ones), and the reset pipeline behind the synchronizer clears on a clock
    // edge, so the assertions are off until core_rst_n has been low at eight rising edges of
    // core_clk in a row, and on for the rest of the run, later resets included.
    initial begin
        int low_edges = 0;
        $assertoff;
        while (low_edges < 8) begin
            @(posedge core_clk);
            if (core_rst_n === 1'b0) low_edges++;
            else low_edges = 0;
        end
        $asserton;
    end

    // reg_clk is 10 ns, asynchronous, with an odd phase
    initial begin
        #3.217ns;
        forever begin
            #5ns reg_clk = ~reg_clk;
        end
    end

    // watchdog
    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if (!$value$plusargs("lanes=%d", sb.lanes)) begin
            sb.lanes = 2;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        forever begin
            @(posedge core_clk);
            if (cycle > watchdog_cycles) begin
                fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
                $finish;
            end
        end
    end

    // core_clk monitor, then the descriptor driver
    always @(posedge core_clk) begin
        cycle++;
        if (unchecked) begin
            // before the first reset the state is arbitrary and nothing is checked
        end else if (!core_rst_n) begin
            if (core_reset_edges == 0 && cycle > 1) begin
                // The first edge after an asynchronous assertion still shows registered outputs.
                handshakes();
                sb.flush();
                sb.reset_state(cycle);
                alert_prev_valid = 0;
                alert_prev_taken = 0;
            end else if (cycle <= 8) begin
                // from an arbitrary start state the synchronous reset needs a few edges to act
                sb.reset_state(cycle);
            end else begin
                if (desc_ready) fail("desc_ready high while core_rst_n is low");
                if (alert_valid) fail("alert_valid high while core_rst_n is low");
            end
            core_reset_edges++;
            core_was_in_reset = 1;
        end else begin
            if (core_was_in_reset) begin
                core_was_in_reset = 0;
                core_reset_edges = 0;
                core_release_cycle = cycle;
                sb.reset_state(cycle);
                // a request held across the core reset is performed after it
                if (xfer_busy && xfer_is_write && !xfer_ack_seen && !xfer_abandoned) begin
                    sb.write_begin(xfer_addr, xfer_data);
                end
            end
            sb.advance(cycle);
            handshakes();
        end
        drive_descriptor();
        drive_alert_ready();
    end

    function automatic void handshakes();
        if (desc_valid && desc_ready) begin
            sb.accept(desc_data, cycle);
            accept_cycle_of[int'(desc_data[311:280])] = cycle;
            accepted_total++;
            last_accept_cycle = cycle;
            if (window_on && cycle >= window_start && cycle < window_start + window_len) begin
                window_accepts++;
                if (key_shard(desc_data[127:0]) == key_shard(desc_data[255:128])) window_same++;
            end
        end
        if (desc_valid && !desc_ready && core_rst_n) begin
            ready_low_cycles++;
        end
        if (window_on && cycle >= window_start && cycle < window_start + window_len && !desc_valid) begin
            window_starved = 1;
        end

        if (alert_valid) begin
            if (alert_prev_valid && !alert_prev_taken) begin
                if (alert_data != alert_prev_data) fail("alert_data changed while alert_valid was high and not taken");
            end else begin
                alert_first_cycle = cycle;
            end
            if (alert_ready) begin
                sb.port_alert(alert_data, alert_first_cycle);
                alerts_seen++;
                last_alert_cycle = cycle;
                last_alert_first = alert_first_cycle;
                last_alert_data = alert_data;
                alert_log.push_back(alert_data);
                alert_cycle_log.push_back(alert_first_cycle);
            end
        end else if (alert_prev_valid && !alert_prev_taken) begin
            fail("alert_valid fell before the alert was taken");
        end
        alert_prev_valid = alert_valid;
        alert_prev_taken = alert_valid && alert_ready;
        alert_prev_data = alert_data;
    endfunction

    function automatic void drive_descriptor();
        bit slot_free = !desc_valid || desc_ready;
        if (slot_free) begin
            desc_valid <= 1'b0;
            if (stim_desc.size() > 0) begin
                if (gap_left < 0) gap_left = stim_gap[0];
                if (gap_left > 0) begin
                    gap_left--;
                end else begin
                    desc_valid <= 1'b1;
                    desc_data <= stim_desc.pop_front();
                    void'(stim_gap.pop_front());
                    gap_left = -1;
                end
            end
        end
    endfunction

    // alert_ready: 0 high, 1 low, 2 random, 3 long random stretches
    int ready_run = 0;
    function automatic void drive_alert_ready();
        case (alert_ready_mode)
            0: alert_ready <= 1'b1;
            1: alert_ready <= 1'b0;
            2: alert_ready <= 1'($urandom_range(0, 1));
            default: begin
                if (ready_run <= 0) begin
                    alert_ready <= ~alert_ready;
                    ready_run = alert_ready ? $urandom_range(40, 400) : $urandom_range(5, 60);
                end
                ready_run--;
            end
        endcase
    endfunction

    // register port monitor
    always @(posedge reg_clk) begin
        reg_cycle++;
        if (unchecked) begin
        end else if (!reg_rst_n) begin
            if (reg_reset_edges > 0 && reg_cycle > 8 && reg_ack) fail("reg_ack high while reg_rst_n is low");
            reg_reset_edges++;
        end else begin
            reg_reset_edges = 0;
            if (reg_ack && !reg_prev_ack && !reg_prev_req) fail("reg_ack rose without a request");
            if (!reg_ack && reg_prev_ack && reg_prev_req) fail("reg_ack fell while reg_req was high");
        end
        reg_prev_req = reg_req;
        reg_prev_ack = reg_ack;
    end

    // the write of a transfer takes effect at its acknowledge, unless the core reset took it
    realtime      ack_rise_time = 0;
    realtime      core_assert_time = 0;
    realtime      core_release_time = 0;

    // A request acknowledged inside a core reset must have been seen by the front end before it
    // saw the reset, which takes it at most the specification's five reg_clk cycles.
    int core_reset_reg_edges = 0;
    always @(posedge reg_clk) begin
        if (core_rst_n) core_reset_reg_edges = 0;
        else core_reset_reg_edges++;
    end

    always @(posedge reg_ack) begin
        ack_rise_time = $realtime;
        if (!core_rst_n && !unchecked && core_reset_reg_edges > 5) begin
            fail($sformatf("reg_ack rose %0d reg_clk cycles into a core reset", core_reset_reg_edges));
        end
        if (xfer_busy && !xfer_ack_seen && !xfer_abandoned) begin
            xfer_ack_seen = 1;
            xfer_ack_in_reset = !core_rst_n;
            if (xfer_is_write && core_rst_n) begin
                sb.write_end();
            end
        end
    end

    always @(negedge core_rst_n) begin
        if (xfer_busy) xfer_core_reset_seen = 1;
    end

    // ------------------------------------------------------------------
    // register transfers

    // now: the caller stands at a falling reg_clk edge and the request rises at once
    task automatic reg_xfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit now = 0);
        int waited = 0;
        int begun = cycle;
        if (!now) @(negedge reg_clk);
        while (!reg_rst_n) @(negedge reg_clk);
        xfer_busy = 1;
        xfer_is_write = write;
        xfer_addr = address;
        xfer_data = wdata;
        xfer_ack_seen = 0;
        xfer_core_reset_seen = !core_rst_n;
        xfer_ack_in_reset = 0;
        xfer_abandoned = 0;
        if (write) sb.write_begin(address, wdata);
        reg_write = write;
        reg_addr = address;
        reg_wdata = write ? wdata : 32'($urandom);
        reg_req = 1'b1;
        rdata = '0;
        forever begin
            @(posedge reg_clk);
            if (!reg_rst_n) begin
                xfer_abandoned = 1;
                break;
            end
            if (reg_ack) break;
            waited++;
            if (waited > 2000) begin
                fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", address));
                break;
            end
        end
        rdata = reg_rdata;
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack && !xfer_abandoned) begin
            @(posedge reg_clk);
            if (!reg_rst_n) break;
            waited++;
            if (waited > 2000) begin
                fail($sformatf("reg_ack stuck high after the transfer of %h", address));
                break;
            end
        end
        xfer_busy = 0;
        reg_transfers++;
        reg_transfer_cycles += cycle - begun;
    endtask

    task automatic reg_write_task(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_xfer(1, address, data, unused);
    endtask

    task automatic reg_read_task(input logic [15:0] address, output logic [31:0] data);
        reg_xfer(0, address, '0, data);
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what,
                               input bit now = 0);
        logic [31:0] value;
        reg_xfer(0, address, '0, value, now);
        if (value !== expected) fail($sformatf("read of %s (%h): %0d (%h), expected %0d (%h)", what, address, value, value, expected, expected));
    endtask

    // ------------------------------------------------------------------
    // resets

    task automatic core_reset_pulse(input int extra_cycles = 0);
        #(($urandom % 700) * 1ps);
        core_rst_n = 1'b0;
        core_assert_time = $realtime;
        fork
            repeat (64 + extra_cycles) @(posedge core_clk);
            repeat (5) @(posedge reg_clk);
            #50ns;
        join
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
    endtask

    task automatic reg_reset_pulse();
        #(($urandom % 9000) * 1ps);
        reg_rst_n = 1'b0;
        fork
            repeat (5) @(posedge reg_clk);
            repeat (64) @(posedge core_clk);
            #50ns;
        join
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
    endtask

    // the register reset ends last, on a falling reg_clk edge, so a request can rise at once
    task automatic both_reset_pulse();
        #(($urandom % 700) * 1ps);
        core_rst_n = 1'b0;
        core_assert_time = $realtime;
        #(($urandom % 3000) * 1ps);
        reg_rst_n = 1'b0;
        fork
            repeat (64) @(posedge core_clk);
            repeat (5) @(posedge reg_clk);
            #50ns;
        join
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
    endtask

    task automatic wait_ready(input int limit = 2000);
        int waited = 0;
        while (!(core_rst_n && desc_ready)) begin
            @(posedge core_clk);
            waited++;
            if (waited > limit) begin
                fail("desc_ready did not rise after the core reset");
                return;
            end
        end
    endtask

    task automatic cycles(input int n);
        repeat (n) @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------
    // keys and descriptors

    function automatic key_t random_key();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic int key_shard(key_t key);
        return Reference::shard_of(sb.hash(key));
    endfunction

    function automatic int key_index(key_t key, int row);
        return Reference::row_index(sb.hash(key), row);
    endfunction

    function automatic int key_set(key_t key);
        hash_t h = sb.hash(key);
        return int'(h[5:0]);
    endfunction

    function automatic bit shares_counter(key_t a, key_t b);
        hash_t ha = sb.hash(a);
        hash_t hb = sb.hash(b);
        if (Reference::shard_of(ha) != Reference::shard_of(hb)) return 0;
        for (int r = 0; r < 4; r++) begin
            if (Reference::row_index(ha, r) == Reference::row_index(hb, r)) return 1;
        end
        return 0;
    endfunction

    // A key of a shard whose row indices match the given bank, word and counter (-1: any)
    function automatic key_t key_where(int shard, int bank[4], int word[4], int counter[4]);
        for (int attempt = 0; attempt < 4000000; attempt++) begin
            key_t key = random_key();
            hash_t h = sb.hash(key);
            bit ok = (shard < 0) || (Reference::shard_of(h) == shard);
            for (int r = 0; r < 4 && ok; r++) begin
                int index = Reference::row_index(h, r);
                if (bank[r] >= 0 && (index >> 8) != bank[r]) ok = 0;
                if (word[r] >= 0 && ((index >> 2) & 63) != word[r]) ok = 0;
                if (counter[r] >= 0 && (index & 3) != counter[r]) ok = 0;
            end
            if (ok) return key;
        end
        fail("no key found for a placement");
        return '0;
    endfunction

    function automatic key_t key_in_shard(int shard);
        int any[4] = '{-1, -1, -1, -1};
        return key_where(shard, any, any, any);
    endfunction

    // a key of a shard and key-table set that shares no counter with the list
    function automatic key_t key_in_set(int shard, int set, ref key_t avoid[$]);
        for (int attempt = 0; attempt < 2000000; attempt++) begin
            key_t key = random_key();
            hash_t h = sb.hash(key);
            bit ok = Reference::shard_of(h) == shard && int'(h[5:0]) == set;
            if (ok) begin
                foreach (avoid[i]) begin
                    if (shares_counter(key, avoid[i])) begin
                        ok = 0;
                        break;
                    end
                end
            end
            if (ok) return key;
        end
        fail("no key found for a key-table set");
        return '0;
    endfunction

    // a key of a shard whose index in one row is given
    function automatic key_t key_with_index(int shard, int row, int index);
        for (int attempt = 0; attempt < 4000000; attempt++) begin
            key_t key = random_key();
            hash_t h = sb.hash(key);
            if (Reference::shard_of(h) == shard && Reference::row_index(h, row) == index) return key;
        end
        fail("no key found for a row index");
        return '0;
    endfunction

    // A key of shard s in words 32 to 63 of every row, which the sweep reaches last
    function automatic key_t late_key(int shard);
        for (int attempt = 0; attempt < 4000000; attempt++) begin
            key_t key = random_key();
            hash_t h = sb.hash(key);
            bit ok = Reference::shard_of(h) == shard;
            for (int r = 0; r < 4 && ok; r++) begin
                if (((Reference::row_index(h, r) >> 2) & 32) == 0) ok = 0;
            end
            if (ok) return key;
        end
        fail("no key found in the late words");
        return '0;
    endfunction

    // A key of the same shard whose word in one row has the same low four address bits as the
    // given key's there, in another bank or word group, so that its epoch tag is written next to it
    function automatic key_t near_key(key_t base, int row);
        int shard = key_shard(base);
        int word = key_index(base, row) >> 2;
        for (int attempt = 0; attempt < 4000000; attempt++) begin
            key_t key = random_key();
            hash_t h = sb.hash(key);
            int other = Reference::row_index(h, row) >> 2;
            if (Reference::shard_of(h) == shard && (other & 15) == (word & 15) && (other >> 4) != (word >> 4)) return key;
        end
        fail("no key found next to a word");
        return '0;
    endfunction

    // The hash is linear in the key, so a key with a chosen hash is found by elimination over
    // the current seed rows: a random key, corrected by the keys of the hash bits it misses.
    hash_t basis_hash[56];
    key_t  basis_key[56];
    bit    basis_valid[56];

    function automatic void build_basis();
        foreach (basis_valid[p]) basis_valid[p] = 0;
        for (int i = 0; i < 128; i++) begin
            hash_t h = sb.seed[i];
            key_t  k = key_t'(1) << i;
            for (int p = 55; p >= 0; p--) begin
                if (h[p]) begin
                    if (basis_valid[p]) begin
                        h ^= basis_hash[p];
                        k ^= basis_key[p];
                    end else begin
                        basis_hash[p] = h;
                        basis_key[p] = k;
                        basis_valid[p] = 1;
                        break;
                    end
                end
            end
        end
    endfunction

    function automatic key_t key_for_hash(hash_t target);
        key_t key = random_key();
        hash_t miss = target ^ sb.hash(key);
        for (int p = 55; p >= 0; p--) begin
            if (miss[p] && basis_valid[p]) begin
                miss ^= basis_hash[p];
                key ^= basis_key[p];
            end
        end
        if (sb.hash(key) != target) fail($sformatf("no key hashes to %h under the current seeds", target));
        return key;
    endfunction

    // a hash of a shard, key-table set and four row indices
    function automatic hash_t placed_hash(int shard, int set, int index[4]);
        hash_t h;
        int low;
        do begin
            low = ($urandom_range(0, 65535) & ~63) | set;
        end while ((low * 6) >> 16 != shard);
        h[15:0] = 16'(low);
        for (int r = 0; r < 4; r++) h[16 + 10 * r +: 10] = 10'(index[r]);
        return h;
    endfunction

    // a random key that shares no counter with any key of the list
    function automatic key_t fresh_key(ref key_t avoid[$]);
        for (int attempt = 0; attempt < 100000; attempt++) begin
            key_t key = random_key();
            bit ok = 1;
            foreach (avoid[i]) begin
                if (shares_counter(key, avoid[i])) begin
                    ok = 0;
                    break;
                end
            end
            if (ok) return key;
        end
        fail("no fresh key found");
        return '0;
    endfunction

    function automatic logic [319:0] make_desc(key_t src, key_t dst, logic [7:0] flags, logic [15:0] length);
        logic [319:0] d;
        d[127:0] = src;
        d[255:128] = dst;
        d[263:256] = flags;
        d[279:264] = length;
        d[311:280] = 32'(stamp);
        d[319:312] = 8'($urandom);
        stamp++;
        return d;
    endfunction

    function automatic void push(logic [319:0] d, int gap = 0);
        stim_desc.push_back(d);
        stim_gap.push_back(gap);
    endfunction

    function automatic logic [7:0] random_flags();
        logic [7:0] f = 8'($urandom);
        return f;
    endfunction

    // ------------------------------------------------------------------
    // quiet points and checks

    // The lanes run up to LANE_SKEW cycles behind the ingress, the pipeline to the counters
    // and the key table takes about 20 more and a counter reads exact after 16 idle cycles.
    // Queued alerts leave a shard at least every 16 cycles or so once alert_ready is high.
    task automatic drain();
        int waited = 0;
        int quiet_from;
        while (stim_desc.size() > 0 || desc_valid) begin
            @(posedge core_clk);
        end
        alert_ready_mode = 0;
        quiet_from = cycle;
        while (cycle - quiet_from < 48 || cycle - last_accept_cycle < LANE_SKEW + 60 || cycle - last_alert_cycle < 48) begin
            @(posedge core_clk);
            waited++;
            if (waited > 20000) begin
                fail("alerts keep coming at a quiet point");
                break;
            end
        end
        quiet_points++;
        sb.flush();
    endtask

    // counters may halve during the read when epochs are short, so the window's values are allowed
    task automatic check_counter(int s, int r, int i, input string what);
        int low = sb.count_lo[s][r][i];
        int high = sb.count_hi[s][r][i];
        logic [31:0] value;
        reg_read_task(counter_addr(s, r, i), value);
        if (sb.count_lo[s][r][i] < low) low = sb.count_lo[s][r][i];
        if (sb.count_hi[s][r][i] > high) high = sb.count_hi[s][r][i];
        if (int'(value) < low || int'(value) > high) begin
            fail($sformatf("%s: COUNTER[%0d][%0d] of shard %0d is %0d, expected %0d..%0d", what, r, i, s, value, low, high));
        end
    endtask

    task automatic check_key(key_t key, input string what, input int only_row = -1);
        hash_t h = sb.hash(key);
        int s = Reference::shard_of(h);
        for (int r = 0; r < 4; r++) begin
            if (only_row < 0 || only_row == r) begin
                check_counter(s, r, Reference::row_index(h, r), $sformatf("%s (key %h)", what, key));
            end
        end
    endtask

    // epoch counts near an expiry may lead or lag the reference by one
    task automatic expect_epochs(input logic [15:0] address, input string what);
        logic [31:0] value;
        int low = int'(sb.epochs);
        int high;
        reg_read_task(address, value);
        high = int'(sb.epochs);
        if (sb.epoch_len < 4096 || sb.in_band(cycle)) begin
            low--;
            high++;
        end
        if (int'(value) < low || int'(value) > high) begin
            fail($sformatf("read of %s: %0d, expected %0d..%0d", what, value, low, high));
        end
    endtask

    task automatic check_top();
        expect_read(A_ACCEPTED, sb.accepted, "ACCEPTED");
        expect_epochs(A_EPOCHS, "EPOCHS");
        expect_read(A_ALERTS, sb.alerts_taken, "ALERTS");
    endtask

    // PROMOTIONS may take any value that the allowed key-table outcomes give
    task automatic expect_promotions(int s, input string what);
        logic [31:0] value;
        string allowed = sb.promotions_text(s);
        reg_read_task(shard_addr(s, S_PROMOTIONS), value);
        if (!sb.promotions_match(s, value)) fail($sformatf("read of %s: %0d, expected %s", what, value, allowed));
    endtask

    // an optional alert that is not at the port may have been dropped
    task automatic expect_drops(int s);
        logic [31:0] value;
        int unsigned low = sb.expected_drops(s);
        int unsigned high = low + sb.optional_drops(s);
        reg_read_task(shard_addr(s, S_DROPS), value);
        if (value < low || value > high) fail($sformatf("read of shard %0d DROPS: %0d, expected %0d..%0d", s, value, low, high));
    endtask

    // every shard register that the reference predicts, plus the stall counts
    bit read_stalls = 0;

    task automatic check_shards();
        int offsets[8] = '{S_UPDATES0, S_UPDATES1, S_LOOKUPS, S_PROMOTIONS, S_ALERTS, S_DROPS, S_EPOCH, S_STATUS};
        string names[8] = '{"UPDATES0", "UPDATES1", "LOOKUPS", "PROMOTIONS", "ALERTS", "DROPS", "EPOCH", "STATUS"};
        logic [31:0] value;
        conflicts_total = 0;
        sweep_total = 0;
        for (int s = 0; s < 6; s++) begin
            if (sb.strict_no_drop && sb.expected_drops(s) != sb.drops_committed[s]) begin
                fail($sformatf("shard %0d: %0d flagged updates raised no alert with alert_ready high", s,
                               sb.expected_drops(s) - sb.drops_committed[s]));
            end
            for (int k = 0; k < 8; k++) begin
                if (offsets[k] == S_EPOCH) begin
                    expect_epochs(shard_addr(s, S_EPOCH), $sformatf("shard %0d EPOCH", s));
                end else if (offsets[k] == S_PROMOTIONS) begin
                    expect_promotions(s, $sformatf("shard %0d PROMOTIONS", s));
                end else if (offsets[k] == S_DROPS) begin
                    expect_drops(s);
                end else begin
                    expect_read(shard_addr(s, offsets[k]), sb.expected_shard_register(s, offsets[k]),
                                $sformatf("shard %0d %s", s, names[k]));
                end
            end
            if (read_stalls) begin
                reg_read_task(shard_addr(s, S_CONFLICTS), value);
                conflicts_total += int'(value);
                reg_read_task(shard_addr(s, S_SWEEP_STALLS), value);
                sweep_total += int'(value);
            end
        end
    endtask

    task automatic check_all(ref key_t keys[$], input string what);
        drain();
        check_top();
        check_shards();
        foreach (keys[i]) check_key(keys[i], what);
        if (sb.errors > 0) errors += sb.errors;
        sb.errors = 0;
    endtask

    // a quiet point that reads only the top counters and the keys
    task automatic check_keys_only(ref key_t keys[$], input string what);
        drain();
        check_top();
        foreach (keys[i]) check_key(keys[i], what);
        if (sb.errors > 0) errors += sb.errors;
        sb.errors = 0;
    endtask

    // sustained offer of the queued stimulus with a measured window
    task automatic measure(input int start_after, input int length, output int per_kcycle);
        window_accepts = 0;
        window_same = 0;
        window_starved = 0;
        window_start = cycle + start_after;
        window_len = length;
        window_on = 1;
        while (cycle < window_start + window_len) @(posedge core_clk);
        window_on = 0;
        if (window_starved) fail("the throughput window was not offered a descriptor in every cycle");
        per_kcycle = window_accepts * 1000 / length;
    endtask

    // The throughput target of a window: with two lanes a descriptor every cycle, with one a
    // second cycle for each descriptor whose keys share a shard (the specification, section
    // Throughput), so that the window's cycles less two at its edges are all used.
    task automatic check_rate(input string what, input int rate);
        if (sb.lanes == 1) begin
            int expected = 1000 * window_accepts / (window_accepts + window_same);
            $display("BENCH %s: %0d of %0d descriptors in the window had both keys in one shard, one-lane target %0d per 1,000 cycles",
                     what, window_same, window_accepts, expected);
            if (window_accepts + window_same < window_len - 2) begin
                fail($sformatf("%s: %0d descriptors per 1,000 cycles, with %0d split descriptors in %0d cycles, one-lane target %0d",
                               what, rate, window_same, window_len, expected));
            end
        end else if (rate < 1000) begin
            fail($sformatf("%s: %0d descriptors per 1,000 cycles, target 1,000", what, rate));
        end
    endtask

    // ------------------------------------------------------------------
    // runs

    // both resets are low from time zero
    task automatic start();
        fork
            repeat (70) @(posedge core_clk);
            repeat (6) @(posedge reg_clk);
        join
        fork
            begin @(negedge core_clk); core_rst_n = 1'b1; end
            begin @(negedge reg_clk); reg_rst_n = 1'b1; end
        join
        wait_ready();
        $display("BENCH desc_ready rose %0d cycles after the core reset", cycle - core_release_cycle + 1);
    endtask

    task automatic figure(input string name, input int value);
        $display("FIGURE %s %0d", name, value);
    endtask

    // ------------------------------------------------------------------
    // sustained random mix with hot destinations (the power workload)

    task automatic test_workload();
        key_t hot[$];
        key_t checked[$];
        int rate;
        start();
        reg_write_task(A_THRESHOLD, 64);
        for (int i = 0; i < 4; i++) begin
            hot.push_back(key_in_shard((2 * i + 1) % 6));
        end
        for (int n = 0; n < 2600; n++) begin
            key_t src = fresh_key(hot);
            key_t dst;
            logic [7:0] flags;
            logic [15:0] length;
            if (n % 4 == 0) begin
                dst = hot[(n / 4) % 4];
                flags = ($urandom_range(0, 9) == 0) ? 8'h10 : 8'h02;
                length = 0;
            end else begin
                dst = random_key();
                flags = random_flags();
                length = ($urandom_range(0, 1) == 0) ? 16'd0 : 16'($urandom_range(1, 1500));
            end
            if (n % 997 == 7) begin
                checked.push_back(src);
                checked.push_back(dst);
            end
            push(make_desc(src, dst, flags, length));
        end
        measure(100, 2000, rate);
        foreach (hot[i]) checked.push_back(hot[i]);
        read_stalls = 1;
        check_all(checked, "workload");
        figure("random_desc_per_kcycle", rate);
        figure("random_stall_cycles", conflicts_total);
        figure("random_sweep_stall_cycles", sweep_total);
        $display("BENCH workload: %0d descriptors, %0d alerts, %0d lookups in shard 1", accepted_total, alerts_seen, sb.lookups[1]);
        check_rate("random mix", rate);
    endtask

    // ------------------------------------------------------------------
    // sustained single-destination flood

    task automatic test_flood();
        key_t flood[$];
        key_t checked[$];
        int rate;
        start();
        flood.push_back(key_in_shard($urandom_range(0, 5)));
        for (int n = 0; n < 3200; n++) begin
            key_t src = fresh_key(flood);
            logic [7:0] flags = ($urandom_range(0, 9) == 0) ? 8'h10 : 8'h02;
            if (n % 1201 == 3) checked.push_back(src);
            push(make_desc(src, flood[0], flags, ($urandom_range(0, 19) == 0) ? 16'd64 : 16'd0));
        end
        measure(100, 3000, rate);
        checked.push_back(flood[0]);
        read_stalls = 1;
        check_all(checked, "flood");
        figure("flood_desc_per_kcycle", rate);
        figure("flood_stall_cycles", conflicts_total);
        figure("flood_sweep_stall_cycles", sweep_total);
        $display("BENCH flood: %0d descriptors, %0d alerts", accepted_total, alerts_seen);
        check_rate("flood", rate);
        reads_during_flood();
    endtask

    // Counter reads while the word is updated in every cycle, each followed by a read of the
    // shard's STATUS, which must answer exactly. A counter may return any value that it held
    // within the last 16 cycles, and the lower bound also allows for the pipeline from the
    // ingress to the write.
    task automatic reads_during_flood();
        key_t used[$];
        key_t checked[$];
        for (int s = 0; s < 6; s++) begin
            key_t key;
            do key = fresh_key(used); while (key_shard(key) != s);
            used.push_back(key);
            checked.push_back(key);
            for (int n = 0; n < 1500; n++) begin
                key_t src;
                do src = random_key(); while (key_shard(src) == s);
                push(make_desc(src, key, 8'h10, 16'd64));
            end
            cycles(20);
            for (int r = 0; r < 4; r++) begin
                int i;
                int low;
                logic [31:0] value;
                i = key_index(key, r);
                low = sb.count_lo[s][r][i] - LANE_SKEW;
                reg_read_task(counter_addr(s, r, i), value);
                if (int'(value) < low || int'(value) > sb.count_hi[s][r][i]) begin
                    fail($sformatf("COUNTER[%0d][%0d] of shard %0d read during traffic: %0d, expected %0d..%0d", r, i, s,
                                   value, low, sb.count_hi[s][r][i]));
                end
                expect_read(shard_addr(s, S_STATUS), 1, $sformatf("shard %0d STATUS after a counter read during traffic", s));
            end
            if (stim_desc.size() == 0) fail($sformatf("the flood of shard %0d ended before its reads", s));
            stim_desc.delete();
            stim_gap.delete();
        end
        check_keys_only(checked, "reads during traffic");
    endtask

    // ------------------------------------------------------------------
    // uncontended alert latency for every shard and lane (DR11)

    task automatic test_latency();
        key_t used[$];
        key_t checked[$];
        int worst = 0;
        start();
        reg_write_task(A_THRESHOLD, 2);
        reg_write_task(A_SYN_MIN, 1);

        // The first alerts after the reset reach the center from u_shard2 and u_shard3 in one
        // cycle, raised by one descriptor, and the arbiter starts with the west chain.
        begin
            key_t west;
            key_t east;
            int waited = 0;
            int first = alerts_seen;
            do west = fresh_key(used); while (key_shard(west) != 2);
            used.push_back(west);
            do east = fresh_key(used); while (key_shard(east) != 3);
            used.push_back(east);
            push(make_desc(west, east, 8'h00, 16'd100));
            push(make_desc(west, east, 8'h02, 16'd0), 5);
            while (alerts_seen < first + 2 && waited < 300) begin
                @(posedge core_clk);
                waited++;
            end
            if (alerts_seen < first + 2) begin
                fail("the two first alerts after the reset did not both come");
            end else if (alert_log[first][127:0] != west || alert_log[first + 1][127:0] != east ||
                         alert_cycle_log[first + 1] != alert_cycle_log[first] + 1) begin
                fail($sformatf("the first alerts after the reset: %s key at cycle %0d, then %s at %0d; expected west, then east in the next cycle",
                               alert_log[first][127:0] == west ? "the west" : "the east", alert_cycle_log[first],
                               alert_log[first + 1][127:0] == east ? "the east" : "the west", alert_cycle_log[first + 1]));
            end
            cycles(40);
        end

        for (int s = 0; s < 6; s++) begin
            for (int lane = 0; lane < 2; lane++) begin
                key_t key;
                key_t other0;
                key_t other1;
                int alerts_before;
                int accepted_at;
                int waited = 0;
                int latency;
                do key = fresh_key(used); while (key_shard(key) != s);
                used.push_back(key);
                do other0 = fresh_key(used); while (key_shard(other0) == s);
                used.push_back(other0);
                do other1 = fresh_key(used); while (key_shard(other1) == s);
                used.push_back(other1);
                checked.push_back(key);

                // the first update stays below the threshold, the second promotes and alerts
                push(lane == 0 ? make_desc(key, other0, 8'h00, 16'd100) : make_desc(other0, key, 8'h00, 16'd100));
                push(lane == 0 ? make_desc(key, other1, 8'h02, 16'd0) : make_desc(other1, key, 8'h02, 16'd0), 5);
                alerts_before = alerts_seen;
                while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);
                accepted_at = last_accept_cycle;
                while (alerts_seen == alerts_before && waited < 300) begin
                    @(posedge core_clk);
                    waited++;
                end
                if (alerts_seen == alerts_before) begin
                    fail($sformatf("no alert for shard %0d lane %0d", s, lane));
                    continue;
                end
                if (last_alert_data[127:0] != key) begin
                    fail($sformatf("alert for shard %0d lane %0d carries key %h, expected %h", s, lane, last_alert_data[127:0], key));
                end
                latency = last_alert_first - accepted_at;
                $display("BENCH latency shard %0d lane %0d: %0d cycles", s, lane, latency);
                if (latency > worst) worst = latency;
                cycles(40);
                if (alerts_seen != alerts_before + 1) fail($sformatf("shard %0d lane %0d raised %0d alerts, expected one", s, lane, alerts_seen - alerts_before));
            end
        end
        checked.delete();
        check_all(checked, "latency");
        figure("alert_latency_cycles", worst);
        if (worst > 24) fail($sformatf("alert latency %0d cycles, limit 24", worst));
    endtask

    // ------------------------------------------------------------------
    // DR1, DR2, the posted write buffer and same-word updates

    function automatic key_t other_shard_key(int shard, ref key_t avoid[$]);
        key_t key;
        do key = fresh_key(avoid); while (key_shard(key) == shard);
        return key;
    endfunction

    // A key outside a shard whose row 0 counter is still zero, for a filler key counted once.
    // Its estimate stays at 1, so it never looks up in a random set where the other lane's
    // lookups would leave the way it evicts undecided.
    function automatic key_t quiet_key(int shard, ref key_t avoid[$]);
        key_t key;
        int tries = 0;
        do begin
            key = other_shard_key(shard, avoid);
            tries++;
        end while (sb.count_hi[key_shard(key)][0][key_index(key, 0)] != 0 && tries < 1000);
        if (tries >= 1000) fail("no filler key with an empty counter");
        avoid.push_back(key);
        return key;
    endfunction

    // keys of one shard whose banks match a given key's in every row, on distinct words
    function automatic void same_bank_keys(key_t base, int count, ref key_t found[$]);
        hash_t h = sb.hash(base);
        int shard = Reference::shard_of(h);
        int bank[4];
        int any[4] = '{-1, -1, -1, -1};
        for (int r = 0; r < 4; r++) bank[r] = Reference::row_index(h, r) >> 8;
        while (count > 0) begin
            key_t key = key_where(shard, bank, any, any);
            bit distinct = !shares_counter(key, base);
            foreach (found[i]) begin
                for (int r = 0; r < 4; r++) begin
                    if ((key_index(key, r) >> 2) == (key_index(found[i], r) >> 2)) distinct = 0;
                end
            end
            for (int r = 0; r < 4; r++) begin
                if ((key_index(key, r) >> 2) == (key_index(base, r) >> 2)) distinct = 0;
            end
            if (distinct) begin
                found.push_back(key);
                count--;
            end
        end
    endfunction

    // Four keys of a shard with the given bank in every row, on distinct words and in distinct
    // key-table sets that the list does not hold yet
    function automatic void bank_group(int shard, int bank, ref int taken[$], ref key_t avoid[$], ref key_t found[$]);
        int banks[4] = '{bank, bank, bank, bank};
        int any[4] = '{-1, -1, -1, -1};
        found.delete();
        while (found.size() < 4) begin
            key_t key = key_where(shard, banks, any, any);
            bit ok = 1;
            foreach (taken[i]) if (taken[i] == key_set(key)) ok = 0;
            foreach (found[i]) begin
                for (int r = 0; r < 4; r++) begin
                    if ((key_index(key, r) >> 2) == (key_index(found[i], r) >> 2)) ok = 0;
                end
            end
            foreach (avoid[i]) begin
                if (ok && shares_counter(key, avoid[i])) ok = 0;
            end
            if (ok) begin
                found.push_back(key);
                taken.push_back(key_set(key));
            end
        end
    endfunction

    // The posted write buffer pattern in every shard, with banks 0 and then 3 in every row, so
    // that every bank bit of both lanes' compares meets its word in the buffer at both values.
    // A gap of up to three cycles after Y lets the next A or B find its word still posted.
    // With threshold 12 the lookups count every update that a row lost or took from the wrong
    // word, since each key's estimate is its own count.
    task automatic posted_buffer_shards(ref key_t used[$]);
        key_t group_keys[$];
        reg_write_task(A_THRESHOLD, 12);
        for (int s = 0; s < 6; s++) begin
            int taken[$];
            for (int w = 0; w < 2; w++) begin
                key_t group[$];
                bank_group(s, 3 * w, taken, used, group);
                foreach (group[i]) begin
                    used.push_back(group[i]);
                    group_keys.push_back(group[i]);
                end
                for (int n = 0; n < 128; n++) begin
                    key_t src;
                    int step = n % 8;
                    if (step == 4) src = group[2];
                    else if (step == 5) src = group[3];
                    else src = other_shard_key(s, group_keys);
                    push(make_desc(src, group[n % 2], 8'h10, 16'd64), (step == 6) ? $urandom_range(0, 3) : 0);
                end
            end
        end
        check_lookups("posted write buffer in every shard");
        reg_write_task(A_THRESHOLD, 1024);
    endtask

    task automatic test_dr1_dr2();
        key_t used[$];
        key_t checked[$];
        key_t flood;
        key_t pool[$];
        key_t x;
        int rate;
        start();

        // DR1: bursts of one to three updates of one word, then gaps of one, two and three cycles
        for (int lane = 0; lane < 2; lane++) begin
            flood = key_in_shard($urandom_range(0, 5));
            used.push_back(flood);
            checked.push_back(flood);
            for (int gap = 1; gap <= 3; gap++) begin
                for (int burst = 1; burst <= 3; burst++) begin
                    for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
                        for (int n = 0; n < burst; n++) begin
                            key_t other = fresh_key(used);
                            push(lane == 0 ? make_desc(flood, other, 8'h02, 16'd0) : make_desc(other, flood, 8'h02, 16'd0),
                                 n == 0 ? gap : 0);
                        end
                    end
                end
            end
        end
        check_keys_only(checked, "DR1");
        checked.delete();

        // DR2: source equal to destination, alone and mixed with either lane, with gaps
        x = key_in_shard($urandom_range(0, 5));
        used.push_back(x);
        checked.push_back(x);
        for (int n = 0; n < 200; n++) begin
            int kind = $urandom_range(0, 3);
            key_t other = fresh_key(used);
            push(kind <= 1 ? make_desc(x, x, 8'h12, 16'd0) : (kind == 2 ? make_desc(x, other, 8'h02, 16'd0) : make_desc(other, x, 8'h02, 16'd0)),
                 $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0);
        end

        // DR2: a destination flood with source keys in the flood's banks, with gaps
        flood = key_in_shard($urandom_range(0, 5));
        used.push_back(flood);
        checked.push_back(flood);
        same_bank_keys(flood, 8, pool);
        foreach (pool[i]) checked.push_back(pool[i]);
        for (int n = 0; n < 300; n++) begin
            push(make_desc(pool[$urandom_range(0, 7)], flood, 8'h02, 16'd0), $urandom_range(0, 4) == 0 ? $urandom_range(1, 3) : 0);
        end
        check_keys_only(checked, "DR2");
        checked.delete();

        // posted write buffer: lane 1 alternates hot words A and B of a bank while lane 0 sends X then Y of it
        begin
            key_t group[$];
            key_t a;
            a = key_in_shard($urandom_range(0, 5));
            same_bank_keys(a, 3, group);
            group.push_front(a);
            foreach (group[i]) begin
                used.push_back(group[i]);
                checked.push_back(group[i]);
            end
            for (int n = 0; n < 320; n++) begin
                key_t src;
                int step = n % 8;
                if (step == 4) src = group[2];
                else if (step == 5) src = group[3];
                else src = other_shard_key(key_shard(a), used);
                push(make_desc(src, group[n % 2], 8'h02, 16'd0), (step == 0 && (n / 8) % 3 == 2) ? $urandom_range(1, 3) : 0);
            end
        end
        check_keys_only(checked, "posted write buffer");
        checked.delete();
        posted_buffer_shards(used);

        // a same-word flood with random source keys must not stall
        begin
            key_t d;
            key_t sharers[$];
            hash_t h;
            int bank[4];
            int word[4];
            int counter[4];
            d = key_in_shard($urandom_range(0, 5));
            used.push_back(d);
            checked.push_back(d);
            h = sb.hash(d);
            for (int r = 0; r < 4; r++) begin
                int any[4] = '{-1, -1, -1, -1};
                int b[4] = '{-1, -1, -1, -1};
                int w[4] = '{-1, -1, -1, -1};
                int c[4] = '{-1, -1, -1, -1};
                b[r] = Reference::row_index(h, r) >> 8;
                w[r] = (Reference::row_index(h, r) >> 2) & 63;
                sharers.push_back(key_where(key_shard(d), b, w, any));
                c[r] = Reference::row_index(h, r) & 3;
                sharers.push_back(key_where(key_shard(d), b, w, c));
            end
            foreach (sharers[i]) checked.push_back(sharers[i]);
            for (int n = 0; n < 700; n++) begin
                key_t src = ($urandom_range(0, 1) == 0) ? sharers[$urandom_range(0, 7)] : fresh_key(used);
                push(make_desc(src, d, 8'h02, 16'd0));
            end
            measure(100, 500, rate);
            $display("BENCH same-word flood: %0d descriptors per 1,000 cycles", rate);
            check_rate("same-word flood", rate);
        end
        check_all(checked, "same-word flood");
    endtask

    // ------------------------------------------------------------------
    // epochs: idle halving, DR3 across a tick with a lane backlog, and a tick into a full lane

    // with_cases: DR4 and DR6 run inside the first epoch, which is 65,536 cycles long anyway
    task automatic test_epochs(input bit with_cases = 0);
        key_t used[$];
        key_t checked[$];
        key_t k;
        key_t pool0[$];
        key_t pool1[$];
        key_t base;
        int done = 0;
        key_t late[$];
        key_t near[$];
        key_t tag_probes[$];
        key_t tag_writers[$];
        watchdog_cycles = 120000;
        start();
        reg_write_task(A_EPOCH_LEN, 256);

        // idle epochs halve every counter once each
        k = key_in_shard($urandom_range(0, 5));
        used.push_back(k);
        checked.push_back(k);
        for (int n = 0; n < 201; n++) push(make_desc(fresh_key(used), k, 8'h00, 16'd1), n % 3);
        while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);
        if (with_cases) begin
            dr4_body();
            backpressure_body();
            tables_body();
            reg_write_task(A_THRESHOLD, 1024);
            reg_write_task(A_SYN_MIN, 16);
            reg_write_task(A_EMPTY_MIN, 32);
            reg_write_task(A_WINDOW_LEN, 64);
            pin_audit();
            $display("BENCH epochs: the cases inside the first epoch ended %0d cycles before its expiry", sb.next_expiry - cycle);
            if (cycle > sb.next_expiry - 1000) fail("the cases inside the first epoch ran past it");
        end
        while (sb.epochs < 4) @(posedge core_clk);
        cycles(40);
        check_key(k, "idle epochs");
        $display("BENCH epochs: key counted 201 times reads %0d after %0d expiries", sb.count_lo[key_shard(k)][0][key_index(k, 0)], sb.epochs);

        // two pools in the same banks of one shard keep both lanes conflicting, so lane 1 backs up
        base = key_in_shard($urandom_range(0, 5));
        same_bank_keys(base, 32, pool0);
        for (int i = 0; i < 16; i++) begin
            pool1.push_back(pool0.pop_back());
        end
        foreach (pool0[i]) used.push_back(pool0[i]);
        foreach (pool1[i]) used.push_back(pool1[i]);

        for (int attempt = 0; attempt < 4 && !done; attempt++) begin
            key_t a;
            int expiry;
            int n = 0;
            int a_dst_stamp = -1;
            int a_src_stamp = -1;
            int low_before = ready_low_cycles;
            do a = fresh_key(used); while (key_shard(a) != key_shard(base));
            used.push_back(a);
            checked.push_back(a);

            // start just after an expiry, so the next one is a whole epoch away
            while (sb.in_band(cycle) || cycle > sb.next_expiry - 230) @(posedge core_clk);
            expiry = sb.next_expiry;
            forever begin
                @(posedge core_clk);
                if (stim_desc.size() >= 2) continue;
                n++;
                if (cycle < expiry - 60) begin
                    // the key collects an odd count in the old epoch, so a misplaced halving shows
                    push(make_desc(pool0[n % 16], (n % 12 == 6) ? a : pool1[n % 16], 8'h00, 16'd1));
                end else if (a_dst_stamp < 0 && cycle < expiry - 4) begin
                    push(make_desc(other_shard_key(key_shard(base), used), pool1[n % 16], 8'h00, 16'd1));
                end else if (a_dst_stamp < 0) begin
                    a_dst_stamp = stamp;
                    push(make_desc(other_shard_key(key_shard(base), used), a, 8'h00, 16'd1));
                end else if (a_src_stamp < 0) begin
                    a_src_stamp = stamp;
                    push(make_desc(a, other_shard_key(key_shard(base), used), 8'h00, 16'd1));
                end else if (cycle < expiry + 40) begin
                    push(make_desc(other_shard_key(key_shard(base), used), pool1[n % 16], 8'h00, 16'd1));
                end else begin
                    break;
                end
            end
            while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);
            if (accept_cycle_of.exists(a_dst_stamp) && accept_cycle_of.exists(a_src_stamp) &&
                accept_cycle_of[a_dst_stamp] < expiry && accept_cycle_of[a_src_stamp] >= expiry) begin
                done = 1;
                $display("BENCH epochs: DR3 key as destination at %0d, as source at %0d, expiry %0d, %0d cycles of desc_ready low",
                         accept_cycle_of[a_dst_stamp] - expiry, accept_cycle_of[a_src_stamp] - expiry, expiry,
                         ready_low_cycles - low_before);
            end else begin
                $display("BENCH epochs: attempt %0d missed the tick (destination %0d, source %0d, expiry %0d)", attempt,
                         accept_cycle_of.exists(a_dst_stamp) ? accept_cycle_of[a_dst_stamp] : -1,
                         accept_cycle_of.exists(a_src_stamp) ? accept_cycle_of[a_src_stamp] : -1, expiry);
            end
            check_key(a, "DR3");
        end
        if (!done) fail("the DR3 case never placed its key on both sides of a tick");

        // the tick's exact place: one fresh key a cycle across an expiry, after which epochs are long
        // Keys in the words that the sweep reaches last are counted before the last two short
        // epochs end, and words beside them are updated right after the last expiry.
        for (int g = 0; g < 6; g++) begin
            late.push_back(late_key(g));
            for (int r = 0; r < 4; r++) near.push_back(near_key(late[g], r));
        end
        tag_keys(tag_probes, tag_writers);
        for (int n = 0; n < 12; n++) begin
            foreach (late[g]) push(make_desc(late[g], random_key(), 8'h00, 16'd0));
        end
        while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);
        while (sb.in_band(cycle) || cycle > sb.next_expiry - 200) @(posedge core_clk);

        // every tagged key counts once in the last short epoch, two to a descriptor
        for (int i = 0; i < tag_probes.size() / 2; i++) push(make_desc(tag_probes[i], tag_probes[tag_probes.size() / 2 + i], 8'h00, 16'd0));
        reg_write_task(A_EPOCH_LEN, 65536);
        while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);
        if (cycle >= sb.next_expiry - 12) fail("the tagged keys were still counting at the expiry");
        begin
            key_t probe[$];
            key_t partner[20];
            key_t near_source[$];
            key_t avoid[$];
            int probe_stamp[20];
            int expiry = sb.next_expiry;
            int first_new = 1000;
            stim_desc.delete();
            stim_gap.delete();

            // A probe reads 1 only if it was counted after the tick, so its row 0 counter must
            // be zero in the reference and no other key counted from the tagged keys to the
            // reads may share a counter with it. Counters left by the cases of the first epoch
            // can still hold 2 or more here.
            foreach (near[i]) near_source.push_back(random_key());
            avoid = used;
            foreach (tag_probes[i]) avoid.push_back(tag_probes[i]);
            foreach (tag_writers[i]) avoid.push_back(tag_writers[i]);
            foreach (near[i]) avoid.push_back(near[i]);
            foreach (late[i]) avoid.push_back(late[i]);
            foreach (near_source[i]) avoid.push_back(near_source[i]);
            for (int j = 0; j < 20; j++) begin
                partner[j] = fresh_key(avoid);
                avoid.push_back(partner[j]);
            end
            for (int j = 0; j < 20; j++) begin
                key_t key;
                int tries = 0;
                do begin
                    key = fresh_key(avoid);
                    tries++;
                end while (sb.count_hi[key_shard(key)][0][key_index(key, 0)] != 0 && tries < 1000);
                if (tries >= 1000) fail("no probe key with an empty counter");
                probe.push_back(key);
                avoid.push_back(key);
                used.push_back(key);
            end
            while (cycle < expiry - 12) @(posedge core_clk);
            for (int j = 0; j < 20; j++) begin
                probe_stamp[j] = stamp;
                push(make_desc(probe[j], partner[j], 8'h00, 16'd0));
                if (j == 14) begin
                    // Each writer updates its words once from each lane: as the destination
                    // beside the next shard's writer as the source.
                    foreach (tag_writers[i]) push(make_desc(tag_writers[(i + 1) % 6], tag_writers[i], 8'h00, 16'd0));
                    foreach (near[i]) push(make_desc(near_source[i], near[i], 8'h00, 16'd0));
                end
            end
            while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);
            drain();
            foreach (probe[j]) begin
                logic [31:0] value;
                hash_t h = sb.hash(probe[j]);
                int shard = Reference::shard_of(h);
                int index = Reference::row_index(h, 0);
                int offset = accept_cycle_of[probe_stamp[j]] - expiry;
                reg_read_task(counter_addr(shard, 0, index), value);
                if (value > 1 || value != sb.count_hi[shard][0][index]) begin
                    fail($sformatf("probe %0d accepted %0d cycles after the expiry reads %0d, the reference %0d",
                                   j, offset, value, sb.count_hi[shard][0][index]));
                end
                if (value == 1 && offset < first_new) first_new = offset;
            end
            $display("BENCH epochs: the first descriptor of the new epoch was accepted %0d cycles after the expiry", first_new);
            if (first_new != 0) fail($sformatf("the tick falls %0d cycles after the specification's expiry", first_new));
            foreach (late[g]) check_key(late[g], "halved by the sweep");

            // Each tagged key now reads 0 in its own row, so its third update is its first with an
            // estimate of 3. A word whose tag a writer's update marked current was never
            // halved, and that key then looks up twice, which LOOKUPS shows at the end.
            // The sources are the writers of the next shard, so no other key shares a counter.
            reg_write_task(A_THRESHOLD, 3);
            for (int round = 0; round < 3; round++) begin
                foreach (tag_probes[i]) begin
                    push(make_desc(tag_writers[(key_shard(tag_probes[i]) + 1) % 6], tag_probes[i], 8'h10, 16'd64));
                end
            end
        end
        foreach (pool0[i]) if (i < 4) checked.push_back(pool0[i]);
        foreach (pool1[i]) if (i < 4) checked.push_back(pool1[i]);
        check_all(checked, "epochs");
    endtask

    // Keys for the epoch tags of the words that the sweep reaches last. In each shard and row,
    // one key per group of sixteen words in words 32 to 63 of a bank, all with the same low
    // four word bits, counted once before the last short epoch ends; right after the expiry a
    // writer updates the word with those low bits in words 16 to 31 of bank 0 from each of the
    // two lanes, before the sweep comes to the groups. A tagged key shares its other three rows with the shard's other
    // tagged keys, so its estimate is its own row's count.
    task automatic tag_keys(ref key_t tag_probes[$], ref key_t tag_writers[$]);
        int groups[8] = '{2, 3, 6, 7, 10, 11, 14, 15};
        build_basis();
        for (int s = 0; s < 6; s++) begin
            int low[4];
            int shared[4];
            int sets[$];
            int index[4];
            for (int set = 0; set < 64; set++) sets.push_back(set);
            sets.shuffle();
            for (int r = 0; r < 4; r++) begin
                low[r] = $urandom_range(0, 15);
                shared[r] = (5 << 6) | ($urandom_range(0, 15) << 2) | $urandom_range(0, 3);
            end
            for (int r = 0; r < 4; r++) begin
                for (int g = 0; g < 8; g++) begin
                    index = shared;
                    index[r] = (groups[g] << 6) | (low[r] << 2) | $urandom_range(0, 3);
                    for (int c = 0; c < 4; c++) begin
                        if (sb.count_hi[s][r][(groups[g] << 6) | (low[r] << 2) | c] == 0) index[r] = (groups[g] << 6) | (low[r] << 2) | c;
                    end
                    tag_probes.push_back(key_for_hash(placed_hash(s, sets.pop_front(), index)));
                end
            end
            for (int r = 0; r < 4; r++) index[r] = (1 << 6) | (low[r] << 2) | $urandom_range(0, 3);
            tag_writers.push_back(key_for_hash(placed_hash(s, sets.pop_front(), index)));
        end
    endtask

    // ------------------------------------------------------------------
    // DR4: threshold, parameter and seed writes during traffic

    // filler traffic that no register write can change: fresh keys far below every threshold
    task automatic fill_during(ref key_t used[$], input int count, input int seed_bit = -1);
        for (int n = 0; n < count; n++) begin
            key_t src = fresh_key(used);
            key_t dst = fresh_key(used);
            if (seed_bit >= 0) begin
                src[seed_bit] = 1'b0;
                dst[seed_bit] = 1'b0;
            end
            push(make_desc(src, dst, 8'h00, 16'd0));
        end
    endtask

    task automatic write_during_traffic(ref key_t used[$], input logic [15:0] address, input logic [31:0] data,
                                        input int seed_bit = -1);
        stim_desc.delete();
        stim_gap.delete();
        fill_during(used, 400, seed_bit);
        cycles(10);
        reg_write_task(address, data);
        if (stim_desc.size() == 0) fail("the filler traffic ended before the write completed");
        stim_desc.delete();
        stim_gap.delete();
        while (desc_valid) @(posedge core_clk);
    endtask

    task automatic test_dr4();
        start();
        dr4_body();
    endtask

    task automatic dr4_body();
        key_t used[$];
        key_t checked[$];
        key_t hot;
        int lookups_before;
        int row;
        hot = key_in_shard($urandom_range(0, 5));
        used.push_back(hot);
        checked.push_back(hot);

        // the hot key reaches 300, below the reset threshold: no lookup
        for (int n = 0; n < 300; n++) push(make_desc(fresh_key(used), hot, 8'h02, 16'd0));
        while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);

        // lower the threshold during traffic; the next update of the hot key must be looked up
        write_during_traffic(used, A_THRESHOLD, 200);
        lookups_before = sb.lookups[key_shard(hot)];
        for (int n = 0; n < 20; n++) push(make_desc(fresh_key(used), hot, 8'h02, 16'd0));
        if (sb.lookups[key_shard(hot)] != lookups_before) fail("reference looked up before the new threshold");

        // SYN_MIN and WINDOW_LEN during traffic, then updates that depend on them
        write_during_traffic(used, A_SYN_MIN, 3);
        for (int n = 0; n < 10; n++) push(make_desc(fresh_key(used), hot, 8'h02, 16'd0));
        write_during_traffic(used, A_WINDOW_LEN, 5);
        for (int n = 0; n < 20; n++) push(make_desc(fresh_key(used), hot, 8'h02, 16'd0));
        write_during_traffic(used, A_EMPTY_MIN, 2);
        for (int n = 0; n < 20; n++) push(make_desc(fresh_key(used), hot, 8'h00, 16'd0));
        check_keys_only(checked, "DR4 parameters");
        if (sb.lookups[key_shard(hot)] == 0 || alerts_seen == 0) fail("the DR4 parameter case raised no lookup or alert");
        expect_read(A_THRESHOLD, 200, "THRESHOLD");

        // seed rows during traffic: the filler keys leave the written row's bit clear
        row = $urandom_range(0, 127);
        for (int n = 0; n < 6; n++) begin
            key_t key = fresh_key(used);
            key[row] = 1'b1;
            checked.push_back(key);
            push(make_desc(key, fresh_key(used), 8'h00, 16'd0));
        end
        while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);
        check_keys_only(checked, "DR4 before seed write");
        checked.delete();
        write_during_traffic(used, A_SEED + 16'(2 * row), $urandom, row);
        write_during_traffic(used, A_SEED + 16'(2 * row + 1), $urandom, row);
        for (int n = 0; n < 6; n++) begin
            key_t key = fresh_key(used);
            key[row] = 1'b1;
            checked.push_back(key);
            push(make_desc(fresh_key(used), key, 8'h00, 16'd0));
        end
        expect_read(A_SEED + 16'(2 * row), sb.seed[row][31:0], "SEED_LO");
        expect_read(A_SEED + 16'(2 * row + 1), {8'h00, sb.seed[row][55:32]}, "SEED_HI");
        check_all(checked, "DR4 after seed write");
    endtask

    // ------------------------------------------------------------------
    // DR5: the core reset in every reg_clk cycle of a write and of a read, and near the synchronized acknowledge

    task automatic dr5_case(input bit write, input int reg_cycles, input int core_offset, output bit performed_after,
                            input int extra_reset = 0);
        logic [31:0] value;
        logic [31:0] data = 32'h1234;
        realtime req_time;
        fork
            begin
                if (write) reg_write_task(A_THRESHOLD, data);
                else reg_read_task(A_THRESHOLD, value);
            end
            begin
                @(posedge reg_req);
                req_time = $realtime;
                repeat (reg_cycles) @(posedge reg_clk);
                repeat (core_offset) @(posedge core_clk);
                core_reset_pulse(extra_reset);
            end
        join
        wait_ready();
        performed_after = ack_rise_time > core_release_time;
        if (write) begin
            // the write is kept only when the core performed it after the reset
            expect_read(A_THRESHOLD, performed_after ? data : 32'd1024,
                        $sformatf("THRESHOLD after a reset %0d reg_clk cycles into a write (ack %s the reset)", reg_cycles,
                                  performed_after ? "after" : "before or during"));
        end else begin
            logic [31:0] expected = performed_after ? 32'd1024 : data;
            if (value !== expected) begin
                fail($sformatf("read of THRESHOLD with a reset %0d reg_clk cycles into it returned %h, expected %h (ack %s the reset)",
                               reg_cycles, value, expected, performed_after ? "after" : "before or during"));
            end
        end
    endtask

    task automatic test_dr5();
        int ack_cycles;
        int count_after = 0;
        bit after;
        realtime t;
        start();

        // a plain transfer gives the acknowledge's reg_clk cycle
        fork
            reg_write_task(A_SYN_MIN, 20);
            begin
                @(posedge reg_req);
                ack_cycles = 0;
                while (!reg_ack) begin
                    @(posedge reg_clk);
                    ack_cycles++;
                end
            end
        join
        $display("BENCH dr5: reg_ack rises %0d reg_clk cycles after reg_req", ack_cycles);

        for (int k = 0; k <= 2 * ack_cycles + 4; k++) begin
            dr5_case(1, k, $urandom_range(0, 13), after);
            count_after += after;
        end
        for (int k = 0; k <= ack_cycles + 4; k++) begin
            reg_write_task(A_THRESHOLD, 32'h1234);
            dr5_case(0, k, $urandom_range(0, 13), after);
            count_after += after;
        end

        // long resets: an acknowledge that appears late inside the reset is wrong
        for (int k = 0; k <= ack_cycles + 2; k += 2) begin
            reg_write_task(A_THRESHOLD, 32'h1234);
            dr5_case((k / 2) % 2, k, $urandom_range(0, 13), after, 300);
            count_after += after;
        end

        // every core_clk phase in the reg_clk cycles around the synchronized acknowledge
        for (int k = ack_cycles - 3; k <= ack_cycles; k++) begin
            for (int offset = 0; offset < 14; offset += 3) begin
                dr5_case(1, k, offset, after);
                count_after += after;
            end
        end
        $display("BENCH dr5: %0d transfers were performed after the reset", count_after);
        if (count_after == 0) fail("no transfer was held across the core reset");
    endtask

    // ------------------------------------------------------------------
    // resets alone and together, mid-traffic, with accesses in the first cycle after each

    task automatic traffic(ref key_t used[$], input int count);
        for (int n = 0; n < count; n++) begin
            push(make_desc(fresh_key(used), fresh_key(used), random_flags(), 16'($urandom_range(0, 3))),
                 $urandom_range(0, 7) == 0 ? $urandom_range(1, 4) : 0);
        end
    endtask

    task automatic register_map();
        logic [31:0] value;
        expect_read(A_ID, ID_VALUE, "ID");
        expect_read(A_STATUS, 1, "STATUS");
        expect_read(A_EPOCH_LEN, 65536, "EPOCH_LEN");
        expect_read(A_THRESHOLD, 1024, "THRESHOLD");
        expect_read(A_SYN_MIN, 16, "SYN_MIN");
        expect_read(A_EMPTY_MIN, 32, "EMPTY_MIN");
        expect_read(A_WINDOW_LEN, 64, "WINDOW_LEN");
        expect_read(A_SEED + 16'd9, {8'h00, fcor_pkg::seed_reset(4)[55:32]}, "SEED_HI[4]");
        expect_read(A_SEED + 16'd254, fcor_pkg::seed_reset(127)[31:0], "SEED_LO[127]");
        expect_read(16'h0007, 0, "unmapped 0x0007");
        expect_read(16'h0100, 0, "unmapped 0x0100");
        expect_read(16'h1100, 0, "unmapped 0x1100");
        expect_read(shard_addr(2, 'h0a), 0, "unmapped shard offset 0x00a");
        expect_read(shard_addr(5, 'h0fff), 0, "unmapped shard offset 0x0fff");
        reg_write_task(A_ID, 32'h0);
        expect_read(A_ID, ID_VALUE, "ID after a write");
        reg_write_task(A_ACCEPTED, 32'h55);
        reg_write_task(shard_addr(1, S_UPDATES0), 32'h77);
        reg_write_task(A_EPOCH_LEN, 100);
        expect_read(A_EPOCH_LEN, 256, "EPOCH_LEN below the minimum");
        reg_write_task(A_EPOCH_LEN, 65536);
        reg_write_task(A_WINDOW_LEN, 0);
        expect_read(A_WINDOW_LEN, 1, "WINDOW_LEN written zero");
        reg_write_task(A_WINDOW_LEN, 64);
        reg_write_task(A_SEED + 16'd201, 32'hFFAB_CDEF);
        expect_read(A_SEED + 16'd201, 32'h00AB_CDEF, "SEED_HI[100] upper bits");
        reg_write_task(A_SEED + 16'd201, {8'h00, fcor_pkg::seed_reset(100)[55:32]});
    endtask

    task automatic test_resets();
        key_t used[$];
        key_t checked[$];
        logic [31:0] value;

        // an arbitrary state: traffic and alert backpressure before any reset
        unchecked = 1;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        alert_ready_mode = 2;
        traffic(used, 150);
        cycles(200);
        stim_desc.delete();
        stim_gap.delete();
        both_reset_pulse();
        unchecked = 0;
        alert_ready_mode = 0;
        wait_ready();
        register_map();

        // core reset alone, mid-traffic, with a descriptor and a read waiting at its end
        reg_write_task(A_THRESHOLD, 2);
        lookup_pairs(used, 6 * $urandom_range(20, 30) + $urandom_range(0, 5));
        traffic(used, 300);
        cycles($urandom_range(50, 250));
        core_reset_pulse();
        fork
            begin
                // the offer stands from the first cycle after the reset
                stim_desc.delete();
                stim_gap.delete();
                checked.push_back(fresh_key(used));
                push(make_desc(checked[0], fresh_key(used), 8'h00, 16'd0));
            end
            expect_read(A_THRESHOLD, 1024, "THRESHOLD read in the first reg_clk cycle after a core reset");
        join
        // a queue pointer left by the reset would hand out stale lookups here
        reg_write_task(A_THRESHOLD, 2);
        lookup_pairs(used, 60);
        traffic(used, 100);
        check_keys_only(checked, "core reset");
        reg_write_task(A_THRESHOLD, 1024);

        // register reset alone, mid-traffic and mid-write; traffic must not notice
        traffic(used, 600);
        cycles(100);
        fork
            reg_write_task(A_THRESHOLD, 777);
            begin
                @(posedge reg_req);
                repeat ($urandom_range(0, 3)) @(posedge reg_clk);
                reg_reset_pulse();
            end
        join
        // the read rises in the first reg_clk cycle after the register reset
        reg_xfer(0, A_THRESHOLD, '0, value, 1);
        if (value == 777) begin
            sb.write_end();
        end else if (value == 1024) begin
            sb.write_cancel();
        end else begin
            fail($sformatf("THRESHOLD %0d after a write cut by a register reset, expected 1024 or 777", value));
        end
        $display("BENCH resets: write cut by the register reset %s", value == 777 ? "was performed" : "was abandoned");
        checked.push_back(fresh_key(used));
        push(make_desc(fresh_key(used), checked[1], 8'h00, 16'd0));
        check_all(checked, "register reset");

        // both resets, mid-traffic and mid-read
        reg_write_task(A_SYN_MIN, 99);
        reg_write_task(A_THRESHOLD, 2);
        lookup_pairs(used, 6 * $urandom_range(15, 25) + $urandom_range(0, 5));
        traffic(used, 400);
        cycles(150);
        fork
            reg_read_task(A_SYN_MIN, value);
            begin
                @(posedge reg_req);
                repeat ($urandom_range(0, 4)) @(posedge reg_clk);
                both_reset_pulse();
            end
        join
        stim_desc.delete();
        stim_gap.delete();
        checked.push_back(fresh_key(used));
        push(make_desc(checked[2], checked[2], 8'h02, 16'd0));
        expect_read(A_SYN_MIN, 16, "SYN_MIN in the first reg_clk cycle after both resets", 1);
        reg_write_task(A_THRESHOLD, 2);
        lookup_pairs(used, 60);
        traffic(used, 100);
        check_all(checked, "both resets");

        // More core resets after lookup traffic of random length, so that a queue pointer left
        // standing by a reset is almost surely away from zero at one of them in every lane
        for (int round = 0; round < 3; round++) begin
            reg_write_task(A_THRESHOLD, 2);
            lookup_pairs(used, 6 * $urandom_range(2, 12) + $urandom_range(0, 5));
            traffic(used, 40);
            cycles($urandom_range(40, 160));
            core_reset_pulse();
            stim_desc.delete();
            stim_gap.delete();
            wait_ready();
            reg_write_task(A_THRESHOLD, 2);
            lookup_pairs(used, 60);
            check_lookups($sformatf("core reset %0d after lookup traffic", round + 1));
        end
    endtask

    // ------------------------------------------------------------------
    // DR6 and backpressure on both interfaces

    task automatic test_backpressure();
        start();
        backpressure_body();
    endtask

    task automatic backpressure_body();
        key_t used[$];
        key_t checked[$];
        key_t d1;
        key_t d2;
        int drops_total;
        reg_write_task(A_THRESHOLD, 8);
        reg_write_task(A_SYN_MIN, 2);
        reg_write_task(A_WINDOW_LEN, 8);
        d1 = key_in_shard(0);
        do d2 = key_in_shard($urandom_range(1, 5)); while (0);
        used.push_back(d1);
        used.push_back(d2);
        checked.push_back(d1);
        checked.push_back(d2);
        sb.strict_no_drop = 0;

        // a flood in two shards, alert_ready low for long stretches, descriptor gaps
        for (int n = 0; n < 1400; n++) begin
            push(make_desc(fresh_key(used), n % 2 ? d1 : d2, ($urandom_range(0, 7) == 0) ? 8'h12 : 8'h02, 16'd0),
                 $urandom_range(0, 5) == 0 ? $urandom_range(1, 3) : 0);
        end
        cycles(40);
        alert_ready_mode = 1;
        cycles(400);
        alert_ready_mode = 3;
        while (stim_desc.size() > 0) @(posedge core_clk);
        alert_ready_mode = 1;
        cycles(250);
        check_all(checked, "DR6");
        drops_total = 0;
        for (int s = 0; s < 6; s++) drops_total += sb.expected_drops(s);
        $display("BENCH backpressure: %0d alerts taken, %0d dropped", alerts_seen, drops_total);
        if (drops_total == 0) fail("the alert backpressure case dropped nothing");

        // alert_ready high again: nothing may be dropped
        sb.commit_drops();
        sb.strict_no_drop = 1;
        for (int n = 0; n < 300; n++) push(make_desc(fresh_key(used), n % 2 ? d1 : d2, 8'h02, 16'd0));
        check_all(checked, "DR6 after backpressure");
    endtask

    // ------------------------------------------------------------------
    // key-table sets, lookup queues, context forwarding, row pins and the management decode

    task automatic check_lookups(input string what);
        drain();
        for (int s = 0; s < 6; s++) begin
            expect_read(shard_addr(s, S_LOOKUPS), sb.lookups[s], $sformatf("%s: shard %0d LOOKUPS", what, s));
            expect_promotions(s, $sformatf("%s: shard %0d PROMOTIONS", what, s));
        end
        if (sb.errors > 0) errors += sb.errors;
        sb.errors = 0;
    endtask

    // a key-table set of a shard that is free in the reference and not in the list
    function automatic int free_set(int shard, ref int taken[$]);
        for (int attempt = 0; attempt < 1000; attempt++) begin
            int set = $urandom_range(0, 63);
            bit ok = !sb.way_taken(shard, set, 0) && !sb.way_taken(shard, set, 1);
            foreach (taken[i]) if (taken[i] == set) ok = 0;
            if (ok) begin
                taken.push_back(set);
                return set;
            end
        end
        fail("no free key-table set");
        return 0;
    endfunction

    // Both lanes of every shard look up in one cycle (threshold 2), so the lookup queues fill.
    // In odd rounds lane 0 looks up alone, which gives lane 1 the next grant, so both lanes'
    // queues hold entries. Lane 0 takes a new key every third round, each in a set of its own,
    // so a queue entry read in place of another looks up the wrong key and shows in
    // PROMOTIONS. Flags ACK with a payload raise no alert.
    task automatic lookup_pairs(ref key_t used[$], input int count);
        // one queue for all shards, shard s from s * per on, since the simulator
        // mishandles an array of queues in an automatic task
        key_t src[$];
        key_t dst[6];
        int per = ((count + 5) / 6 + 2) / 3;
        build_basis();
        for (int s = 0; s < 6; s++) begin
            int taken[$];
            dst[s] = key_in_set(s, free_set(s, taken), used);
            used.push_back(dst[s]);

            // lane 0 keys in other banks than lane 1's in every row, so that no bank clash
            // holds one lane back and both reach the queues in one cycle
            for (int round = 0; round < (count + 5) / 6; round += 3) begin
                int index[4];
                key_t key;
                for (int r = 0; r < 4; r++) begin
                    index[r] = ((((key_index(dst[s], r) >> 8) + $urandom_range(1, 3)) % 4) << 8) | $urandom_range(0, 255);
                end
                key = key_for_hash(placed_hash(s, free_set(s, taken), index));
                used.push_back(key);
                src.push_back(key);
            end
        end
        for (int n = 0; n < count; n++) begin
            key_t other;
            if ((n / 6) % 2 == 1) other = other_shard_key(n % 6, used);
            push(make_desc(src[per * (n % 6) + n / 18], ((n / 6) % 2 == 1) ? other : dst[n % 6], 8'h10, 16'd64));
        end
    endtask

    // Shard s tests set bit s with threshold 2. Lane 1 puts two keys in one set and a third in
    // the set that differs in that bit alone, lane 0 the reverse, so a set bit routed wrong makes
    // three keys share a set and shows in PROMOTIONS. Both lanes look up in the same cycle. A
    // fourth pair is looked up in consecutive cycles, so its second lookup meets its promotion
    // in flight and must hit.
    task automatic keytable_sets(ref key_t used[$]);
        for (int s = 0; s < 6; s++) begin
            int mask = 1 << s;
            int taken[$];
            int set1;
            int set0;
            key_t src[5];
            key_t dst[5];
            for (int attempt = 0; attempt < 1000; attempt++) begin
                bit ok;
                set1 = $urandom_range(0, 63) & ~mask;
                set0 = $urandom_range(0, 63) & ~mask;
                ok = set0 != set1;
                for (int w = 0; w < 2; w++) begin
                    if (sb.way_taken(s, set1, w) || sb.way_taken(s, set1 | mask, w)) ok = 0;
                    if (sb.way_taken(s, set0, w) || sb.way_taken(s, set0 | mask, w)) ok = 0;
                end
                if (ok) break;
            end
            taken.push_back(set1);
            taken.push_back(set1 | mask);
            taken.push_back(set0);
            taken.push_back(set0 | mask);
            dst[0] = key_in_set(s, set1 | mask, used); used.push_back(dst[0]);
            dst[1] = key_in_set(s, set1 | mask, used); used.push_back(dst[1]);
            dst[2] = key_in_set(s, set1, used);        used.push_back(dst[2]);
            src[0] = key_in_set(s, set0, used);        used.push_back(src[0]);
            src[1] = key_in_set(s, set0, used);        used.push_back(src[1]);
            src[2] = key_in_set(s, set0 | mask, used); used.push_back(src[2]);
            src[3] = key_in_set(s, free_set(s, taken), used); used.push_back(src[3]);
            dst[3] = key_in_set(s, free_set(s, taken), used); used.push_back(dst[3]);
            src[4] = key_in_set(s, free_set(s, taken), used); used.push_back(src[4]);
            dst[4] = key_in_set(s, free_set(s, taken), used); used.push_back(dst[4]);
            for (int round = 0; round < 4; round++) begin
                for (int k = 0; k < 3; k++) push(make_desc(src[k], dst[k], 8'h10, 16'd64));
            end
            for (int round = 0; round < 4; round++) push(make_desc(src[3], dst[3], 8'h10, 16'd64));

            // One lane alone, after a gap that empties the lookup queues: its third lookup is
            // granted right behind the promoting second, so it compares while that promotion is in L8.
            for (int round = 0; round < 4; round++) begin
                push(make_desc(src[4], quiet_key(s, used), 8'h10, 16'd64), (round == 0) ? 24 : 0);
            end
            for (int round = 0; round < 4; round++) begin
                push(make_desc(quiet_key(s, used), dst[4], 8'h10, 16'd64), (round == 0) ? 24 : 0);
            end

            // The same with the promotion in flight in way 1 and then in a full set: P takes way 0
            // of a free set, Q takes way 1 and its next lookup compares against that promotion,
            // and R evicts P and does the same in way 0. A compare that misses the promoted key
            // promotes it twice.
            begin
                int set = free_set(s, taken);
                key_t p = key_in_set(s, set, used);
                key_t q;
                key_t r;
                used.push_back(p);
                q = key_in_set(s, set, used);
                used.push_back(q);
                r = key_in_set(s, set, used);
                used.push_back(r);
                for (int round = 0; round < 2; round++) begin
                    push(make_desc(p, quiet_key(s, used), 8'h10, 16'd64), (round == 0) ? 24 : 0);
                end
                for (int round = 0; round < 4; round++) begin
                    push(make_desc(q, quiet_key(s, used), 8'h10, 16'd64), (round == 0) ? 24 : 0);
                end
                for (int round = 0; round < 4; round++) begin
                    push(make_desc(r, quiet_key(s, used), 8'h10, 16'd64), (round == 0) ? 24 : 0);
                end
            end
        end
    endtask

    // With SYN_MIN 2 and WINDOW_LEN 6 a key alerts once in each window of six updates. Its
    // updates come one to four cycles apart, so every alert and window clear meets a following
    // update in each stage of the context pipeline, which must forward it.
    task automatic context_spacing(ref key_t used[$]);
        for (int s = 0; s < 6; s++) begin
            int taken[$];
            key_t k = key_in_set(s, free_set(s, taken), used);
            used.push_back(k);
            for (int n = 0; n < 48; n++) begin
                key_t other = quiet_key(-1, used);
                push((s % 2) ? make_desc(k, other, 8'h02, 16'd0) : make_desc(other, k, 8'h02, 16'd0),
                     n < 4 ? 0 : $urandom_range(0, 3));
            end
        end
    endtask

    // Shard offsets below the counters decode bits 11:4 as well, so an alias of STATUS or
    // UPDATES1 must read zero.
    task automatic mgmt_aliases();
        for (int s = 0; s < 6; s++) begin
            expect_read(shard_addr(s, (16 << s) | S_STATUS), 0, $sformatf("shard %0d offset %h", s, (16 << s) | S_STATUS));
            expect_read(shard_addr(s, ((s % 2) ? 'h800 : 'h400) | S_UPDATES1), 0,
                        $sformatf("shard %0d offset %h", s, ((s % 2) ? 'h800 : 'h400) | S_UPDATES1));
        end
    endtask

    // Every row-index bit of the pins at both values: per shard a key on each lane, a lane 1
    // key for each row whose index there is the complement, and one such key on lane 0.
    task automatic pin_audit();
        key_t keys[$];
        int rows[$];
        for (int s = 0; s < 6; s++) begin
            key_t x0 = key_in_shard(s);
            key_t x1 = key_in_shard(s);
            key_t y;
            keys.push_back(x0); rows.push_back(-1);
            keys.push_back(x1); rows.push_back(-1);
            for (int n = 0; n < 3; n++) push(make_desc(x0, x1, 8'h00, 16'd0));
            for (int r = 0; r < 4; r++) begin
                y = key_with_index(s, r, ~key_index(x1, r) & 1023);
                keys.push_back(y); rows.push_back(r);
                for (int n = 0; n < 3; n++) push(make_desc(random_key(), y, 8'h00, 16'd0));
            end
            y = key_with_index(s, s % 4, ~key_index(x0, s % 4) & 1023);
            keys.push_back(y); rows.push_back(s % 4);
            for (int n = 0; n < 3; n++) push(make_desc(y, random_key(), 8'h00, 16'd0));
        end
        drain();
        foreach (keys[i]) check_key(keys[i], "pin audit", rows[i]);
        if (sb.errors > 0) errors += sb.errors;
        sb.errors = 0;
    endtask

    // An eviction whose way the lane order leaves free, in every shard. Keys A (lane 1) and B
    // (lane 0) look up a free set in one cycle and take both ways in either order, and C (lane 0)
    // evicts one of them 80 cycles later, well after both lookups but inside the reference's
    // window of free order. A and B are then looked up again, far apart: with A evicted the set
    // takes two more promotions, with B evicted one, and PROMOTIONS must show one of the two.
    task automatic eviction_race(ref key_t used[$]);
        for (int s = 0; s < 6; s++) begin
            int taken[$];
            int set;
            key_t a;
            key_t b;
            key_t c;
            // sets of keys already queued are not yet held in the reference
            foreach (used[i]) if (key_shard(used[i]) == s) taken.push_back(key_set(used[i]));
            set = free_set(s, taken);
            a = key_in_set(s, set, used);
            used.push_back(a);
            b = key_in_set(s, set, used);
            used.push_back(b);
            c = key_in_set(s, set, used);
            used.push_back(c);
            push(make_desc(b, a, 8'h10, 16'd64), 0);
            push(make_desc(b, a, 8'h10, 16'd64), 0);
            push(make_desc(c, quiet_key(s, used), 8'h10, 16'd64), 79);
            push(make_desc(c, quiet_key(s, used), 8'h10, 16'd64), 0);
            push(make_desc(quiet_key(s, used), a, 8'h10, 16'd64), 200);
            push(make_desc(b, quiet_key(s, used), 8'h10, 16'd64), 200);
        end
    endtask

    task automatic tables_body();
        key_t used[$];
        mgmt_aliases();
        reg_write_task(A_THRESHOLD, 2);
        reg_write_task(A_SYN_MIN, 2);
        reg_write_task(A_WINDOW_LEN, 6);
        keytable_sets(used);
        context_spacing(used);
        eviction_race(used);
        check_lookups("key-table sets, context forwarding and evictions");
    endtask

    // ------------------------------------------------------------------
    // epoch tags and the sweep in every word, forwarding from two updates back, key-table bits

    localparam int HUB_WORD = 3 * 64 + 62;

    // Every bit of both ways of the key-table RAM is seen at both values. In one set of each
    // shard, twelve keys pass through each way, promoted two at a time (way 0, then way 1), and
    // each is looked up again after its write has landed, so a bit read wrong turns that hit into
    // a promotion. A shard's keys all come on one lane, so its lookups keep their order.
    task automatic keytable_bits();
        key_t keys[$];
        int set;
        int index[4];
        for (int s = 0; s < 6; s++) begin
            set = $urandom_range(0, 63);
            for (int k = 0; k < 24; k++) begin
                for (int r = 0; r < 4; r++) index[r] = ($urandom_range(0, HUB_WORD - 1) << 2) | 1;
                keys.push_back(key_for_hash(placed_hash(s, set, index)));
            end
        end
        for (int p = 0; p < 12; p++) begin
            for (int step = 0; step < 3; step++) begin
                for (int k = 0; k < 2; k++) begin
                    for (int s = 0; s < 6; s += 2) begin
                        push(make_desc(keys[24 * s + 2 * p + k], keys[24 * (s + 1) + 2 * p + k], 8'h10, 16'd64),
                             (step == 2 && k == 0 && s == 0) ? 16 : 0);
                    end
                end
            end
        end
        check_lookups("key-table bits");
    endtask

    // Every word of every row and shard has a counter at position 0 that only its own key
    // updates. The key's other rows count at one of two shared counters in bank 3, which stay far
    // above the threshold, so its estimate is that counter's value.
    function automatic void halving_keys(ref key_t keys[$]);
        int index[4];
        for (int s = 0; s < 6; s++) begin
            for (int r = 0; r < 4; r++) begin
                for (int word = 0; word < 256; word++) begin
                    for (int other = 0; other < 4; other++) index[other] = ((HUB_WORD + (word & 1)) << 2) | 1;
                    index[r] = word << 2;
                    keys.push_back(key_for_hash(placed_hash(s, $urandom_range(0, 63), index)));
                end
            end
        end
        keys.shuffle();
    endfunction

    // Forwarding from two updates back: a key updates a word, and two cycles later, with an idle
    // cycle between, a second key updates another counter of it, for each pair of lanes, row and
    // counter position 1 to 3. The second key counts alone in that row and at a shared counter
    // elsewhere, so at threshold 2 a value taken wrong from the history shows as a lookup. The
    // other key of each descriptor is one of two keys of the next shard, one for each lane,
    // which count at the shared counters only and look up every time. Words where the key-table
    // keys counted at position 1 are skipped, since a pair there would look up in a random set.
    task automatic history_pairs();
        int words[$];
        int first[4];
        int second[4];
        int shared[4];
        int word;
        key_t x;
        key_t y;
        key_t other[12];
        for (int r = 0; r < 4; r++) shared[r] = ((HUB_WORD + 1) << 2) | 1;
        for (int s = 0; s < 6; s++) begin
            other[2 * s] = key_for_hash(placed_hash(s, 2 * s, shared));
            other[2 * s + 1] = key_for_hash(placed_hash(s, 2 * s + 1, shared));
        end
        for (int s = 0; s < 6; s++) begin
            for (int r = 0; r < 4; r++) begin
                words.delete();
                for (int w = 0; w < HUB_WORD; w++) begin
                    bit idle = 1;
                    for (int c = 1; c < 4; c++) if (sb.count_hi[s][r][(w << 2) | c] != 0) idle = 0;
                    if (idle) words.push_back(w);
                end
                words.shuffle();
                for (int lanes = 0; lanes < 4; lanes++) begin
                    for (int position = 1; position < 4; position++) begin
                        word = words.pop_front();
                        for (int row = 0; row < 4; row++) begin
                            first[row] = (HUB_WORD << 2) | 1;
                            second[row] = (HUB_WORD << 2) | 1;
                        end
                        first[r] = (word << 2) | ((position == 1) ? 2 : 1);
                        second[r] = (word << 2) | position;
                        x = key_for_hash(placed_hash(s, $urandom_range(0, 63), first));
                        y = key_for_hash(placed_hash(s, $urandom_range(0, 63), second));
                        push((lanes & 1) ? make_desc(other[2 * ((s + 1) % 6)], x, 8'h10, 16'd64)
                                         : make_desc(x, other[2 * ((s + 1) % 6) + 1], 8'h10, 16'd64), 3);
                        push((lanes & 2) ? make_desc(other[2 * ((s + 1) % 6)], y, 8'h10, 16'd64)
                                         : make_desc(y, other[2 * ((s + 1) % 6) + 1], 8'h10, 16'd64), 1);
                    end
                end
            end
        end
        check_lookups("forwarding from two updates back");
    endtask

    // One key per word of a bank, with that word's counter at position 2 (lane 0) or 3 (lane 1)
    // in all four rows, in key-table set equal to the word
    function automatic void race_keys(int shard, int bank, int lane, ref key_t keys[$]);
        int index[4];
        keys.delete();
        for (int word = 0; word < 64; word++) begin
            for (int r = 0; r < 4; r++) index[r] = (bank << 8) | (word << 2) | (2 + lane);
            keys.push_back(key_for_hash(placed_hash(shard, word, index)));
        end
    endfunction

    task automatic test_sweep();
        key_t halving[$];
        int lead = 2;
        int offsets[$];
        int pair;
        int shard0;
        int bank0;
        int shard1;
        int bank1;
        key_t lane0[$];
        key_t lane1[$];
        int expiry;
        int first;
        watchdog_cycles = 140000;
        start();
        build_basis();
        reg_write_task(A_EPOCH_LEN, 384);

        // inside the first epoch
        reg_write_task(A_THRESHOLD, 2);
        keytable_bits();
        reg_write_task(A_THRESHOLD, 3);
        halving_keys(halving);
        for (int pass = 0; pass < 2; pass++) begin
            for (int i = 0; i + 1 < halving.size(); i += 2) push(make_desc(halving[i], halving[i + 1], 8'h10, 16'd64));
        end
        while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);
        reg_write_task(A_THRESHOLD, 2);
        history_pairs();
        bank_reads(1, 3);
        $display("BENCH sweep: the cases inside the first epoch ended %0d cycles before its expiry", sb.next_expiry - cycle);
        if (cycle > sb.next_expiry - 1000) fail("the cases inside the first epoch ran past it");

        // Each epoch starts with a stream of one lane of a shard through the 64 words of a bank,
        // one a cycle, and the other lane of another shard through another bank. The stream reads
        // the bank in every row in every cycle, so the sweep there can only pass the words already
        // updated, and every word's first update of the epoch comes before the sweep reaches it.
        // Its second update, once the sweep is done, must give an estimate of 2 and a lookup; a word
        // halved again by the sweep or at L3 gives 1. Every pair of shard, bank and lane runs in an
        // odd and in an even epoch, and no other key counts at positions 2 and 3 by then.
        // The rest of each epoch checks the words counted in the first epoch: two expiries later
        // each reads 0, so one update gives an estimate of 1, and a word never halved gives 3.
        for (int k = 0; k < 48; k++) begin
            pair = (k < 24) ? k : (k - 23) % 24;
            shard0 = pair % 6;
            bank0 = pair / 6;
            shard1 = (pair + 3) % 6;
            bank1 = (bank0 + 2) % 4;
            race_keys(shard0, bank0, 0, lane0);
            race_keys(shard1, bank1, 1, lane1);
            while (stim_desc.size() > 0 || desc_valid) @(posedge core_clk);
            expiry = sb.next_expiry;
            if (cycle > expiry - lead - 4) fail($sformatf("epoch %0d: the updates of the epoch before ran into its expiry", k + 1));
            while (cycle < expiry - lead) @(posedge core_clk);
            first = stamp;
            // The gap between the passes frees the bank's ports, so a sweep that takes a word
            // of the first pass for one not yet updated halves it before its second update.
            for (int pass = 0; pass < 2; pass++) begin
                foreach (lane0[w]) push(make_desc(lane0[w], lane1[w], 8'h10, 16'd64), (pass == 1 && w == 0) ? 16 : 0);
            end
            for (int n = 0; n < 67 && k > 0 && halving.size() >= 2; n++) begin
                push(make_desc(halving.pop_front(), halving.pop_front(), 8'h10, 16'd64));
            end
            while (!accept_cycle_of.exists(first)) @(posedge core_clk);
            offsets.push_back(accept_cycle_of[first] - expiry);
            if (k == 0) lead += accept_cycle_of[first] - expiry;
        end
        $display("BENCH sweep: streams began %p cycles after their expiries", offsets);
        foreach (offsets[i]) begin
            if (i > 0 && (offsets[i] < 0 || offsets[i] > 2)) fail($sformatf("the stream of epoch %0d began %0d cycles after its expiry", i + 1, offsets[i]));
        end
        if (halving.size() > 1) fail("the halving checks did not all fit in the epochs");
        begin
            key_t none[$];
            check_all(none, "sweep");
        end
    endtask

    // ------------------------------------------------------------------
    // replay of a case from the generator, against the reference model's results

    logic [335:0] replay_stimulus[4096];
    logic [47:0]  replay_writes[16];
    logic [63:0]  replay_counters[512];
    logic [31:0]  replay_status[36];
    logic [191:0] replay_alerts[512];
    logic [31:0]  replay_sizes[4];

    task automatic test_replay();
        string dir = "tests/cases";
        int n_desc;
        int n_writes;
        int n_counters;
        int n_alerts;
        string names[6] = '{"UPDATES0", "UPDATES1", "LOOKUPS", "PROMOTIONS", "ALERTS", "DROPS"};
        int offsets[6] = '{S_UPDATES0, S_UPDATES1, S_LOOKUPS, S_PROMOTIONS, S_ALERTS, S_DROPS};
        void'($value$plusargs("cases=%s", dir));
        foreach (replay_sizes[i]) replay_sizes[i] = '1;
        $readmemh({dir, "/replay_sizes.hex"}, replay_sizes);
        $readmemh({dir, "/replay_stimulus.hex"}, replay_stimulus);
        $readmemh({dir, "/replay_writes.hex"}, replay_writes);
        $readmemh({dir, "/replay_counters.hex"}, replay_counters);
        $readmemh({dir, "/replay_status.hex"}, replay_status);
        $readmemh({dir, "/replay_alerts.hex"}, replay_alerts);
        n_desc = int'(replay_sizes[0]);
        n_writes = int'(replay_sizes[1]);
        n_counters = int'(replay_sizes[2]);
        n_alerts = int'(replay_sizes[3]);
        if (replay_sizes[3] === '1 || n_desc <= 0 || n_desc > 4096 || n_writes > 16 || n_counters > 512 || n_alerts > 512) begin
            fail($sformatf("the replay files in %s are missing or malformed", dir));
            return;
        end
        start();
        for (int i = 0; i < n_writes; i++) reg_write_task(replay_writes[i][47:32], replay_writes[i][31:0]);
        for (int i = 0; i < n_desc; i++) push(replay_stimulus[i][319:0], int'(replay_stimulus[i][335:320]));
        begin
            key_t none[$];
            check_all(none, "replay");
        end

        // the design and the bench's reference, each against the model
        for (int i = 0; i < n_counters; i++) begin
            int s = int'(replay_counters[i][63:56]);
            int r = int'(replay_counters[i][55:48]);
            int index = int'(replay_counters[i][47:32]);
            int expected = int'(replay_counters[i][31:0]);
            logic [31:0] value;
            reg_read_task(counter_addr(s, r, index), value);
            if (int'(value) != expected) fail($sformatf("replay: COUNTER[%0d][%0d] of shard %0d is %0d, the model gives %0d", r, index, s, value, expected));
            if (sb.count_lo[s][r][index] != expected || sb.count_hi[s][r][index] != expected) begin
                fail($sformatf("replay: the bench's reference has COUNTER[%0d][%0d] of shard %0d at %0d, the model %0d", r, index, s,
                               sb.count_lo[s][r][index], expected));
            end
        end
        // the design's shard registers already equal the reference's, which must equal the model's
        for (int s = 0; s < 6; s++) begin
            for (int k = 0; k < 6; k++) begin
                int expected = int'(replay_status[6 * s + k]);
                // The case holds two-lane counts, and a single lane takes both keys.
                if (sb.lanes == 1 && offsets[k] == S_UPDATES0) expected += int'(replay_status[6 * s + 1]);
                if (sb.lanes == 1 && offsets[k] == S_UPDATES1) expected = 0;
                if (int'(sb.expected_shard_register(s, offsets[k])) != expected) begin
                    fail($sformatf("replay: shard %0d %s is %0d in the bench's reference, %0d in the model", s, names[k],
                                   sb.expected_shard_register(s, offsets[k]), expected));
                end
            end
        end

        // alerts: the same set, and each key's alerts in the model's order
        if (alert_log.size() != n_alerts) fail($sformatf("replay: %0d alerts at the port, the model gives %0d", alert_log.size(), n_alerts));
        for (int i = 0; i < n_alerts; i++) begin
            int want_rank = 0;
            int seen_rank = 0;
            int found = -1;
            for (int j = 0; j < i; j++) if (replay_alerts[j][127:0] == replay_alerts[i][127:0]) want_rank++;
            foreach (alert_log[j]) begin
                if (alert_log[j][127:0] == replay_alerts[i][127:0]) begin
                    if (seen_rank == want_rank) begin
                        found = j;
                        break;
                    end
                    seen_rank++;
                end
            end
            if (found < 0 || alert_log[found] != replay_alerts[i]) begin
                fail($sformatf("replay: alert %0d of the model (%h) is not the port's alert %0d of its key", i, replay_alerts[i], want_rank));
            end
        end
        $display("BENCH replay: %0d descriptors, %0d counters, %0d alerts compared with the model", n_desc, n_counters, n_alerts);
        bank_reads(0, 0);
    endtask

    // One counter at every bank and counter position of the given rows of every shard, so that
    // each bit of every sketch bank's read data is seen once. A counter that the reference holds
    // above zero is taken where there is one. The replay reads row 0 after its case, and the
    // sweep run rows 1 to 3 in the idle end of its first epoch.
    task automatic bank_reads(input int first_row, input int last_row);
        for (int s = 0; s < 6; s++) begin
            for (int r = first_row; r <= last_row; r++) begin
                for (int b = 0; b < 4; b++) begin
                    for (int c = 0; c < 4; c++) begin
                        int words[$];
                        int word;
                        words.delete();
                        for (int w = 0; w < 64; w++) begin
                            if (sb.count_hi[s][r][(b << 8) | (w << 2) | c] > 0) words.push_back(w);
                        end
                        word = (words.size() > 0) ? words[$urandom_range(0, words.size() - 1)] : $urandom_range(0, 63);
                        check_counter(s, r, (b << 8) | (word << 2) | c, "bank read");
                    end
                end
            end
        end
        if (sb.errors > 0) errors += sb.errors;
        sb.errors = 0;
    endtask

    // ------------------------------------------------------------------

    task automatic run_test(input string name);
        case (name)
            "workload":     test_workload();
            "flood":        test_flood();
            "latency":      test_latency();
            "dr1_dr2":      test_dr1_dr2();
            "epochs":       test_epochs();
            "dr4_dr6_epochs": test_epochs(1);
            "dr4":          test_dr4();
            "dr5":          test_dr5();
            "resets":       test_resets();
            "backpressure": test_backpressure();
            "replay":       test_replay();
            "sweep":        test_sweep();
            default: begin
                fail($sformatf("unknown test %s", name));
            end
        endcase
    endtask

    initial begin
        #1ps;
        sb.strict_no_drop = 1;
        $display("BENCH run %s", test_name);
        run_test(test_name);
        drain();
        if (sb.errors > 0) errors += sb.errors;
        $display("BENCH reference: %0d evictions whose way the lane order left free", sb.free_evictions);
        $display("BENCH register port: %0d transfers in %0d core_clk cycles, %0d quiet points", reg_transfers,
                 reg_transfer_cycles, quiet_points);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        end
        $finish;
    end

endmodule
