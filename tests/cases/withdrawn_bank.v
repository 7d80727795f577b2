// Netlist of a sketch bank still built on the withdrawn 128x64 register file
module sketch_bank_withdrawn (clk, read_address, read_data);
  input clk;
  input [6:0] read_address;
  output [63:0] read_data;

  fakeregfile_128x64 bank (.rclk(clk), .ren_in(1'b1), .raddr_in(read_address), .rdata_out(read_data),
    .wclk(clk), .wen_in(1'b0), .waddr_in(7'd0), .wdata_in(64'd0), .wmask_in(64'd0));
endmodule
