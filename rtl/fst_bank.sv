// The bank partition keeps one quarter of the flow table in WAYS single-port
// SRAMs, which alternate a read cycle and a write cycle, so one operation enters
// per two-cycle slot. An operation reads its set in cycle 0 and decides in cycle
// 1, taking the write data of the operation ahead instead when the set matches.
// It builds the new set in cycle 2 and writes it in cycle 3, where its exports
// enter a queue that drains onto the evx link against credits.
module fst_bank
  import fst_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // scan
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out,

  // requests from the front end
  input  logic                req_valid,
  input  logic [REQ_W-1:0]    req_data,
  output logic                req_credit,

  // exported records to the top
  output logic                evx_valid,
  output logic [EXP_W-1:0]    evx_data,
  input  logic                evx_credit,

  // control from the top
  input  logic [15:0]         ctl_threshold,
  input  logic                ctl_purge_start,

  // status to the top
  output logic [3:0]          sts_occ_delta,
  output logic                sts_purge_done,
  output logic                sts_hit,
  output logic                sts_insert,
  output logic                sts_refuse,
  output logic                sts_drop
);

  localparam int TAG_W = REC_TAG_MSB - REC_TAG_LSB + 1;
  localparam int COUNTS_W = REC_PKTS_MSB + 1;
  localparam int QUEUE_DEPTH = 8;
  localparam int COUNT_W = $clog2(WAYS + 1);

  // The flow stitches the scan chains, so the RTL leaves them open.
  assign scan_out = '0;

  // reset and control pin registers
  logic        rst_n_q;
  logic [15:0] threshold;
  logic        purge_start;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    threshold <= ctl_threshold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      purge_start <= 1'b0;
    end else begin
      purge_start <= ctl_purge_start;
    end
  end

  // request link
  logic             request_valid;
  logic             table_ready;
  logic             issue_descriptor;
  logic             issue_purge;
  logic             issue_clear;
  logic [SET_BITS-1:0] issue_set;
  /* verilator lint_off UNUSEDSIGNAL */
  // The op field has a single code, and the table keeps timestamp bits 31:20 only.
  logic [REQ_W-1:0] request;
  /* verilator lint_on UNUSEDSIGNAL */

  fst_link_rx #(
    .WIDTH (REQ_W)
  ) u_request_link (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .open        (table_ready),
    .link_valid  (req_valid),
    .link_data   (req_data),
    .link_credit (req_credit),
    .out_valid   (request_valid),
    .out_ready   (issue_descriptor),
    .out_data    (request)
  );

  // slot phase
  logic write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // issue
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic [COUNT_W-1:0]               push_count;
  logic                             a_descriptor;
  logic                             a_purge;
  logic                             a_clear;

  fst_bank_issue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .slot_end         (write_phase),
    .request_valid    (request_valid),
    .request_set      (request[REQ_HASH_LSB+7:REQ_HASH_LSB]),
    .purge_start      (purge_start),
    .queue_count      (queue_count),
    .push_count       (push_count),
    .ahead_descriptor (a_descriptor),
    .ahead_purge      (a_purge),
    .issue_descriptor (issue_descriptor),
    .issue_purge      (issue_purge),
    .issue_clear      (issue_clear),
    .issue_set        (issue_set)
  );

  // stage A: cycles 0 and 1
  logic                a_valid;
  logic                a_clk;
  logic [SET_BITS-1:0] a_set;
  logic [TAG_W-1:0]    a_tag;
  logic [15:0]         a_shash;
  logic [15:0]         a_length;
  logic [11:0]         a_stamp;
  logic [WAYS-1:0]     a_forward;

  assign a_valid = a_descriptor || a_purge || a_clear;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      a_descriptor <= 1'b0;
      a_purge <= 1'b0;
      a_clear <= 1'b0;
    end else if (write_phase) begin
      a_descriptor <= issue_descriptor;
      a_purge <= issue_purge;
      a_clear <= issue_clear;
    end
  end

  fst_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (issue_descriptor || issue_purge || issue_clear),
    .test_enable (scan_en),
    .clk_gated   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_set <= issue_set;
    a_tag <= request[REQ_HASH_MSB:REQ_HASH_LSB+8];
    a_shash <= request[REQ_SHASH_MSB:REQ_SHASH_LSB];
    a_length <= request[REQ_LEN_MSB:REQ_LEN_LSB];
    a_stamp <= request[REQ_TS_MSB:REQ_TS_MSB-11];
  end

  // stage B: cycles 2 and 3
  logic                 b_descriptor;
  logic                 b_purge;
  logic                 b_clear;
  logic                 b_valid;
  logic                 b_clk;
  logic [SET_BITS-1:0]  b_set;
  logic [TAG_W-1:0]     b_tag;
  logic [15:0]          b_shash;
  logic [15:0]          b_length;
  logic [11:0]          b_stamp;
  logic [WAYS-1:0][REC_W-1:0] b_records;
  logic                 b_drop;
  logic                 b_hit;
  logic                 b_saturate;
  logic                 b_insert;
  logic                 b_replace;
  logic                 b_refuse;
  logic [WAYS-1:0]      b_target;
  logic [WAYS-1:0]      b_purge_ways;

  assign b_valid = b_descriptor || b_purge || b_clear;

  // cycle 0: set compare with the operation ahead
  // Each way keeps its own copy of the forward select, because one register driving all 512 mux inputs
  // missed the forwarding loop by 11 ps at SS. Synthesis is told to keep the copies apart.
  for (genvar way = 0; way < WAYS; way++) begin : g_forward
    always_ff @(posedge clk) begin
      if (!write_phase) begin
        a_forward[way] <= b_valid && (a_set == b_set);
      end
    end
  end

  // SRAM ports
  // Address and enables come from registers that alternate between the read of
  // stage A and the write of stage B, so the macros see flop outputs only.
  logic [SET_BITS-1:0]        ram_address;
  logic [WAYS-1:0]            ram_enable;
  logic [WAYS-1:0][REC_W-1:0] ram_read;
  logic [WAYS-1:0][REC_W-1:0] w_data;
  logic [WAYS-1:0]            write_ways;

  always_ff @(posedge clk) begin
    if (write_phase) begin
      ram_address <= issue_set;
    end else begin
      ram_address <= b_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ram_enable <= '0;
    end else if (write_phase) begin
      ram_enable <= {WAYS{issue_descriptor || issue_purge}};
    end else begin
      ram_enable <= write_ways & {WAYS{b_valid}};
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    fst_sram u_sram (
      .clk   (clk),
      .ce    (ram_enable[way]),
      .we    (write_phase),
      .addr  (ram_address),
      .wdata (w_data[way]),
      .rdata (ram_read[way])
    );
  end

  // cycle 1: forward, compare and choose
  logic [WAYS-1:0][REC_W-1:0] read_records;
  logic                       drop;
  logic                       hit;
  logic                       saturate;
  logic                       insert;
  logic                       replace;
  logic                       refuse;
  logic [WAYS-1:0]            target;
  logic [WAYS-1:0]            purge_ways;

  for (genvar way = 0; way < WAYS; way++) begin : g_read
    assign read_records[way] = a_forward[way] ? w_data[way] : ram_read[way];
  end

  fst_bank_compare u_compare (
    .set_data   (read_records),
    .tag        (a_tag),
    .shash      (a_shash),
    .length     (a_length),
    .threshold  (threshold),
    .drop       (drop),
    .hit        (hit),
    .saturate   (saturate),
    .insert     (insert),
    .replace    (replace),
    .refuse     (refuse),
    .target     (target),
    .purge_ways (purge_ways)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      b_descriptor <= 1'b0;
      b_purge <= 1'b0;
      b_clear <= 1'b0;
      b_drop <= 1'b0;
      b_hit <= 1'b0;
      b_saturate <= 1'b0;
      b_insert <= 1'b0;
      b_replace <= 1'b0;
      b_refuse <= 1'b0;
      b_purge_ways <= '0;
    end else if (write_phase) begin
      b_descriptor <= a_descriptor;
      b_purge <= a_purge;
      b_clear <= a_clear;
      b_drop <= a_descriptor && drop;
      b_hit <= a_descriptor && hit;
      b_saturate <= a_descriptor && saturate;
      b_insert <= a_descriptor && insert;
      b_replace <= a_descriptor && replace;
      b_refuse <= a_descriptor && refuse;
      b_purge_ways <= purge_ways & {WAYS{a_purge}};
    end
  end

  fst_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (write_phase && a_valid),
    .test_enable (scan_en),
    .clk_gated   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_set <= a_set;
    b_tag <= a_tag;
    b_shash <= a_shash;
    b_length <= a_length;
    b_stamp <= a_stamp;
    b_records <= read_records;
    b_target <= target;
  end

  // cycle 2: update
  logic [WAYS-1:0][REC_W-1:0]          write_data;
  logic [WAYS-1:0]                     export_ways;
  logic [WAYS-1:0][TAG_W+COUNTS_W-1:0] export_records;
  logic [COUNT_W-1:0]                  export_count;
  logic [1:0]                          export_kind;

  fst_bank_update u_update (
    .set_data       (b_records),
    .clear          (b_clear),
    .purge          (b_purge),
    .hit            (b_hit),
    .saturate       (b_saturate),
    .insert         (b_insert),
    .replace        (b_replace),
    .target         (b_target),
    .purge_ways     (b_purge_ways),
    .tag            (b_tag),
    .shash          (b_shash),
    .length         (b_length),
    .stamp          (b_stamp),
    .write_data     (write_data),
    .write_ways     (write_ways),
    .export_ways    (export_ways),
    .export_records (export_records),
    .export_count   (export_count),
    .export_kind    (export_kind)
  );

  // write-data register, also the forwarding source for the next operation
  logic w_clk;

  fst_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (!write_phase && b_valid),
    .test_enable (scan_en),
    .clk_gated   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= write_data;
  end

  // export slots for the push in cycle 3
  logic                                x_clk;
  logic [WAYS-1:0][TAG_W+COUNTS_W-1:0] x_records;
  logic [1:0]                          x_kind;
  logic [SET_BITS-1:0]                 x_set;

  fst_clock_gate u_gate_x (
    .clk         (clk),
    .enable      (!write_phase && (|export_ways)),
    .test_enable (scan_en),
    .clk_gated   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_records <= export_records;
    x_kind <= export_kind;
    x_set <= b_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q || write_phase) begin
      push_count <= '0;
    end else begin
      push_count <= export_count;
    end
  end

  // status pin registers, one cycle high in cycle 3
  logic [COUNT_W-1:0] purged;

  always_comb begin
    purged = '0;
    for (int way = 0; way < WAYS; way++) begin
      purged = purged + COUNT_W'(b_purge_ways[way]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q || write_phase) begin
      sts_occ_delta <= '0;
      sts_purge_done <= 1'b0;
      sts_hit <= 1'b0;
      sts_insert <= 1'b0;
      sts_refuse <= 1'b0;
      sts_drop <= 1'b0;
    end else begin
      sts_occ_delta <= b_insert ? 4'd1 : -4'(purged);
      sts_purge_done <= b_purge && (b_set == SET_BITS'(SETS - 1));
      sts_hit <= b_hit;
      sts_insert <= b_insert || b_replace;
      sts_refuse <= b_refuse;
      sts_drop <= b_drop;
    end
  end

  // request credits open once the last clear step has written its set
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      table_ready <= 1'b0;
    end else if (write_phase && b_clear && (b_set == SET_BITS'(SETS - 1))) begin
      table_ready <= 1'b1;
    end
  end

  // export queue and evx link
  logic             queue_pop;
  logic             evx_ready;
  logic [EXP_W-1:0] queue_head;

  fst_bank_export_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_export_queue (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .push_count   (push_count),
    .push_kind    (x_kind),
    .push_set     (x_set),
    .push_records (x_records),
    .pop          (queue_pop),
    .head         (queue_head),
    .count        (queue_count)
  );

  assign queue_pop = (queue_count != '0) && evx_ready;

  fst_link_tx #(
    .WIDTH (EXP_W)
  ) u_evx_link (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .in_valid    (queue_count != '0),
    .in_ready    (evx_ready),
    .in_data     (queue_head),
    .link_valid  (evx_valid),
    .link_data   (evx_data),
    .link_credit (evx_credit),
    .drained     ()
  );

endmodule
