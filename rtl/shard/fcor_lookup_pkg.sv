// Records carried through the shard's back end
package fcor_lookup_pkg;

    // lookup request, as the sketch hands it over at the end of L4
    typedef struct packed {
        logic [7:0]   window;
        logic [7:0]   empty_min;
        logic [15:0]  syn_min;
        logic [31:0]  stamp;
        logic         payload;
        logic [7:0]   flags;
        logic [5:0]   set_index;
        logic [127:0] key;
    } lookup_t;

    // context word, as stored in the context register files
    typedef struct packed {
        logic [6:0]   spare;
        logic         alerted;
        logic [7:0]   window;
        logic [15:0]  payload;
        logic [15:0]  ack;
        logic [15:0]  syn;
    } context_t;

endpackage
