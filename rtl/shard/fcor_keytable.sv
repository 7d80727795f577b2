// Key table: L5 port arbitration, L6 read and L7 two-way compare, then hit or promotion.
// The lanes share the single RAM port in round robin, and a promotion decided at L7 takes the
// port for its write in the next cycle ahead of every lookup. Lookups that read the set before
// that write lands see the promoted key through a merge at L6 and L7, and the valid and
// last-used flops are read at L6 and written at L8, with both updates in flight merged in, so
// later lookups of the set always see the promotion.
module fcor_keytable
    import fcor_lookup_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic             clk,
    input  logic             rst_n,

    // lane candidates (L5)
    input  logic [LANES-1:0] request_valid,
    input  lookup_t          request_entry [LANES],
    output logic [LANES-1:0] request_take,

    // context read address (L7)
    output logic             context_read_valid,
    output logic [5:0]       context_read_set,

    // lookup result (L8)
    output logic             result_valid,
    output logic             result_promote,
    output logic             result_way,
    output lookup_t          result_entry
);

    // L5 arbitration
    logic             write_pending;
    logic [LANES-1:0] grant;
    logic             granted;
    lookup_t          granted_entry;

    // L6 read
    logic             read_valid;
    lookup_t          read_entry;
    logic             read_follows_set;
    logic             write_same_set;
    logic [255:0]     ram_read_data;
    logic [255:0]     ram_write_data;
    logic [127:0]     read_way_key [2];

    // L7 compare
    logic             compare_valid;
    lookup_t          compare_entry;
    logic [127:0]     compare_way_key [2];
    logic             compare_follows_set;
    logic [1:0]       read_set_valid;
    logic             read_set_last_way;
    logic [1:0]       set_valid;
    logic             set_last_way;
    logic [1:0]       promoted_here;
    logic [1:0]       key_match;
    logic [1:0]       way_hit;
    logic             hit;
    logic             victim_way;
    logic             chosen_way;
    logic             promote;
    logic [127:0]     merged_way_key [2];

    // L8 promotion in flight
    logic             promotion_valid;
    logic             promotion_way;
    logic [127:0]     promotion_key;
    logic [127:0]     promotion_way_key [2];
    logic [5:0]       promotion_set;

    // valid and last-used flops
    logic [1:0]       way_valid [64];
    logic             last_way [64];

    // L5 arbitration
    // A promotion write owns the port in the cycle after its L7, so no lookup is granted then.
    assign write_pending = promotion_valid;

    generate
        if (LANES == 1) begin : g_single
            assign grant[0]      = request_valid[0] && !write_pending;
            assign granted_entry = request_entry[0];
        end else begin : g_dual
            logic turn;

            assign grant[0]      = !write_pending && request_valid[0] && (!turn || !request_valid[1]);
            assign grant[1]      = !write_pending && request_valid[1] && (turn || !request_valid[0]);
            assign granted_entry = grant[1] ? request_entry[1] : request_entry[0];

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    turn <= 1'b0;
                end else if (|grant) begin
                    turn <= !grant[1];
                end
            end
        end
    endgenerate

    assign granted      = |grant;
    assign request_take = grant;

    // RAM port
    // The other way is written back as this lookup saw it, so a promotion never erases another.
    assign ram_write_data = promotion_way ? {promotion_key, promotion_way_key[0]}
                                          : {promotion_way_key[1], promotion_key};

    fcor_ram_64x256 u_ram (
        .clk          (clk),
        .enable       (granted || write_pending),
        .write_enable (write_pending),
        .address      (write_pending ? promotion_set : granted_entry.set_index),
        .write_data   (ram_write_data),
        .read_data    (ram_read_data)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= granted;
        end
    end

    always_ff @(posedge clk) begin
        if (granted) begin
            read_entry       <= granted_entry;
            read_follows_set <= compare_valid && (compare_entry.set_index == granted_entry.set_index);
        end
    end

    // L6 read, with the promotion one stage ahead merged in
    // A lookup now in L6 read the RAM before that promotion's write, which lands this cycle. The
    // set compare is registered at L5, when the promotion's lookup was in L7.
    always_comb begin
        for (int w = 0; w < 2; w++) begin
            read_way_key[w] = ram_read_data[128*w +: 128];
            if (read_follows_set && promotion_valid && promotion_way == w[0]) begin
                read_way_key[w] = promotion_key;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= read_valid;
        end
    end

    // The lookup now in L7 may promote into this set; its record is in L8 when this one compares.
    // The valid and last-used flops of the set are read here too, a cycle ahead of the compare.
    // They are written at L8, so this read adds the update of the lookup now in L8, and L7 adds
    // that of the lookup now in L7 when it was of the same set.
    assign write_same_set = result_valid && (promotion_set == read_entry.set_index);

    always_ff @(posedge clk) begin
        if (read_valid) begin
            compare_entry        <= read_entry;
            compare_way_key[0]   <= read_way_key[0];
            compare_way_key[1]   <= read_way_key[1];
            compare_follows_set  <= compare_valid && (compare_entry.set_index == read_entry.set_index);
            read_set_valid[0]    <= way_valid[read_entry.set_index][0]
                                    || (write_same_set && promotion_valid && !promotion_way);
            read_set_valid[1]    <= way_valid[read_entry.set_index][1]
                                    || (write_same_set && promotion_valid && promotion_way);
            read_set_last_way    <= write_same_set ? promotion_way : last_way[read_entry.set_index];
        end
    end

    // L7 compare
    assign set_valid[0] = read_set_valid[0] || (compare_follows_set && promotion_valid && !promotion_way);
    assign set_valid[1] = read_set_valid[1] || (compare_follows_set && promotion_valid && promotion_way);
    assign set_last_way = compare_follows_set ? promotion_way : read_set_last_way;

    always_comb begin
        for (int w = 0; w < 2; w++) begin
            promoted_here[w]  = compare_follows_set && promotion_valid && (promotion_way == w[0]);
            merged_way_key[w] = promoted_here[w] ? promotion_key : compare_way_key[w];
            key_match[w]      = promoted_here[w] ? (compare_entry.key == promotion_key)
                                                 : (compare_entry.key == compare_way_key[w]);
            way_hit[w]        = set_valid[w] && key_match[w];
        end
    end

    assign hit        = |way_hit;
    assign victim_way = !set_valid[0] ? 1'b0 : (!set_valid[1] ? 1'b1 : !set_last_way);
    assign chosen_way = hit ? way_hit[1] : victim_way;
    assign promote    = compare_valid && !hit;

    // valid and last-used flops, written at L8 from the registered result
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < 64; s++) begin
                way_valid[s] <= 2'b00;
                last_way[s]  <= 1'b0;
            end
        end else if (result_valid) begin
            last_way[promotion_set] <= promotion_way;
            if (promotion_valid) begin
                way_valid[promotion_set][promotion_way] <= 1'b1;
            end
        end
    end

    // L8 result and promotion record
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid    <= 1'b0;
            promotion_valid <= 1'b0;
        end else begin
            result_valid    <= compare_valid;
            promotion_valid <= promote;
        end
    end

    always_ff @(posedge clk) begin
        if (compare_valid) begin
            result_promote      <= promote;
            result_way          <= chosen_way;
            result_entry        <= compare_entry;
            promotion_way       <= chosen_way;
            promotion_key       <= compare_entry.key;
            promotion_way_key[0] <= merged_way_key[0];
            promotion_way_key[1] <= merged_way_key[1];
            promotion_set       <= compare_entry.set_index;
        end
    end

    assign context_read_valid = compare_valid;
    assign context_read_set   = compare_entry.set_index;

    no_read_during_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_pending && granted));

endmodule
