// Two-entry skid buffer: ready and the output side are driven from flops
module fst_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  // low when rst_n will be low in the next cycle, so that ready is low in every cycle of the reset
  input  logic             in_open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  assign accept = in_valid && in_ready;
  assign main_free = out_ready || !out_valid;

  // The skid entry fills only when a word arrives while the output is held.
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || accept);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= in_open && !skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
