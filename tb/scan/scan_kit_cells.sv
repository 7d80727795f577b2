// Clock gate models for netlist simulation, from the kit Liberty's statetable, which
// read_liberty leaves out: the enable latch is open while CLK is low, GCLK = CLK & latch

module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule

module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule

module ICGx1_ASAP7_75t_SL (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_latched;

endmodule
