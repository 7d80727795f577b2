// H3 hash of one key, AND with the seed matrix and an XOR tree for each output bit. The
// tree stops at PARTS partial sums, one per slice of the key, so that the last XOR levels
// can sit in the next pipeline stage.
module fcor_hash #(
    parameter int PARTS = 4
) (
    input  logic [fcor_pkg::KEY_W-1:0]                      key,
    input  logic [fcor_pkg::SEED_ROWS*fcor_pkg::HASH_W-1:0] seeds,
    output logic [PARTS-1:0][fcor_pkg::HASH_W-1:0]          partial
);

    import fcor_pkg::*;

    localparam int SLICE = SEED_ROWS / PARTS;

    for (genvar part = 0; part < PARTS; part++) begin : g_part
        for (genvar bit_index = 0; bit_index < HASH_W; bit_index++) begin : g_bit
            logic [SLICE-1:0] column;

            for (genvar row = 0; row < SLICE; row++) begin : g_row
                assign column[row] = seeds[(part * SLICE + row) * HASH_W + bit_index];
            end

            assign partial[part][bit_index] = ^(key[part * SLICE +: SLICE] & column);
        end
    end

endmodule
