// Bad input of the counter wrap check: event counters that stop at 2^32 - 1 instead of wrapping
module fst_top_counters #(
  parameter int COUNTERS = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [COUNTERS-1:0][2:0]  increment,
  output logic [COUNTERS-1:0][31:0] value
);

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;
    logic [32:0] sum;

    fst_clock_gate u_gate (
      .clk         (clk),
      .enable      ((increment[k] != 3'd0) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (counter_clk)
    );

    assign sum = {1'b0, count} + 33'(increment[k]);

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (sum[32]) begin
        count <= '1;
      end else begin
        count <= sum[31:0];
      end
    end

    assign value[k] = count;
  end

endmodule
