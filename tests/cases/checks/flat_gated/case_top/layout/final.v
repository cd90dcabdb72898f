// Gated register case: a flop behind a clock gate whose test pin the constraints hold high
module case_top (clk, enable, test, din, dout);
  input clk;
  input enable;
  input test;
  input din;
  output dout;
  wire gated;

  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(test), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(gated), .D(din), .QN(dout));
endmodule
