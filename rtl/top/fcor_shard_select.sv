// Shard of a key, (h * 6) >> 16, as a one-hot vector
module fcor_shard_select (
    input  logic [15:0] shard_hash,
    output logic [5:0]  shard
);

    logic [18:0] product;

    // h * 6 is the sum of h shifted by one and by two
    assign product = {1'b0, shard_hash, 2'b00} + {2'b00, shard_hash, 1'b0};

    always_comb begin
        shard = '0;
        shard[product[18:16]] = 1'b1;
    end

endmodule
