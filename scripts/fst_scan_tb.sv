// Scan shift of a stitched netlist: a random pattern through every chain at once
`timescale 1ns/1ps
`define SCAN_NAME(level) `"level`"

module fst_scan_tb;

  `include "scan_chains.svh"

  // Every bit of the pattern that is checked has crossed the whole chain.
  localparam int CHECKED = LONGEST + 64;
  localparam int CYCLES = LONGEST + CHECKED;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  logic [31:0]       lfsr = 32'h1;

  // The sensor has no reset and takes any non-zero cmd for a command, so at the top cmd must stay zero
  // in every shift and capture cycle.
  localparam bit SENSOR_LEVEL = `SCAN_NAME(`SCAN_LEVEL) == "fst_top";
  localparam int CAPTURE_CYCLES = 2;
  int command_cycles = 0;

  // Inputs other than clock and scan are left open: with scan_en high no flop or clock gate reads them.
  `SCAN_LEVEL dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  if (SENSOR_LEVEL) begin : g_sensor
    always @(posedge clk) begin
      if (dut.u_sensor.cmd !== 8'd0) begin
        command_cycles++;
        if (command_cycles <= 5) begin
          $display("SCAN sensor cmd %b at %0t with scan_en %b", dut.u_sensor.cmd, $time, scan_en);
        end
      end
    end
  end

  // Lowest delay, up to twice the planned length, at which the chain's output follows the pattern
  function automatic int matching_delay(input int chain);
    for (int delay = 1; delay <= 2 * chain_length(chain) + 1; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
        if (observed[cycle][chain] !== (pattern[cycle - delay][chain] ^ INVERTED[chain])) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int errors;
    int delay;

    // Each negative edge samples the outputs, then drives the next pattern bit.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[cycle][chain] = lfsr[0];
      end
      scan_in = pattern[cycle];
    end

    // capture, then the captured state shifted out
    if (SENSOR_LEVEL) begin
      @(negedge clk);
      scan_en = 1'b0;
      repeat (CAPTURE_CYCLES) @(negedge clk);
      scan_en = 1'b1;
      repeat (LONGEST) @(negedge clk);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = chain_length(chain); cycle < chain_length(chain) + CHECKED; cycle++) begin
        if (observed[cycle][chain] !== (pattern[cycle - chain_length(chain)][chain] ^ INVERTED[chain])) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits shifted through intact", chain, chain_length(chain), CHECKED);
      end else begin
        failures++;
        delay = matching_delay(chain);
        $display("SCAN chain %0d: %0d of %0d bits wrong after %0d flops", chain, errors, CHECKED, chain_length(chain));
        if (delay < 0) begin
          $display("SCAN chain %0d: the output follows the pattern at no delay", chain);
        end else begin
          $display("SCAN chain %0d: the output follows the pattern %0d cycles late", chain, delay);
        end
      end
    end

    if (SENSOR_LEVEL) begin
      if (command_cycles == 0) begin
        $display("SCAN sensor cmd held at zero through shift and a %0d-cycle capture", CAPTURE_CYCLES);
      end else begin
        failures++;
        $display("SCAN sensor cmd not zero in %0d cycles of shift and capture", command_cycles);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
