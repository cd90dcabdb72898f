// Behavioural model of the sensor: answers each non-zero command with {cmd, commands seen before it} after LATENCY cycles, or after +sensor_latency=N cycles (1 to LATENCY_MAX) when a run gives it
module fst_sensor #(
  parameter int LATENCY = 20,
  parameter int LATENCY_MAX = 32
) (
  input  logic        clk,
  input  logic [7:0]  cmd,
  output logic [15:0] reading,
  output logic        reading_valid
);

  int latency = LATENCY;

  initial begin
    if ($value$plusargs("sensor_latency=%d", latency)) begin
      if (latency < 1 || latency > LATENCY_MAX) begin
        $display("ERROR sensor model: +sensor_latency=%0d is outside 1 to %0d", latency, LATENCY_MAX);
        $finish;
      end
    end
  end

  logic [7:0]                    count = '0;
  logic [LATENCY_MAX-1:0]        valid_line = '0;
  logic [LATENCY_MAX-1:0][15:0]  reading_line = '0;

  always_ff @(posedge clk) begin
    if (cmd != 8'd0) begin
      count <= count + 8'd1;
    end
  end

  // Every command enters stage 0 and the outputs tap stage latency - 1.
  always_ff @(posedge clk) begin
    valid_line <= {valid_line[LATENCY_MAX-2:0], cmd != 8'd0};
    reading_line <= {reading_line[LATENCY_MAX-2:0], (cmd != 8'd0) ? {cmd, count} : 16'd0};
  end

  assign reading = reading_line[latency - 1];
  assign reading_valid = valid_line[latency - 1];

endmodule
