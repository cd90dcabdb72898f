// Counter wrap at 2^32, from counters preloaded inside the top
`timescale 1ns/1ps

module fst_counter_wrap_tb;

  import fst_pkg::*;

  // Only this run preloads counters by hierarchical assignment. The Verilator bench and sign-off
  // runs reach nothing inside the top, and 2^32 events cannot be simulated.
  localparam int PERIOD_PS = 952;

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
  int errors = 0;
  logic [31:0] answers [256];
  bit answered [256];

  fst_top dut (.*);

  always #(PERIOD_PS / 2000.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (exp_valid && exp_ready && exp_data[127:126] == KIND_STATUS && exp_data[125:122] == STATUS_READ) begin
      answers[exp_data[113:106]] = exp_data[31:0];
      answered[exp_data[113:106]] = 1'b1;
    end
    if (cycle > 20000) begin
      $display("COUNTER WRAP FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  task automatic send(input logic [DESC_W-1:0] word);
    desc_data <= word;
    desc_valid <= 1'b1;
    @(posedge clk);
    while (!desc_ready) @(posedge clk);
    desc_valid <= 1'b0;
  endtask

  function automatic logic [DESC_W-1:0] flow_word(input int number);
    logic [DESC_W-1:0] word;
    word = '0;
    word[DESC_TYPE_MSB:DESC_TYPE_LSB] = TYPE_FLOW;
    word[DESC_LEN_MSB:DESC_LEN_LSB] = 16'd64;
    word[DESC_TS_MSB:DESC_TS_LSB] = 32'(number) << 20;
    for (int i = 0; i < 10; i++) word[i*32 +: 32] = 32'(number) * 32'h9E37_79B9 + 32'(i) * 32'h85EB_CA6B;
    return word;
  endfunction

  function automatic logic [DESC_W-1:0] config_word(input logic [3:0] kind, input logic [7:0] address,
                                                    input logic [15:0] tag);
    logic [DESC_W-1:0] word;
    word = '0;
    word[DESC_TYPE_MSB:DESC_TYPE_LSB] = kind;
    word[DESC_TAG_MSB:DESC_TAG_LSB] = tag;
    word[DESC_ADDR_MSB:DESC_ADDR_LSB] = address;
    return word;
  endfunction

  task automatic expect_counter(input logic [7:0] address, input string name, input logic [31:0] expected);
    int start;
    send(config_word(TYPE_CFG_READ, address, {8'h00, address}));
    start = cycle;
    while (!answered[address] && cycle - start < 2000) @(posedge clk);
    if (!answered[address]) begin
      $display("ERROR: no answer to the read of %s", name);
      errors++;
    end else if (answers[address] !== expected) begin
      $display("ERROR: %s reads %08h, expected %08h after the wrap", name, answers[address], expected);
      errors++;
    end else begin
      $display("%s reads %08h after the wrap", name, answers[address]);
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    while (desc_ready !== 1'b1) @(posedge clk);

    // preload between edges, where no counter clock can rise
    @(negedge clk);
    dut.u_control.u_counters.g_counter[0].count = 32'hFFFF_FFF8;
    dut.u_control.u_counters.g_counter[2].count = 32'hFFFF_FFFD;
    dut.u_control.u_counters.g_counter[4].count = 32'hFFFF_FFFC;
    dut.u_control.u_counters.g_counter[5].count = 32'hFFFF_FFFF;

    // five unknown types, and twelve flows of four keys back to back, so hits and inserts of
    // several banks can add in one cycle
    for (int i = 0; i < 5; i++) send(config_word(4'(4 + i), 8'h00, 16'h0000));
    for (int round = 0; round < 3; round++) begin
      for (int number = 1; number <= 4; number++) send(flow_word(number));
    end

    // Reads are snapshots that may miss events still inside the pipelines, and the banks take
    // the flows only after their table clear.
    repeat (1200) @(posedge clk);
    expect_counter(8'h10, "CNT_ACCEPT", 32'h0000_0004);
    expect_counter(8'h12, "CNT_DISCARD", 32'h0000_0002);
    expect_counter(8'h14, "CNT_HIT", 32'h0000_0004);
    expect_counter(8'h15, "CNT_INSERT", 32'h0000_0003);

    if (errors == 0) $display("COUNTER WRAP PASS");
    else $display("COUNTER WRAP FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
