// Front-end partition: takes descriptors, hashes and samples flow keys, and
// steers each sampled descriptor to the request queue of its bank. Descriptors
// pass a skid buffer and the two-stage hash, then the dispatch stage sends a
// flow to its bank queue, a configuration packet to the top, and drops the rest.
// Any other descriptor waits at dispatch until the top has handled every
// configuration packet ahead of it, so that it sees what the packets did.
module fst_front
  import fst_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // scan
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // descriptor link
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [DESC_W-1:0]   desc_data,

  // requests to the banks
  output logic                req0_valid,
  output logic [REQ_W-1:0]    req0_data,
  input  logic                req0_credit,
  output logic                req1_valid,
  output logic [REQ_W-1:0]    req1_data,
  input  logic                req1_credit,
  output logic                req2_valid,
  output logic [REQ_W-1:0]    req2_data,
  input  logic                req2_credit,
  output logic                req3_valid,
  output logic [REQ_W-1:0]    req3_data,
  input  logic                req3_credit,

  // configuration packets to the top
  output logic                cfg_valid,
  output logic [CFG_W-1:0]    cfg_data,
  input  logic                cfg_credit,

  // control from the top
  input  logic [15:0]         ctl_threshold,

  // event pulses to the top
  output logic                sts_accept,
  output logic                sts_drop,
  output logic                sts_discard
);

  // Each bank queue holds four requests. The credit loop is five cycles (our
  // send register, the bank's pin register and FIFO, its credit register, our
  // credit pin register), so four credits cover a bank's rate of one request
  // per two cycles and the queue only absorbs bursts of random keys. In a cycle
  // model of the links at one random descriptor per cycle, two entries accept
  // 0.998 per cycle and four accept above 0.9999, or 0.9998 if the bank's
  // credit comes back two cycles later.
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = REQ_W - 4;
  localparam int HEAD_W = 4 + DESC_TS_MSB + 1;
  localparam int SIDE_W = 3 + 32 + 16 + 32 + 16 + 8;

  logic                reset_n;
  logic [15:0]         threshold;

  logic                head_valid;
  logic                head_ready;
  logic [HEAD_W-1:0]   head_data;
  logic [3:0]          head_kind;
  logic [SIDE_W-1:0]   head_side;

  logic                hashed_valid;
  logic                hashed_ready;
  logic [63:0]         flow_hash;
  logic [15:0]         sample_hash;
  logic                below;
  logic [SIDE_W-1:0]   side;

  logic [31:0]         timestamp;
  logic [15:0]         length;
  logic [31:0]         write_data;
  logic [15:0]         read_tag;
  logic [7:0]          address;
  logic                is_flow;
  logic                is_config;
  logic                is_read;
  logic [1:0]          bank;
  logic [3:0]          queue_push;
  logic [3:0]          queue_ready;
  logic [REQ_W-1:0]    request;
  logic [CFG_W-1:0]    config_word;
  logic                config_ready;
  logic                config_send;
  logic                config_drained;
  logic                released;

  logic [3:0]          link_valid;
  logic [REQ_W-1:0]    link_data [4];
  logic [3:0]          link_credit;

  // pin registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    threshold <= ctl_threshold;
  end

  // input skid buffer, reserved bits 379:368 dropped
  fst_skid #(
    .WIDTH (HEAD_W)
  ) u_input (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_open   (rst_n),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   ({desc_data[DESC_TYPE_MSB:DESC_TYPE_LSB], desc_data[DESC_TS_MSB:0]}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  // hash and sampling
  // The type is decoded before the hash stages to keep the compare off the
  // dispatch path, which fans out to the queue write enables.
  assign head_kind = head_data[HEAD_W-1 -: 4];
  assign head_side = {
    head_kind == TYPE_FLOW,
    (head_kind == TYPE_CFG_WRITE) || (head_kind == TYPE_CFG_READ),
    head_kind == TYPE_CFG_READ,
    head_data[DESC_TS_MSB:DESC_LEN_LSB],
    head_data[DESC_WDATA_MSB:DESC_WDATA_LSB],
    head_data[DESC_TAG_MSB:DESC_TAG_LSB],
    head_data[DESC_ADDR_MSB:DESC_ADDR_LSB]
  };

  fst_front_hash #(
    .SIDE_W (SIDE_W)
  ) u_hash (
    .clk             (clk),
    .rst_n           (reset_n),
    .threshold       (threshold),
    .in_valid        (head_valid),
    .in_ready        (head_ready),
    .in_key          (head_data[KEY_W-1:0]),
    .in_side         (head_side),
    .out_valid       (hashed_valid),
    .out_ready       (hashed_ready),
    .out_flow_hash   (flow_hash),
    .out_sample_hash (sample_hash),
    .out_below       (below),
    .out_side        (side)
  );

  // dispatch
  assign {is_flow, is_config, is_read, timestamp, length, write_data, read_tag, address} = side;
  assign bank = flow_hash[1:0];

  always_comb begin
    request = '0;
    request[REQ_OP_MSB:REQ_OP_LSB] = OP_UPDATE;
    request[REQ_HASH_MSB:REQ_HASH_LSB] = flow_hash[63:2];
    request[REQ_SHASH_MSB:REQ_SHASH_LSB] = sample_hash;
    request[REQ_LEN_MSB:REQ_LEN_LSB] = length;
    request[REQ_TS_MSB:REQ_TS_LSB] = timestamp;
  end

  always_comb begin
    config_word = '0;
    config_word[CFG_READ] = is_read;
    config_word[CFG_TAG_MSB:CFG_TAG_LSB] = read_tag;
    config_word[CFG_ADDR_MSB:CFG_ADDR_LSB] = address;
    config_word[31:0] = write_data;
  end

  // Configuration order
  // The top returns a packet's credit in the cycle after it handles the packet, and a new threshold leaves it in
  // the same cycle, so both reach our pin registers together. Once every credit is back, released rises a cycle
  // later, when below has been compared with that threshold. Packets do not wait for each other.
  assign config_send = hashed_valid && is_config && config_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released <= 1'b0;
    end else begin
      released <= config_drained && !config_send;
    end
  end

  always_comb begin
    if (is_flow) begin
      hashed_ready = released && (below || queue_ready[bank]);
    end else if (is_config) begin
      hashed_ready = config_ready;
    end else begin
      hashed_ready = released;
    end
  end

  // Bank queues and senders. The op field is constant, so the queues leave it
  // out and the sender puts it back.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic               queue_valid;
    logic               send_ready;
    logic [QUEUE_W-1:0] queue_data;
    logic [2:0]         unused_count;

    assign queue_push[k] = hashed_valid && released && is_flow && !below && (bank == k);

    fst_fifo #(
      .WIDTH (QUEUE_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (reset_n),
      .in_valid  (queue_push[k]),
      .in_ready  (queue_ready[k]),
      .in_data   (request[QUEUE_W-1:0]),
      .out_valid (queue_valid),
      .out_ready (send_ready),
      .out_data  (queue_data),
      .count     (unused_count)
    );

    fst_link_tx #(
      .WIDTH (REQ_W)
    ) u_send (
      .clk         (clk),
      .rst_n       (reset_n),
      .in_valid    (queue_valid),
      .in_ready    (send_ready),
      .in_data     ({request[REQ_OP_MSB:REQ_OP_LSB], queue_data}),
      .link_valid  (link_valid[k]),
      .link_data   (link_data[k]),
      .link_credit (link_credit[k]),
      .drained     ()
    );
  end

  assign link_credit = {req3_credit, req2_credit, req1_credit, req0_credit};
  assign {req3_valid, req2_valid, req1_valid, req0_valid} = link_valid;
  assign req0_data = link_data[0];
  assign req1_data = link_data[1];
  assign req2_data = link_data[2];
  assign req3_data = link_data[3];

  // configuration packets
  fst_link_tx #(
    .WIDTH (CFG_W)
  ) u_config (
    .clk         (clk),
    .rst_n       (reset_n),
    .in_valid    (hashed_valid && is_config),
    .in_ready    (config_ready),
    .in_data     (config_word),
    .link_valid  (cfg_valid),
    .link_data   (cfg_data),
    .link_credit (cfg_credit),
    .drained     (config_drained)
  );

  // event pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_accept <= 1'b0;
      sts_drop <= 1'b0;
      sts_discard <= 1'b0;
    end else begin
      sts_accept <= |(queue_push & queue_ready);
      sts_drop <= hashed_valid && released && is_flow && below;
      sts_discard <= hashed_valid && released && !is_flow && !is_config;
    end
  end

  // Scan chains are stitched into the netlist by the flow.
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_en, scan_in, desc_data[DESC_TYPE_LSB-1:DESC_TS_MSB+1]};

endmodule
