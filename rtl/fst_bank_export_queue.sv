// Export queue of a bank. One operation pushes up to WAYS records of one set
// and one kind in a single cycle, already packed into the lowest push slots in
// way order. The head leaves toward the evx sender, one word per pop, and the
// count lets the issue logic reserve room before an operation starts.
module fst_bank_export_queue
  import fst_pkg::*;
#(
  parameter int DEPTH = 8,
  localparam int TAG_W = REC_TAG_MSB - REC_TAG_LSB + 1,
  localparam int COUNTS_W = REC_PKTS_MSB + 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // push side, from the write stage
  input  logic [$clog2(WAYS+1)-1:0]         push_count,
  input  logic [1:0]                        push_kind,
  input  logic [SET_BITS-1:0]               push_set,
  input  logic [WAYS-1:0][TAG_W+COUNTS_W-1:0] push_records,

  // pop side, to the evx sender
  input  logic                              pop,
  output logic [EXP_W-1:0]                  head,
  output logic [$clog2(DEPTH+1)-1:0]        count
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int ENTRY_W = 2 + TAG_W + SET_BITS + COUNTS_W;

  logic [PTR_W-1:0]   write_pointer;
  logic [PTR_W-1:0]   read_pointer;
  logic [DEPTH-1:0]   entry_write;
  logic [ENTRY_W-1:0] entries [DEPTH];
  logic [TAG_W+COUNTS_W-1:0] slot_record [WAYS];

  for (genvar slot = 0; slot < WAYS; slot++) begin : g_slot
    assign slot_record[slot] = push_records[slot];
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + PTR_W'(push_count);
      read_pointer <= read_pointer + PTR_W'(pop);
      count <= count + ($bits(count))'(push_count) - ($bits(count))'(pop);
    end
  end

  // Checks start with the first reset, since every register holds a random value before it in simulation
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // The issue logic reserves room before an operation starts, so a push never overflows.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (({1'b0, count} + ($bits(count) + 1)'(push_count)) <= ($bits(count) + 1)'(DEPTH));
      assert (!pop || count != '0);
    end
  end

  // entries, each behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [PTR_W-1:0]   offset;
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;
    logic [TAG_W+COUNTS_W-1:0] record;

    assign offset = PTR_W'(entry) - write_pointer;
    assign entry_write[entry] = offset < PTR_W'(push_count);
    assign record = slot_record[offset[$clog2(WAYS)-1:0]];

    fst_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_kind, record[TAG_W+COUNTS_W-1:COUNTS_W], push_set, record[COUNTS_W-1:0]};
    end

    assign entries[entry] = stored;
  end

  // export word: flow hash bits 1:0 and the reserved bits are zero
  logic [ENTRY_W-1:0] head_entry;

  assign head_entry = entries[read_pointer];
  assign head = {head_entry[ENTRY_W-1 -: 2 + TAG_W + SET_BITS], 7'd0, head_entry[COUNTS_W-1:0]};

endmodule
