// H3 hash of one key: AND with the seed matrix, then an XOR tree for each output bit
module fcor_hash (
    input  logic [fcor_pkg::KEY_W-1:0]                      key,
    input  logic [fcor_pkg::SEED_ROWS*fcor_pkg::HASH_W-1:0] seeds,
    output logic [fcor_pkg::HASH_W-1:0]                     hash
);

    import fcor_pkg::*;

    for (genvar bit_index = 0; bit_index < HASH_W; bit_index++) begin : g_bit
        logic [SEED_ROWS-1:0] column;

        for (genvar row = 0; row < SEED_ROWS; row++) begin : g_row
            assign column[row] = seeds[row * HASH_W + bit_index];
        end

        assign hash[bit_index] = ^(key & column);
    end

endmodule
