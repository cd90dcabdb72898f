// Reset pin register, stretch to RESET_STRETCH cycles, distribution and the sensor's quiet time
module fst_top_reset
  import fst_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic partition_rst_n,
  output logic reset_n,
  output logic sensor_open
);

  // The one counter times both the stretch and the quiet time, so it runs to the longer of the two
  localparam int COUNT_END = (SENSOR_LATENCY_MAX > RESET_STRETCH) ? SENSOR_LATENCY_MAX : RESET_STRETCH;
  localparam int COUNT_W = $clog2(COUNT_END + 1);

  logic               pin;
  logic [COUNT_W-1:0] count;
  logic               stretched;

  always_ff @(posedge clk) begin
    pin <= rst_n;
  end

  // stretch and quiet time
  // Every low sample restarts the count, so reset stays on for RESET_STRETCH
  // cycles after the last one. The counter needs no reset of its own. It runs
  // on to SENSOR_LATENCY_MAX, which ends the sensor's quiet time.
  always_ff @(posedge clk) begin
    if (!pin) begin
      count <= '0;
    end else if (count != COUNT_W'(COUNT_END)) begin
      count <= count + 1'b1;
    end
  end

  // stretched is high while count is RESET_STRETCH or more
  always_ff @(posedge clk) begin
    stretched <= pin && (count >= COUNT_W'(RESET_STRETCH - 1));
  end

  // distribution
  // partition_rst_n is an AND of the pin register and the stretch flag rather
  // than a register, so it is low from the first edge that samples rst_n low,
  // whatever state the counter powered up in, and rst_n reaches no register
  // but the pin register. Each partition registers partition_rst_n once at its
  // pin and the top's own reset takes the same single register, so every level
  // enters and leaves reset in the same cycle.
  assign partition_rst_n = pin && stretched;

  always_ff @(posedge clk) begin
    reset_n <= partition_rst_n;
  end

  // The sensor has no reset, so it still answers a command sent just before
  // one. The last such command is on cmd in the cycle before pin is first low,
  // since cmd is forced to zero while partition_rst_n is low, and the count,
  // which restarts after the last low sample, reaches SENSOR_LATENCY_MAX no
  // sooner than one cycle after its latest answer. Until then readings are
  // dropped and SENSOR_CMD writes wait.
  assign sensor_open = pin && (count >= COUNT_W'(SENSOR_LATENCY_MAX));

endmodule
