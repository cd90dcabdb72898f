// One chain whose flops drive the sensor's cmd directly, so shift data reaches it as commands
module fst_top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire [7:0] cmd;
  wire [15:0] reading;
  wire reading_valid, low;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  SDFHx1_ASAP7_75t_R command_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(cmd[0]));
  SDFHx1_ASAP7_75t_R command_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(cmd[0]), .QN(cmd[1]));
  SDFHx1_ASAP7_75t_R command_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(cmd[1]), .QN(cmd[2]));
  SDFHx1_ASAP7_75t_R command_flop3 (.CLK(clk), .D(low), .SE(scan_en), .SI(cmd[2]), .QN(cmd[3]));
  SDFHx1_ASAP7_75t_R command_flop4 (.CLK(clk), .D(low), .SE(scan_en), .SI(cmd[3]), .QN(cmd[4]));
  SDFHx1_ASAP7_75t_R command_flop5 (.CLK(clk), .D(low), .SE(scan_en), .SI(cmd[4]), .QN(cmd[5]));
  SDFHx1_ASAP7_75t_R command_flop6 (.CLK(clk), .D(low), .SE(scan_en), .SI(cmd[5]), .QN(cmd[6]));
  SDFHx1_ASAP7_75t_R command_flop7 (.CLK(clk), .D(low), .SE(scan_en), .SI(cmd[6]), .QN(cmd[7]));
  BUFx2_ASAP7_75t_R out_buffer (.A(cmd[7]), .Y(scan_out[0]));

  fst_sensor u_sensor (.clk(clk), .cmd(cmd), .reading(reading), .reading_valid(reading_valid));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
