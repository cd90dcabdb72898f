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

  localparam int COUNT_W = $clog2(SENSOR_LATENCY_MAX + 1);

  logic               pin;
  logic [COUNT_W-1:0] count;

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
    end else if (count != COUNT_W'(SENSOR_LATENCY_MAX)) begin
      count <= count + 1'b1;
    end
  end

  // distribution
  // partition_rst_n is gated from the pin register rather than registered
  // again, so it is low from the first edge that samples rst_n low, whatever
  // state the counter powered up in, and rst_n reaches no register but the pin
  // register. Each partition registers partition_rst_n once at its pin and the
  // top's own reset takes the same single register, so every level enters and
  // leaves reset in the same cycle.
  assign partition_rst_n = pin && (count >= COUNT_W'(RESET_STRETCH));

  always_ff @(posedge clk) begin
    reset_n <= partition_rst_n;
  end

  // The sensor has no reset, so it still answers a command sent just before
  // one. The last such command is on cmd in the cycle after rst_n is first
  // sampled low, and the count reaches SENSOR_LATENCY_MAX one cycle after its
  // latest answer. Until then readings are dropped and SENSOR_CMD writes wait.
  assign sensor_open = pin && (count == COUNT_W'(SENSOR_LATENCY_MAX));

endmodule
