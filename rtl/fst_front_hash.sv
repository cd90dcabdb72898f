// Two-stage H3 hash of the flow key, with the sampling decision.
// Stage 1 registers the parity of each hash row over each quarter of the key,
// and stage 2 combines the four quarters and compares the sampling hash with
// the threshold. Both stages are elastic, so a stall at the output holds them,
// and the compare is made again in every cycle in which the output waits.
module fst_front_hash
  import fst_pkg::*;
  import fst_hash_pkg::*;
#(
  parameter int SIDE_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       threshold,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [KEY_W-1:0]  in_key,
  input  logic [SIDE_W-1:0] in_side,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [63:0]       out_flow_hash,
  output logic [15:0]       out_sample_hash,
  output logic              out_below,
  output logic [SIDE_W-1:0] out_side
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_W = KEY_W / QUARTERS;
  localparam int ROWS = 64 + 16;

  logic [ROWS-1:0][QUARTERS-1:0] partial_next;
  logic [ROWS-1:0][QUARTERS-1:0] partial;
  logic [ROWS-1:0]     hash_next;
  logic                stage1_valid;
  logic [SIDE_W-1:0]   stage1_side;
  logic                load1;
  logic                load2;
  logic                below_next;
  logic                below_held;

  // stage control
  assign load2 = out_ready || !out_valid;
  assign load1 = load2 || !stage1_valid;
  assign in_ready = load1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load1) begin
        stage1_valid <= in_valid;
      end
      if (load2) begin
        out_valid <= stage1_valid;
      end
    end
  end

  // stage 1: quarter parities, flow rows first
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    for (genvar r = 0; r < 64; r++) begin : g_flow
      assign partial_next[r][q] = ^(in_key[q*QUARTER_W +: QUARTER_W] & FLOW_ROWS[r*KEY_W + q*QUARTER_W +: QUARTER_W]);
    end
    for (genvar r = 0; r < 16; r++) begin : g_sample
      assign partial_next[64 + r][q] = ^(in_key[q*QUARTER_W +: QUARTER_W] & SAMPLE_ROWS[r*KEY_W + q*QUARTER_W +: QUARTER_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (load1) begin
      partial <= partial_next;
      stage1_side <= in_side;
    end
  end

  // stage 2: combine and sample
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      hash_next[r] = ^partial[r];
    end
  end

  always_ff @(posedge clk) begin
    if (load2) begin
      out_flow_hash <= hash_next[63:0];
      out_sample_hash <= hash_next[ROWS-1:64];
      out_side <= stage1_side;
    end
  end

  // sampling, against the threshold of the cycle before
  assign below_next = hash_next[ROWS-1:64] < threshold;
  assign below_held = out_sample_hash < threshold;

  always_ff @(posedge clk) begin
    out_below <= load2 ? below_next : below_held;
  end

endmodule
