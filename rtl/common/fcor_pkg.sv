// Shared sizes, field positions and register addresses
package fcor_pkg;

    // descriptor fields
    localparam int DESC_W       = 320;
    localparam int KEY_W        = 128;
    localparam int FLAGS_W      = 8;
    localparam int TIME_W       = 32;
    localparam int LEN_W        = 16;
    localparam int SRC_LSB      = 0;
    localparam int DST_LSB      = 128;
    localparam int FLAGS_LSB    = 256;
    localparam int LEN_LSB      = 264;
    localparam int TIME_LSB     = 280;

    // TCP flag bits inside the flags field
    localparam int FLAG_FIN     = 0;
    localparam int FLAG_SYN     = 1;
    localparam int FLAG_RST     = 2;
    localparam int FLAG_PSH     = 3;
    localparam int FLAG_ACK     = 4;
    localparam int FLAG_URG     = 5;
    localparam int FLAG_ECE     = 6;
    localparam int FLAG_CWR     = 7;

    // hashing
    localparam int SHARDS       = 6;
    localparam int HASH_W       = 56;
    localparam int SEED_ROWS    = 128;
    localparam int ROWS         = 4;
    localparam int ROW_IDX_W    = 10;
    localparam int SET_W        = 6;

    // sketch geometry
    localparam int BANKS        = 4;
    localparam int WORDS        = 64;
    localparam int WORD_IDX_W   = 6;
    localparam int CTR_W        = 16;
    localparam int CTRS_PER_WORD = 4;

    // alerts and contexts
    localparam int ALERT_W      = 192;
    localparam int CTX_W        = 64;

    // update lanes per shard (the sizing parameter, 1 or 2)
    localparam int LANES        = 2;

    // lane flow control
    localparam int LANE_DEPTH   = 8;

    // management chain
    localparam int MGMT_ADDR_W  = 13;
    localparam int MGMT_HOPS_W  = 2;

    // configuration entries on the key buses (in the key field)
    localparam int CFG_THRESHOLD_LSB = 0;
    localparam int CFG_SYN_MIN_LSB   = 16;
    localparam int CFG_EMPTY_MIN_LSB = 32;
    localparam int CFG_WINDOW_LSB    = 40;

    // top register addresses
    localparam logic [15:0] REG_ID         = 16'h0000;
    localparam logic [15:0] REG_STATUS     = 16'h0001;
    localparam logic [15:0] REG_EPOCH_LEN  = 16'h0002;
    localparam logic [15:0] REG_THRESHOLD  = 16'h0003;
    localparam logic [15:0] REG_SYN_MIN    = 16'h0004;
    localparam logic [15:0] REG_EMPTY_MIN  = 16'h0005;
    localparam logic [15:0] REG_WINDOW_LEN = 16'h0006;
    localparam logic [15:0] REG_ACCEPTED   = 16'h0008;
    localparam logic [15:0] REG_EPOCHS     = 16'h0009;
    localparam logic [15:0] REG_ALERTS     = 16'h000A;
    localparam logic [15:0] REG_SEED_BASE  = 16'h1000;
    localparam logic [15:0] REG_SHARD_BASE = 16'h4000;

    localparam logic [31:0] ID_VALUE       = 32'h4643_4F52;

    // reset values
    localparam logic [31:0] EPOCH_LEN_RESET = 32'd65536;
    localparam logic [31:0] EPOCH_LEN_MIN   = 32'd256;
    localparam logic [15:0] THRESHOLD_RESET = 16'd1024;
    localparam logic [15:0] SYN_MIN_RESET   = 16'd16;
    localparam logic [7:0]  EMPTY_MIN_RESET = 8'd32;
    localparam logic [7:0]  WINDOW_RESET    = 8'd64;

    // shard register offsets (management chain)
    localparam logic [12:0] SREG_UPDATES0   = 13'h0000;
    localparam logic [12:0] SREG_UPDATES1   = 13'h0001;
    localparam logic [12:0] SREG_CONFLICTS  = 13'h0002;
    localparam logic [12:0] SREG_SWEEP_STALLS = 13'h0003;
    localparam logic [12:0] SREG_LOOKUPS    = 13'h0004;
    localparam logic [12:0] SREG_PROMOTIONS = 13'h0005;
    localparam logic [12:0] SREG_ALERTS     = 13'h0006;
    localparam logic [12:0] SREG_DROPS      = 13'h0007;
    localparam logic [12:0] SREG_EPOCH      = 13'h0008;
    localparam logic [12:0] SREG_STATUS     = 13'h0009;
    localparam logic [12:0] SREG_COUNTER_BASE = 13'h1000;

    // default seed row i: a fixed xorshift sequence, so that the block hashes sensibly
    // from reset before software writes its own seeds
    function automatic logic [HASH_W-1:0] seed_reset(input int row);
        logic [63:0] x;
        x = 64'h9E37_79B9_7F4A_7C15 ^ (64'(row) * 64'hBF58_476D_1CE4_E5B9);
        for (int i = 0; i < 3; i++) begin
            x = x ^ (x << 13);
            x = x ^ (x >> 7);
            x = x ^ (x << 17);
        end
        return x[HASH_W-1:0];
    endfunction

endpackage
