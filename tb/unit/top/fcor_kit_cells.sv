// Simulation models of the two kit cells that the RTL instantiates, written from the
// functions in the kit's Liberty (its Verilog models use UDP tables, which Verilator lacks)

// ff (IQN): clear "!SETN", preset "!RESETN", both low give L, next_state "!D"
module DFFASRHQNx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic RESETN,
    input  logic SETN,
    input  logic CLK
);

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= !D;
        end
    end

endmodule

// latch_posedge_precontrol: IQ follows ENA | SE while CLK is low, GCLK = CLK & IQ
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
