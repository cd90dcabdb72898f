// Top of the timing model case: an input into the partition and a registered output
module case_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire to_part;
  wire from_part;
  wire launch;

  BUFx2_ASAP7_75t_R in_buffer (.A(din), .Y(to_part));
  case_part u_part (.clk(clk), .a(to_part), .y(from_part));
  DFFHQNx1_ASAP7_75t_R flop_out (.CLK(clk), .D(from_part), .QN(launch));
  BUFx4_ASAP7_75t_R out_buffer (.A(launch), .Y(dout));
endmodule
