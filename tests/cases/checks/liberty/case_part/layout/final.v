// Partition of the timing model case: its input register and an inverted output
module case_part (clk, a, y);
  input clk;
  input a;
  output y;
  wire q;

  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(a), .QN(q));
  INVx2_ASAP7_75t_R inverter (.A(q), .Y(y));
endmodule
