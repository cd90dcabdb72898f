// Four-state reset check of fst_top: no control pin unknown after reset
`timescale 1ns/1ps

module fst_xcheck_tb;

  import fst_pkg::*;
  import fst_hash_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 1500;
  localparam int CROWD = 10;
  localparam logic [9:0] CROWD_PLACE = 10'h045;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic [7:0]            scan_in = '0;
  logic [7:0]            scan_out;
  logic                  desc_valid = 1'b0;
  logic                  desc_ready;
  logic [DESC_W-1:0]     desc_data = '0;
  logic                  exp_valid;
  logic                  exp_ready = 1'b1;
  logic [EXP_W-1:0]      exp_data;
  logic [CAP_DATA_W-1:0] cap_in_data = '0;
  logic [CAP_CTRL_W-1:0] cap_in_ctrl = '0;
  logic [CAP_DATA_W-1:0] cap_out_data;
  logic [CAP_CTRL_W-1:0] cap_out_ctrl;

  int cycle = 0;
  int findings = 0;
  int accepted = 0;
  int exported = 0;
  int purges = 0;
  int setup_errors = 0;
  bit checking = 1'b0;

  fst_top dut (.*);

  always #0.476 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // activity, to show that the run reached the banks and the export link
  always @(posedge clk) begin
    if (checking) begin
      accepted <= accepted + (desc_valid && desc_ready === 1'b1);
      exported <= exported + (exp_valid === 1'b1 && exp_ready);
      purges <= purges + (dut.ctl_purge_start === 1'b1);
    end
  end

  // Each signal reports its first unknown cycle, and the later ones are only counted.
  int unknown_cycles[32];

  task automatic flag(input int index, input string name);
    if (unknown_cycles[index] == 0) begin
      $display("XCHECK cycle %0d: %s is unknown", cycle, name);
    end
    unknown_cycles[index]++;
    findings++;
  endtask

  task automatic control(input int index, input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      flag(index, name);
    end
  endtask

  task automatic data(input int index, input string name, input logic valid, input logic [EXP_W+1:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      flag(index, {name, " while its valid is high"});
    end
  endtask

  // Sampled just before the rising edge, where every register output has settled.
  always @(negedge clk) begin
    if (checking) begin
      control(0, "desc_ready", desc_ready, 1);
      control(1, "exp_valid", exp_valid, 1);
      control(2, "scan_out", scan_out, 8);
      data(3, "exp_data", exp_valid, exp_data);

      control(4, "req_valid", dut.req_valid, BANKS);
      control(5, "req_credit", dut.req_credit, BANKS);
      control(6, "evx_valid", dut.evx_valid, BANKS);
      control(7, "evx_credit", dut.evx_credit, BANKS);
      control(8, "cfg_valid", dut.cfg_valid, 1);
      control(9, "cfg_credit", dut.cfg_credit, 1);
      control(10, "ctl_threshold", dut.ctl_threshold, 16);
      control(11, "ctl_purge_start", dut.ctl_purge_start, 1);
      control(12, "sts_accept", dut.front_accept, 1);
      control(13, "sts_drop of the front end", dut.front_drop, 1);
      control(14, "sts_discard", dut.front_discard, 1);
      control(15, "sts_occ_delta", dut.bank_occ_delta, 4 * BANKS);
      control(16, "sts_purge_done", dut.bank_purge_done, BANKS);
      control(17, "sts_hit", dut.bank_hit, BANKS);
      control(18, "sts_insert", dut.bank_insert, BANKS);
      control(19, "sts_refuse", dut.bank_refuse, BANKS);
      control(20, "sts_drop of the banks", dut.bank_drop, BANKS);
      control(21, "partition scan_out", {dut.bank_scan_out, dut.front_scan_out}, 20);

      for (int bank = 0; bank < BANKS; bank++) begin
        data(22 + bank, $sformatf("req%0d_data", bank), dut.req_valid[bank], dut.req_data[bank]);
        data(26 + bank, $sformatf("evx_data of u_bank%0d", bank), dut.evx_valid[bank], dut.evx_data[bank]);
      end
      data(30, "cfg_data", dut.cfg_valid, dut.cfg_data);
    end
  end

  // descriptors
  function automatic logic [DESC_W-1:0] flow_word(input int number);
    logic [DESC_W-1:0] word;
    word = '0;
    word[DESC_TYPE_MSB:DESC_TYPE_LSB] = TYPE_FLOW;
    word[DESC_TS_MSB:DESC_TS_LSB] = 32'(number) << 20;
    word[DESC_LEN_MSB:DESC_LEN_LSB] = 16'(64 + number % 1400);
    for (int part = 0; part < KEY_W / 32; part++) begin
      word[part*32 +: 32] = 32'(number % 300) * 32'h9E3779B1 + 32'(part) * 32'h85EBCA77;
    end
    return word;
  endfunction

  // Bank and set of a key, flow hash bits 9:0
  function automatic logic [9:0] place_of(input logic [KEY_W-1:0] key);
    logic [9:0] place;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      place[bit_index] = ^(key & FLOW_ROWS[bit_index*KEY_W +: KEY_W]);
    end
    return place;
  endfunction

  function automatic logic [DESC_W-1:0] config_word(input logic [3:0] kind, input logic [7:0] address,
                                                    input logic [31:0] value);
    logic [DESC_W-1:0] word;
    word = '0;
    word[DESC_TYPE_MSB:DESC_TYPE_LSB] = kind;
    word[DESC_WDATA_MSB:DESC_WDATA_LSB] = value;
    word[DESC_TAG_MSB:DESC_TAG_LSB] = 16'h00A5;
    word[DESC_ADDR_MSB:DESC_ADDR_LSB] = address;
    return word;
  endfunction

  task automatic offer(input logic [DESC_W-1:0] word);
    desc_data <= word;
    desc_valid <= 1'b1;
    do @(posedge clk); while (desc_ready !== 1'b1);
    desc_valid <= 1'b0;
  endtask

  // Export backpressure follows a fixed pattern so that the run repeats exactly.
  always @(posedge clk) begin
    exp_ready <= (cycle % 7) != 3;
  end

  // A stalled input would leave the run waiting on desc_ready for ever.
  initial begin
    repeat (RESET_CYCLES + 2 * RUN_CYCLES) @(posedge clk);
    $display("XCHECK cycle %0d: no progress, the stimulus is still waiting for desc_ready", cycle);
    $display("XCHECK FAIL");
    $finish;
  end

  // stimulus
  // A crowd of flows on one set of one bank fills it, so later ones evict records or are refused. The hash is
  // linear, so each crowd key is a base key with two bits flipped whose hash columns move it onto that set.
  logic [KEY_W-1:0] crowd [CROWD];

  initial begin
    logic [9:0]       column [KEY_W];
    logic [KEY_W-1:0] base;
    logic [9:0]       base_place;
    int               found;

    for (int key_bit = 0; key_bit < KEY_W; key_bit++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        column[key_bit][bit_index] = FLOW_ROWS[bit_index * KEY_W + key_bit];
      end
    end
    base = {10{32'h2545F491}};
    base_place = place_of(base);
    found = 0;
    for (int first = 0; first < KEY_W && found < CROWD; first++) begin
      for (int second = first + 1; second < KEY_W && found < CROWD; second++) begin
        if ((base_place ^ column[first] ^ column[second]) == CROWD_PLACE) begin
          crowd[found] = base ^ (KEY_W'(1) << first) ^ (KEY_W'(1) << second);
          found++;
        end
      end
    end

    repeat (RESET_CYCLES) @(posedge clk);
    if (found < CROWD) begin
      $display("XCHECK only %0d crowd keys found", found);
      setup_errors++;
    end
    for (int member = 0; member < found; member++) begin
      if (place_of(crowd[member]) != CROWD_PLACE) begin
        $display("XCHECK crowd key %0d lands on %h", member, place_of(crowd[member]));
        setup_errors++;
      end
    end
    rst_n <= 1'b1;
    checking <= 1'b1;

    // A low mark makes the top raise the threshold and purge early in the run.
    offer(config_word(TYPE_CFG_WRITE, 8'h01, 32'd8));
    offer(config_word(TYPE_CFG_WRITE, 8'h05, 32'h11));
    offer(config_word(TYPE_CFG_READ, 8'h03, 32'd0));
    for (int round = 0; round < 2; round++) begin
      for (int member = 0; member < found; member++) begin
        logic [DESC_W-1:0] word;
        word = flow_word(member);
        word[KEY_W-1:0] = crowd[member];
        offer(word);
      end
    end
    for (int number = 0; cycle < RUN_CYCLES - 100; number++) begin
      offer(flow_word(number));
      if (number % 97 == 0) begin
        offer(config_word(TYPE_CFG_READ, 8'h10, 32'd0));
      end
    end
    repeat (100) @(posedge clk);

    $display("XCHECK %0d cycles after reset: %0d descriptors accepted, %0d words exported, %0d purges started",
             RUN_CYCLES, accepted, exported, purges);
    $display("XCHECK %0d unknown samples", findings);
    if (findings == 0 && setup_errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
