// Transaction-level reference of the block, as the interface specification defines it
package fcor_tb_pkg;

    typedef logic [127:0] key_t;
    typedef logic [55:0]  hash_t;
    typedef logic [191:0] alert_t;

    // register map
    localparam logic [15:0] A_ID         = 16'h0000;
    localparam logic [15:0] A_STATUS     = 16'h0001;
    localparam logic [15:0] A_EPOCH_LEN  = 16'h0002;
    localparam logic [15:0] A_THRESHOLD  = 16'h0003;
    localparam logic [15:0] A_SYN_MIN    = 16'h0004;
    localparam logic [15:0] A_EMPTY_MIN  = 16'h0005;
    localparam logic [15:0] A_WINDOW_LEN = 16'h0006;
    localparam logic [15:0] A_ACCEPTED   = 16'h0008;
    localparam logic [15:0] A_EPOCHS     = 16'h0009;
    localparam logic [15:0] A_ALERTS     = 16'h000A;
    localparam logic [15:0] A_SEED       = 16'h1000;
    localparam logic [15:0] A_SHARD      = 16'h4000;

    localparam int S_UPDATES0     = 0;
    localparam int S_UPDATES1     = 1;
    localparam int S_CONFLICTS    = 2;
    localparam int S_SWEEP_STALLS = 3;
    localparam int S_LOOKUPS      = 4;
    localparam int S_PROMOTIONS   = 5;
    localparam int S_ALERTS       = 6;
    localparam int S_DROPS        = 7;
    localparam int S_EPOCH        = 8;
    localparam int S_STATUS       = 9;
    localparam int S_COUNTER      = 'h1000;

    localparam logic [31:0] ID_VALUE = 32'h4643_4F52;

    // The epoch timer is exact: the first cycle with core_rst_n high is cycle 0 and the timer
    // expires in cycles EPOCH_ORIGIN + n * EPOCH_LEN (the interface specification, section
    // Epochs). band_early and band_late widen that point for a design that would be allowed
    // some slack; both are zero.
    localparam int EPOCH_ORIGIN = 5;

    // How far the other lane of a shard may run ahead or behind, in accepted cycles
    localparam int LANE_SKEW = 64;

    // Cycles after acceptance at which an update is final for the reference
    localparam int SETTLE = LANE_SKEW + 2;

    function automatic logic [15:0] shard_addr(int shard, int offset);
        return 16'(32'h4000 + 32'h2000 * shard + offset);
    endfunction

    function automatic logic [15:0] counter_addr(int shard, int row, int index);
        return shard_addr(shard, S_COUNTER + 'h400 * row + index);
    endfunction

    function automatic int sat16(int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    typedef struct {
        int threshold;
        int syn_min;
        int empty_min;
        int window_len;
    } config_t;

    // one key update of an accepted descriptor
    typedef struct {
        int    serial;
        int    cycle;
        int    epoch;
        bit    in_band;
        int    shard;
        int    lane;
        key_t  key;
        int    set;
        int    index[4];
        int    value_lo[4];
        int    value_hi[4];
        int    other_before[4];
        int    other_after[4];
        logic [7:0]  flags;
        bit    payload;
        logic [31:0] stamp;
        config_t cfg_a;
        config_t cfg_b;
    } update_t;

    // An update that flagged its context, with the alert it would raise. An optional candidate
    // is one that only some of the allowed key-table outcomes raise.
    typedef struct {
        int     window;
        int     cycle;
        int     shard;
        bit     optional;
        alert_t data;
    } candidate_t;

    typedef struct {
        int   syn;
        int   ack;
        int   payload;
        int   window;
        int   window_id;
    } context_t;

    // Key-table outcomes that the reference keeps apart for one set
    localparam int OUTCOMES = 8;

    class Reference;

        // configuration and seeds
        hash_t   seed[128];
        hash_t   seed_next[128];
        bit      seed_pending;
        config_t cfg;
        config_t cfg_next;
        bit      cfg_pending;
        int      epoch_len;

        // sketch: every counter as an interval, exact unless an epoch band touched it
        int      count_lo[6][4][1024];
        int      count_hi[6][4][1024];

        // epoch timer
        int      reset_end_cycle;
        int      next_expiry;
        int      timer_len;
        int      epoch;
        int      band_early;
        int      band_late;
        int      band_touch[6][4][1024];
        int      band_list[$];

        // Key tables. A set holds one state, or after an eviction whose way the lane order
        // leaves free, one for each allowed outcome, with the promotions that it adds.
        int      outcomes[6][64];
        bit      way_valid[6][64][OUTCOMES][2];
        key_t    way_key[6][64][OUTCOMES][2];
        bit      last_used[6][64][OUTCOMES];
        context_t way_context[6][64][OUTCOMES][2];
        int      outcome_promotions[6][64][OUTCOMES];
        int      free_evictions;

        // update lanes per shard of the design under test (the sizing parameter)
        int      lanes;
        int      set_last_cycle[6][64][2];
        key_t    set_last_key[6][64][2];
        bit      set_order_free[6][64];
        int      key_lane0_cycle[key_t];
        int      key_lane1_cycle[key_t];

        // pending updates, oldest first
        update_t pending[$];

        // alert candidates and the alerts seen at the port
        candidate_t candidates[key_t][$];
        int      next_candidate[key_t];
        int      last_window_out[key_t];
        alert_t  port_alerts[$];
        int      port_cycles[$];
        int      window_counter;

        // expected register values
        int unsigned accepted;
        int unsigned epochs;
        int unsigned alerts_taken;
        int unsigned updates0[6];
        int unsigned updates1[6];
        int unsigned lookups[6];
        int unsigned promotions[6];
        int unsigned shard_alerts[6];
        int unsigned drops_committed[6];
        int unsigned optional_passed[6];
        int      worst_latency;
        int      serial;
        bit      strict_no_drop;
        int      errors;
        string   last_error;

        function new();
            band_early = 0;
            band_late = 0;
            strict_no_drop = 1;
            errors = 0;
            free_evictions = 0;
            lanes = 2;
            reset_state(0);
        endfunction

        function void fail(string text);
            errors++;
            last_error = text;
            $display("BENCH FAIL reference: %s", text);
        endfunction

        // core reset: every core register returns to its reset value
        function void reset_state(int release_cycle);
            hash_known.delete();
            for (int row = 0; row < 128; row++) begin
                seed[row] = fcor_pkg::seed_reset(row);
                seed_next[row] = seed[row];
            end
            seed_pending = 0;
            cfg.threshold = 1024;
            cfg.syn_min = 16;
            cfg.empty_min = 32;
            cfg.window_len = 64;
            cfg_next = cfg;
            cfg_pending = 0;
            epoch_len = 65536;
            for (int s = 0; s < 6; s++) begin
                for (int r = 0; r < 4; r++) begin
                    for (int i = 0; i < 1024; i++) begin
                        count_lo[s][r][i] = 0;
                        count_hi[s][r][i] = 0;
                        band_touch[s][r][i] = 0;
                    end
                end
                for (int set = 0; set < 64; set++) begin
                    outcomes[s][set] = 1;
                    for (int o = 0; o < OUTCOMES; o++) begin
                        for (int w = 0; w < 2; w++) begin
                            way_valid[s][set][o][w] = 0;
                            way_key[s][set][o][w] = '0;
                            way_context[s][set][o][w] = '{0, 0, 0, 0, 0};
                        end
                        last_used[s][set][o] = 1;
                        outcome_promotions[s][set][o] = 0;
                    end
                    for (int w = 0; w < 2; w++) begin
                        set_last_cycle[s][set][w] = -1000000;
                        set_last_key[s][set][w] = '0;
                    end
                    set_order_free[s][set] = 0;
                end
                updates0[s] = 0;
                updates1[s] = 0;
                lookups[s] = 0;
                promotions[s] = 0;
                shard_alerts[s] = 0;
                drops_committed[s] = 0;
                optional_passed[s] = 0;
            end
            band_list.delete();
            key_lane0_cycle.delete();
            key_lane1_cycle.delete();
            pending.delete();
            candidates.delete();
            next_candidate.delete();
            last_window_out.delete();
            port_alerts.delete();
            port_cycles.delete();
            window_counter = 1;
            accepted = 0;
            epochs = 0;
            alerts_taken = 0;
            reset_end_cycle = release_cycle;
            timer_len = 65536;
            next_expiry = release_cycle + EPOCH_ORIGIN + timer_len;
            epoch = 0;
        endfunction

        // H3 hash of a key under a seed table
        function hash_t hash_with(key_t key, bit use_next);
            hash_t h = '0;
            for (int i = 0; i < 128; i++) begin
                if (key[i]) begin
                    h ^= use_next ? seed_next[i] : seed[i];
                end
            end
            return h;
        endfunction

        // The stimulus hashes the same keys again and again while it picks keys that share no
        // counter, so hashes under the current seeds are kept until a seed changes.
        hash_t   hash_known[key_t];

        function hash_t hash(key_t key);
            if (!hash_known.exists(key)) hash_known[key] = hash_with(key, 0);
            return hash_known[key];
        endfunction

        static function int shard_of(hash_t h);
            return int'((32'(h[15:0]) * 6) >> 16);
        endfunction

        static function int row_index(hash_t h, int row);
            return int'(h[16 + 10 * row +: 10]);
        endfunction

        // register writes through the port: the new value applies at one point inside the window
        function void write_begin(logic [15:0] address, logic [31:0] data);
            if (address >= A_SEED && address < A_SEED + 256) begin
                int row = int'(address - A_SEED) / 2;
                if (address[0] == 0) begin
                    seed_next[row][31:0] = data;
                end else begin
                    seed_next[row][55:32] = data[23:0];
                end
                seed_pending = 1;
            end else begin
                case (address)
                    A_THRESHOLD:  cfg_next.threshold = int'(data[15:0]);
                    A_SYN_MIN:    cfg_next.syn_min = int'(data[15:0]);
                    A_EMPTY_MIN:  cfg_next.empty_min = int'(data[7:0]);
                    A_WINDOW_LEN: cfg_next.window_len = (data[7:0] == 0) ? 1 : int'(data[7:0]);
                    A_EPOCH_LEN:  epoch_len = (data < 256) ? 256 : int'(data);
                    default: ;
                endcase
                cfg_pending = 1;
            end
        endfunction

        function void write_end();
            cfg = cfg_next;
            cfg_pending = 0;
            if (seed_pending) hash_known.delete();
            for (int row = 0; row < 128; row++) begin
                seed[row] = seed_next[row];
            end
            seed_pending = 0;
        endfunction

        // a write that a reset undid: back to the committed values
        function void write_cancel();
            cfg_next = cfg;
            cfg_pending = 0;
            for (int row = 0; row < 128; row++) begin
                seed_next[row] = seed[row];
            end
            seed_pending = 0;
        endfunction

        function logic [31:0] read_value(logic [15:0] address);
            if (address >= A_SEED && address < A_SEED + 256) begin
                int row = int'(address - A_SEED) / 2;
                return address[0] ? {8'h00, seed[row][55:32]} : seed[row][31:0];
            end
            case (address)
                A_ID:         return ID_VALUE;
                A_STATUS:     return 32'd1;
                A_EPOCH_LEN:  return 32'(epoch_len);
                A_THRESHOLD:  return 32'(cfg.threshold);
                A_SYN_MIN:    return 32'(cfg.syn_min);
                A_EMPTY_MIN:  return 32'(cfg.empty_min);
                A_WINDOW_LEN: return 32'(cfg.window_len);
                A_ACCEPTED:   return accepted;
                A_EPOCHS:     return epochs;
                A_ALERTS:     return alerts_taken;
                default:      return 32'd0;
            endcase
        endfunction

        function bit in_band(int cycle);
            return cycle >= next_expiry - band_early && cycle < next_expiry + band_late;
        endfunction

        // called once for every core_clk cycle, before the acceptances of that cycle
        function void advance(int cycle);
            while (cycle >= next_expiry + band_late) begin
                expire();
            end
            while (pending.size() > 0 && pending[0].cycle + SETTLE <= cycle) begin
                update_t u = pending.pop_front();
                settle(u);
            end
            while (port_alerts.size() > 0 && port_cycles[0] + SETTLE + 2 <= cycle) begin
                match_alert(port_alerts.pop_front(), port_cycles.pop_front());
            end
        endfunction

        // the halving at a tick, with the band's updates on either side of it
        function void expire();
            if (cfg_pending) begin
                fail($sformatf("epoch expiry at cycle %0d while a register write was pending; the stimulus must keep them apart", next_expiry));
            end
            for (int s = 0; s < 6; s++) begin
                for (int r = 0; r < 4; r++) begin
                    for (int i = 0; i < 1024; i++) begin
                        int m = band_touch[s][r][i];
                        int lo = count_lo[s][r][i];
                        int hi = count_hi[s][r][i];
                        if (m == 0) begin
                            count_lo[s][r][i] = lo / 2;
                            count_hi[s][r][i] = hi / 2;
                        end else begin
                            // lo: all m before the tick; hi: all m after it
                            count_lo[s][r][i] = sat16(lo + m) / 2;
                            count_hi[s][r][i] = sat16(hi / 2 + m);
                            band_touch[s][r][i] = 0;
                        end
                    end
                end
            end
            epochs++;
            epoch++;
            timer_len = epoch_len;
            next_expiry = next_expiry + timer_len;
        endfunction

        // one accepted descriptor
        function void accept(logic [319:0] desc, int cycle);
            update_t u[2];
            key_t keys[2];
            bit same_key;
            hash_t h;
            accepted++;
            serial++;
            keys[0] = desc[127:0];
            keys[1] = desc[255:128];
            same_key = keys[0] == keys[1];
            for (int lane = 0; lane < 2; lane++) begin
                h = hash(keys[lane]);
                if (seed_pending && hash_with(keys[lane], 1) != h) begin
                    fail($sformatf("descriptor %0d at cycle %0d hashes differently under a seed that is being written; the stimulus must avoid it", serial, cycle));
                end
                u[lane].serial = serial;
                u[lane].cycle = cycle;
                u[lane].epoch = epoch;
                u[lane].in_band = in_band(cycle);
                u[lane].shard = shard_of(h);
                u[lane].lane = (lanes == 1) ? 0 : lane;
                u[lane].key = keys[lane];
                u[lane].set = int'(h[5:0]);
                for (int r = 0; r < 4; r++) begin
                    u[lane].index[r] = row_index(h, r);
                    u[lane].other_before[r] = 0;
                    u[lane].other_after[r] = 0;
                end
                u[lane].flags = desc[263:256];
                u[lane].payload = desc[279:264] != 0;
                u[lane].stamp = desc[311:280];
                u[lane].cfg_a = cfg;
                u[lane].cfg_b = cfg_pending ? cfg_next : cfg;
                if (lane == 0 || lanes == 1) begin
                    updates0[u[lane].shard]++;
                end else begin
                    updates1[u[lane].shard]++;
                end
            end

            // increments of both keys first, then the values each update sees
            for (int lane = 0; lane < 2; lane++) begin
                for (int r = 0; r < 4; r++) begin
                    int s = u[lane].shard;
                    int i = u[lane].index[r];
                    if (u[lane].in_band) begin
                        if (band_touch[s][r][i] == 0) begin
                            band_list.push_back(s * 4096 + r * 1024 + i);
                        end
                        band_touch[s][r][i]++;
                    end else begin
                        count_lo[s][r][i] = sat16(count_lo[s][r][i] + 1);
                        count_hi[s][r][i] = sat16(count_hi[s][r][i] + 1);
                    end
                end
            end
            for (int lane = 0; lane < 2; lane++) begin
                for (int r = 0; r < 4; r++) begin
                    int s = u[lane].shard;
                    int i = u[lane].index[r];
                    int m = band_touch[s][r][i];
                    if (u[lane].in_band) begin
                        // before the tick: c + m; after it: at least floor((c + m - 1) / 2) + 1
                        u[lane].value_lo[r] = sat16((count_lo[s][r][i] + m - 1) / 2 + 1);
                        u[lane].value_hi[r] = sat16(count_hi[s][r][i] + m);
                    end else begin
                        u[lane].value_lo[r] = count_lo[s][r][i];
                        u[lane].value_hi[r] = count_hi[s][r][i];
                    end
                end
            end

            // the other lane of the same shard, up to LANE_SKEW cycles either side
            for (int lane = 0; lane < 2; lane++) begin
                for (int p = 0; p < pending.size(); p++) begin
                    if (pending[p].shard == u[lane].shard && pending[p].lane != u[lane].lane &&
                        cycle - pending[p].cycle <= LANE_SKEW &&
                        (pending[p].epoch == u[lane].epoch || pending[p].in_band || u[lane].in_band)) begin
                        for (int r = 0; r < 4; r++) begin
                            if (pending[p].index[r] == u[lane].index[r]) begin
                                u[lane].other_before[r]++;
                                pending[p].other_after[r]++;
                            end
                        end
                    end
                end
            end
            // With one lane the source key goes first and does not see the destination's
            // increment; with two either may see the other's.
            if (u[0].shard == u[1].shard && (lanes == 1 || !same_key)) begin
                for (int r = 0; r < 4; r++) begin
                    if (u[0].index[r] == u[1].index[r] && lanes == 1) begin
                        u[0].value_lo[r] = (u[0].value_lo[r] > 0) ? u[0].value_lo[r] - 1 : 0;
                        u[0].value_hi[r] = (u[0].value_hi[r] > 0) ? u[0].value_hi[r] - 1 : 0;
                    end else if (u[0].index[r] == u[1].index[r]) begin
                        u[0].other_before[r]++;
                        u[1].other_before[r]++;
                    end
                end
            end
            pending.push_back(u[0]);
            pending.push_back(u[1]);
        endfunction

        // an update whose window of lane skew has closed: lookup, promotion and context
        function void settle(update_t u);
            int est_lo = 65535;
            int est_hi = 65535;
            bit look_a;
            bit look_b;
            int s = u.shard;
            int set = u.set;
            int way;
            bit hit;
            for (int r = 0; r < 4; r++) begin
                int lo = u.value_lo[r] - u.other_before[r];
                int hi = sat16(u.value_hi[r] + u.other_after[r]);
                if (lo < 0) lo = 0;
                if (lo < est_lo) est_lo = lo;
                if (hi < est_hi) est_hi = hi;
            end
            look_a = decide(u, est_lo, est_hi, u.cfg_a.threshold);
            look_b = decide(u, est_lo, est_hi, u.cfg_b.threshold);
            if (look_a != look_b) begin
                fail($sformatf("lookup of descriptor %0d depends on where a threshold write applies; the stimulus must avoid it", u.serial));
            end
            if (!look_a) begin
                return;
            end

            lookups[s]++;

            // the other lane's recent use of this key or set makes the order free
            if (!key_lane0_cycle.exists(u.key)) begin
                key_lane0_cycle[u.key] = -1000000;
                key_lane1_cycle[u.key] = -1000000;
            end
            if (u.cycle - (u.lane == 0 ? key_lane1_cycle[u.key] : key_lane0_cycle[u.key]) <= 2 * LANE_SKEW) begin
                fail($sformatf("key %h looked up from both lanes within %0d cycles; the reference cannot order its context", u.key, 2 * LANE_SKEW));
            end
            if (u.lane == 0) begin
                key_lane0_cycle[u.key] = u.cycle;
            end else begin
                key_lane1_cycle[u.key] = u.cycle;
            end
            if (u.cycle - set_last_cycle[s][set][1 - u.lane] <= 2 * LANE_SKEW && set_last_key[s][set][1 - u.lane] != u.key) begin
                set_order_free[s][set] = 1;
            end
            set_last_cycle[s][set][u.lane] = u.cycle;
            set_last_key[s][set][u.lane] = u.key;

            // Each outcome kept for the set takes the lookup. An eviction while the lane order is
            // free may take either way (the interface specification, section Lookup, promotion
            // and context), so it splits its outcome in two.
            begin
                bit       next_valid[2 * OUTCOMES][2];
                key_t     next_key[2 * OUTCOMES][2];
                bit       next_last[2 * OUTCOMES];
                context_t next_context[2 * OUTCOMES][2];
                int       next_promotions[2 * OUTCOMES];
                bit       next_flag[2 * OUTCOMES];
                candidate_t next_candidate_of[2 * OUTCOMES];
                int       count = 0;
                int       fresh_id = window_counter;
                int       clear_id = window_counter + 1;
                bit       agree = 1;
                bit       split = 0;
                window_counter += 2;
                for (int o = 0; o < outcomes[s][set]; o++) begin
                    int ways[$];
                    ways.delete();
                    hit = 0;
                    way = 0;
                    for (int w = 0; w < 2; w++) begin
                        if (way_valid[s][set][o][w] && way_key[s][set][o][w] == u.key) begin
                            hit = 1;
                            way = w;
                        end
                    end
                    if (hit) begin
                        ways.push_back(way);
                    end else if (!way_valid[s][set][o][0]) begin
                        ways.push_back(0);
                    end else if (!way_valid[s][set][o][1]) begin
                        ways.push_back(1);
                    end else if (set_order_free[s][set]) begin
                        ways.push_back(0);
                        ways.push_back(1);
                        split = 1;
                    end else begin
                        ways.push_back(1 - last_used[s][set][o]);
                    end
                    foreach (ways[i]) begin
                        context_t c;
                        next_valid[count] = way_valid[s][set][o];
                        next_key[count] = way_key[s][set][o];
                        next_context[count] = way_context[s][set][o];
                        next_promotions[count] = outcome_promotions[s][set][o];
                        if (!hit) begin
                            next_promotions[count]++;
                            next_valid[count][ways[i]] = 1;
                            next_key[count][ways[i]] = u.key;
                            next_context[count][ways[i]] = '{0, 0, 0, 0, fresh_id};
                        end
                        next_last[count] = ways[i];
                        c = next_context[count][ways[i]];
                        step_context(u, s, c, clear_id, next_flag[count], next_candidate_of[count]);
                        next_context[count][ways[i]] = c;
                        count++;
                    end
                end
                if (split) free_evictions++;

                // an alert that some outcomes raise and others do not is optional
                for (int i = 1; i < count; i++) begin
                    if (next_flag[i] != next_flag[0] || (next_flag[i] && next_candidate_of[i] != next_candidate_of[0])) agree = 0;
                end
                for (int i = 0; i < count; i++) begin
                    bit known = 0;
                    if (!next_flag[i]) continue;
                    for (int j = 0; j < i; j++) if (next_flag[j] && next_candidate_of[j] == next_candidate_of[i]) known = 1;
                    if (known) continue;
                    next_candidate_of[i].optional = !agree;
                    candidates[u.key].push_back(next_candidate_of[i]);
                    if (!next_candidate.exists(u.key)) begin
                        next_candidate[u.key] = 0;
                        last_window_out[u.key] = 0;
                    end
                end

                // outcomes that are the same state with the same promotions are one
                outcomes[s][set] = 0;
                for (int i = 0; i < count; i++) begin
                    bit same = 0;
                    for (int o = 0; o < outcomes[s][set] && !same; o++) begin
                        if (way_valid[s][set][o] == next_valid[i] && way_key[s][set][o] == next_key[i] &&
                            last_used[s][set][o] == next_last[i] && way_context[s][set][o] == next_context[i] &&
                            outcome_promotions[s][set][o] == next_promotions[i]) same = 1;
                    end
                    if (same) continue;
                    if (outcomes[s][set] == OUTCOMES) begin
                        fail($sformatf("shard %0d set %0d has more than %0d allowed key-table outcomes", s, set, OUTCOMES));
                        break;
                    end
                    way_valid[s][set][outcomes[s][set]] = next_valid[i];
                    way_key[s][set][outcomes[s][set]] = next_key[i];
                    last_used[s][set][outcomes[s][set]] = next_last[i];
                    way_context[s][set][outcomes[s][set]] = next_context[i];
                    outcome_promotions[s][set][outcomes[s][set]] = next_promotions[i];
                    outcomes[s][set]++;
                end
                settle_promotions(s, set);
            end
            if (u.cycle - set_last_cycle[s][set][1 - u.lane] > 2 * LANE_SKEW) begin
                set_order_free[s][set] = 0;
            end
        endfunction

        // a set left with one outcome adds its promotions to the shard's count
        function void settle_promotions(int s, int set);
            int least = outcome_promotions[s][set][0];
            for (int o = 1; o < outcomes[s][set]; o++) begin
                if (outcome_promotions[s][set][o] < least) least = outcome_promotions[s][set][o];
            end
            promotions[s] += least;
            for (int o = 0; o < outcomes[s][set]; o++) outcome_promotions[s][set][o] -= least;
        endfunction

        // every PROMOTIONS value that some choice of outcomes gives, above the settled count
        function void promotion_offsets(int s, ref int offsets[$], input int skip_set = -1);
            offsets.delete();
            offsets.push_back(0);
            for (int set = 0; set < 64; set++) begin
                int grown[$];
                if (outcomes[s][set] < 2 || set == skip_set) continue;
                foreach (offsets[i]) begin
                    for (int o = 0; o < outcomes[s][set]; o++) begin
                        int value = offsets[i] + outcome_promotions[s][set][o];
                        bit seen = 0;
                        foreach (grown[j]) if (grown[j] == value) seen = 1;
                        if (!seen) grown.push_back(value);
                    end
                end
                offsets = grown;
            end
        endfunction

        // A PROMOTIONS read: allowed when some choice of outcomes gives it. The outcomes that no
        // such choice uses are dropped, and a set left with one outcome is settled.
        function bit promotions_match(int s, int unsigned value);
            int offsets[$];
            bit ok = 0;
            promotion_offsets(s, offsets);
            foreach (offsets[i]) if (promotions[s] + offsets[i] == value) ok = 1;
            if (!ok) return 0;
            for (int set = 0; set < 64; set++) begin
                int others[$];
                int kept = 0;
                if (outcomes[s][set] < 2) continue;
                promotion_offsets(s, others, set);
                for (int o = 0; o < outcomes[s][set]; o++) begin
                    bit used = 0;
                    foreach (others[i]) if (promotions[s] + others[i] + outcome_promotions[s][set][o] == value) used = 1;
                    if (used) begin
                        way_valid[s][set][kept] = way_valid[s][set][o];
                        way_key[s][set][kept] = way_key[s][set][o];
                        last_used[s][set][kept] = last_used[s][set][o];
                        way_context[s][set][kept] = way_context[s][set][o];
                        outcome_promotions[s][set][kept] = outcome_promotions[s][set][o];
                        kept++;
                    end
                end
                outcomes[s][set] = kept;
                settle_promotions(s, set);
            end
            return 1;
        endfunction

        function string promotions_text(int s);
            int offsets[$];
            string text = "";
            promotion_offsets(s, offsets);
            foreach (offsets[i]) text = {text, (i > 0) ? " or " : "", $sformatf("%0d", promotions[s] + offsets[i])};
            return text;
        endfunction

        // a way of the set is held in some outcome
        function bit way_taken(int s, int set, int w);
            for (int o = 0; o < outcomes[s][set]; o++) if (way_valid[s][set][o][w]) return 1;
            return 0;
        endfunction

        function bit decide(update_t u, int est_lo, int est_hi, int threshold);
            if (est_lo >= threshold) return 1;
            if (est_hi < threshold) return 0;
            fail($sformatf("estimate of descriptor %0d (key %h) lies in %0d..%0d around threshold %0d; the stimulus must avoid it",
                           u.serial, u.key, est_lo, est_hi, threshold));
            return 0;
        endfunction

        // one context update; clear_id names the window that a clear starts
        function void step_context(update_t u, int s, inout context_t c, input int clear_id, output bit flagged,
                                   output candidate_t cand);
            bit syn_flag;
            bit empty_flag;
            bit clear;
            bit syn_flag_b;
            bit empty_flag_b;
            bit clear_b;
            if (u.flags[1] && !u.flags[4]) c.syn = sat16(c.syn + 1);
            if (u.flags[4]) c.ack = sat16(c.ack + 1);
            if (u.payload) c.payload = sat16(c.payload + 1);
            c.window = c.window + 1;
            syn_flag = c.syn >= u.cfg_a.syn_min && c.syn > 2 * c.ack;
            empty_flag = c.payload == 0 && c.window >= u.cfg_a.empty_min;
            clear = c.window >= u.cfg_a.window_len;
            syn_flag_b = c.syn >= u.cfg_b.syn_min && c.syn > 2 * c.ack;
            empty_flag_b = c.payload == 0 && c.window >= u.cfg_b.empty_min;
            clear_b = c.window >= u.cfg_b.window_len;
            if (syn_flag != syn_flag_b || empty_flag != empty_flag_b || clear != clear_b) begin
                fail($sformatf("context update of descriptor %0d depends on where a register write applies; the stimulus must avoid it", u.serial));
            end
            flagged = syn_flag || empty_flag;
            cand.window = c.window_id;
            cand.cycle = u.cycle;
            cand.shard = s;
            cand.optional = 0;
            cand.data = {empty_flag, syn_flag, 6'(c.payload > 63 ? 63 : c.payload), 8'(c.ack > 255 ? 255 : c.ack),
                         16'(c.syn), u.stamp, u.key};
            if (clear) begin
                c = '{0, 0, 0, 0, clear_id};
            end
        endfunction

        // an alert taken at the port; matched once every update before it has settled
        function void port_alert(alert_t data, int first_cycle);
            alerts_taken++;
            port_alerts.push_back(data);
            port_cycles.push_back(first_cycle);
        endfunction

        function void match_alert(alert_t data, int first_cycle);
            key_t key = data[127:0];
            int n;
            int found = -1;
            int in_window = 0;
            if (!candidates.exists(key)) begin
                fail($sformatf("alert %h at cycle %0d for a key that no update flagged", data, first_cycle));
                return;
            end
            n = next_candidate[key];
            for (int i = n; i < candidates[key].size(); i++) begin
                if (candidates[key][i].data == data && (candidates[key][i].optional || candidates[key][i].window > last_window_out[key])) begin
                    found = i;
                    break;
                end
            end
            if (found < 0) begin
                fail($sformatf("alert %h at cycle %0d matches no flagging update of its key in order (next expected %h)",
                               data, first_cycle, n < candidates[key].size() ? candidates[key][n].data : '0));
                return;
            end
            begin
                candidate_t cand = candidates[key][found];
                int latency = first_cycle - cand.cycle;
                if (latency > worst_latency) worst_latency = latency;
                if (latency <= 0) begin
                    fail($sformatf("alert %h at cycle %0d comes before its descriptor (cycle %0d)", data, first_cycle, cand.cycle));
                end
                // skipped flagging updates were dropped, except those after an alert of their window
                // and those that only some key-table outcomes raise
                for (int i = n; i < found; i++) begin
                    if (!candidates[key][i].optional && candidates[key][i].window > last_window_out[key]) begin
                        drops_committed[candidates[key][i].shard]++;
                        in_window++;
                    end else if (candidates[key][i].optional) begin
                        optional_passed[candidates[key][i].shard]++;
                    end
                end
                if (in_window > 0 && strict_no_drop) begin
                    fail($sformatf("alert %h at cycle %0d: %0d earlier alerts of its key are missing with alert_ready high",
                                   data, first_cycle, in_window));
                end
                shard_alerts[cand.shard]++;
                n = found + 1;
                if (!cand.optional) begin
                    last_window_out[key] = cand.window;
                    while (n < candidates[key].size() && candidates[key][n].window == cand.window) begin
                        n++;
                    end
                end
                next_candidate[key] = n;
            end
        endfunction

        // settle everything (a quiet point or a reset)
        function void flush();
            while (pending.size() > 0) begin
                update_t u = pending.pop_front();
                settle(u);
            end
            while (port_alerts.size() > 0) begin
                match_alert(port_alerts.pop_front(), port_cycles.pop_front());
            end
        endfunction

        // after a stretch of alert backpressure: every flagged update still without an alert was dropped
        function void commit_drops();
            foreach (candidates[key]) begin
                for (int i = next_candidate[key]; i < candidates[key].size(); i++) begin
                    if (candidates[key][i].optional) begin
                        optional_passed[candidates[key][i].shard]++;
                    end else if (candidates[key][i].window > last_window_out[key]) begin
                        drops_committed[candidates[key][i].shard]++;
                    end
                end
                next_candidate[key] = candidates[key].size();
            end
        endfunction

        // drops as the shard must count them at a quiet point with every queue drained
        function int unsigned expected_drops(int shard);
            int unsigned total = drops_committed[shard];
            foreach (candidates[key]) begin
                for (int i = next_candidate[key]; i < candidates[key].size(); i++) begin
                    if (candidates[key][i].shard == shard && !candidates[key][i].optional &&
                        candidates[key][i].window > last_window_out[key]) total++;
                end
            end
            return total;
        endfunction

        // optional alerts of a shard that are not at the port, each of which may have been dropped
        function int unsigned optional_drops(int shard);
            int unsigned total = optional_passed[shard];
            foreach (candidates[key]) begin
                for (int i = next_candidate[key]; i < candidates[key].size(); i++) begin
                    if (candidates[key][i].shard == shard && candidates[key][i].optional) total++;
                end
            end
            return total;
        endfunction

        function int unsigned expected_shard_register(int shard, int offset);
            case (offset)
                S_UPDATES0:   return updates0[shard];
                S_UPDATES1:   return updates1[shard];
                S_LOOKUPS:    return lookups[shard];
                S_PROMOTIONS: return promotions[shard];
                S_ALERTS:     return shard_alerts[shard];
                S_DROPS:      return expected_drops(shard);
                S_EPOCH:      return epochs;
                S_STATUS:     return 1;
                default:      return 0;
            endcase
        endfunction

    endclass

endpackage
