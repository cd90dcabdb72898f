// Export merge: the four evx links, the status queue and the sensor slot are
// served by round robin into the output skid buffer that drives exp_valid and
// exp_data. The one-hot grant is chosen a cycle ahead and registered, with a
// copy for every 16 lanes of the word multiplexer, and a grant whose source has
// run dry moves on in the next cycle. Bank words get the bank number in flow
// hash bits 1:0, and the kind of every word that leaves is reported for counting.
module fst_top_merge
  import fst_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // evx links from the banks
  input  logic [BANKS-1:0]             evx_valid,
  input  logic [BANKS-1:0][EXP_W-1:0]  evx_data,
  output logic [BANKS-1:0]             evx_credit,

  // status queue
  input  logic                         status_valid,
  output logic                         status_ready,
  input  logic [59:0]                  status_entry,

  // sensor slot
  input  logic                         slot_valid,
  output logic                         slot_ready,
  input  logic [15:0]                  slot_reading,

  // export link
  output logic                         exp_valid,
  input  logic                         exp_ready,
  output logic [EXP_W-1:0]             exp_data,

  // one pulse per word that left, by kind
  output logic [3:0]                   exported
);

  localparam int SOURCES = BANKS + 2;
  localparam int STATUS_SOURCE = BANKS;
  localparam int SENSOR_SOURCE = BANKS + 1;
  localparam int INDEX_W = $clog2(SOURCES);
  localparam int GROUPS = 8;
  localparam int LANES = EXP_W / GROUPS;

  // SENSOR_CMD register address, carried by reading words
  localparam logic [7:0] SENSOR_ADDRESS = 8'h05;

  logic [SOURCES-1:0]              request;
  logic [BANKS-1:0]                arriving;
  logic [SOURCES-1:0]              upcoming;
  logic [SOURCES-1:0][EXP_W-1:0]   word;
  logic [SOURCES-1:0]              take;
  logic [SOURCES-1:0]              grant;
  logic [GROUPS-1:0][SOURCES-1:0]  lane_grant;
  logic [INDEX_W-1:0]              grant_index;
  logic [SOURCES-1:0]              grant_next;
  logic [INDEX_W-1:0]              grant_index_next;
  logic                            offered;
  logic                            merged_ready;
  logic [EXP_W-1:0]                merged_word;
  logic [59:0]                     sensor_entry;

  // bank receivers
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [EXP_W-1:0] received;

    fst_link_rx #(
      .WIDTH (EXP_W)
    ) u_receive (
      .clk         (clk),
      .rst_n       (rst_n),
      .open        (rst_n),
      .link_valid  (evx_valid[k]),
      .link_data   (evx_data[k]),
      .link_credit (evx_credit[k]),
      .out_valid   (request[k]),
      .out_ready   (take[k]),
      .out_data    (received)
    );

    // The bank sends flow hash bits 1:0 as zero, and they become its number.
    logic unused_hash_bits;
    assign unused_hash_bits = ^received[63:62];
    assign word[k] = {received[EXP_W-1:64], 2'(k), received[61:0]};
  end

  // status words
  assign sensor_entry = {STATUS_SENSOR, 16'h0000, SENSOR_ADDRESS, 16'h0000, slot_reading};
  assign request[STATUS_SOURCE] = status_valid;
  assign request[SENSOR_SOURCE] = slot_valid;
  assign word[STATUS_SOURCE] = {KIND_STATUS, status_entry[59:32], 66'd0, status_entry[31:0]};
  assign word[SENSOR_SOURCE] = {KIND_STATUS, sensor_entry[59:32], 66'd0, sensor_entry[31:0]};
  assign status_ready = take[STATUS_SOURCE];
  assign slot_ready = take[SENSOR_SOURCE];

  // A bank word in the link's pin register now is in its FIFO next cycle.
  // The grant counts it as a request already, so that it is not a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= '0;
    end else begin
      arriving <= evx_valid;
    end
  end

  assign upcoming = request | SOURCES'(arriving);

  // offer and take
  // Ready goes to the granted source whether it holds a word or not. Every
  // source pops only on valid and ready, so a dry source ignores it.
  assign offered = |(request & grant);
  assign take = grant & {SOURCES{merged_ready}};

  // next grant, by round robin
  // The grant moves to the first source after the granted one that has a word
  // now or next cycle, which is itself when no other source has. It holds
  // while the buffer stalls an offered word, and when no source has a word.
  always_comb begin
    logic hold;
    logic found;
    hold = offered && !merged_ready;
    grant_next = grant;
    grant_index_next = grant_index;
    found = 1'b0;
    for (int offset = 1; offset <= SOURCES; offset++) begin
      logic [INDEX_W:0] index;
      index = {1'b0, grant_index} + (INDEX_W + 1)'(offset);
      if (index >= (INDEX_W + 1)'(SOURCES)) begin
        index = index - (INDEX_W + 1)'(SOURCES);
      end
      if (!hold && !found && upcoming[index[INDEX_W-1:0]]) begin
        grant_next = SOURCES'(1) << index[INDEX_W-1:0];
        grant_index_next = index[INDEX_W-1:0];
        found = 1'b1;
      end
    end
  end

  // grant registers
  // Every lane group has its own copy of the grant, so no select net reaches
  // more than 16 multiplexer bits. Synthesis keeps the copies by name.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= SOURCES'(1) << SENSOR_SOURCE;
      lane_grant <= {GROUPS{SOURCES'(1) << SENSOR_SOURCE}};
      grant_index <= INDEX_W'(SENSOR_SOURCE);
    end else begin
      grant <= grant_next;
      lane_grant <= {GROUPS{grant_next}};
      grant_index <= grant_index_next;
    end
  end

  // word multiplexer, one-hot per lane group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [SOURCES-1:0][LANES-1:0] masked;
    logic [LANES-1:0]              lanes;

    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      assign masked[source] = word[source][group*LANES +: LANES] & {LANES{lane_grant[group][source]}};
    end

    always_comb begin
      lanes = '0;
      for (int source = 0; source < SOURCES; source++) begin
        lanes = lanes | masked[source];
      end
    end

    assign merged_word[group*LANES +: LANES] = lanes;
  end

  // output skid buffer
  fst_skid #(
    .WIDTH (EXP_W)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    // The merge that feeds the buffer enters reset in the same cycle, so no word can reach it in a reset.
    .in_open   (1'b1),
    .in_valid  (offered),
    .in_ready  (merged_ready),
    .in_data   (merged_word),
    .out_valid (exp_valid),
    .out_ready (exp_ready),
    .out_data  (exp_data)
  );

  // words that left, by kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exported <= '0;
    end else begin
      for (int kind = 0; kind < 4; kind++) begin
        exported[kind] <= exp_valid && exp_ready && (exp_data[127:126] == 2'(kind));
      end
    end
  end

endmodule
