--- a/model/fst_model.py
+++ b/model/fst_model.py
@@ -273,7 +273,8 @@
         if address == OCCUPANCY:
             return self.occupancy
         if address == STATUS:
-            return 0
+            # bit 0 (purge running) is always clear here, because the model purges at the raise
+            return 2 if self.registers[THRESHOLD] == 0xFFFF else 0
         if address == CAPACITY:
             return WAYS * 1024
         if address in self.counters:
--- a/tb/fst_tb_pkg.sv
+++ b/tb/fst_tb_pkg.sv
@@ -651,7 +651,7 @@
         REG_HIGH_WATER: return 32'(high_water);
         REG_RAISE_STEP: return 32'(raise_step);
         REG_OCCUPANCY: return 32'(occupancy);
-        REG_STATUS: return 32'd0;
+        REG_STATUS: return {30'd0, threshold == 16'hFFFF, 1'b0};
         REG_SENSOR_CMD: return 32'(sensor_cmd);
         REG_CAPACITY: return 32'(WAYS * 1024);
         default: begin
--- a/tb/fst_tb.sv
+++ b/tb/fst_tb.sv
@@ -218,8 +218,13 @@
         high = low + 32'(model.purge_slack + model.uncertain_slack);
         low = low - 32'(model.contested_count());
       end
+      // For STATUS, low holds the bits that must be set and high the bits that may be set. Bit 1 is
+      // left open while a report is due, because the raise may not have reached the top yet.
       REG_STATUS: begin
-        high = purge_unconfirmed ? 32'd1 : 32'd0;
+        low[0] = 1'b0;
+        high[0] = purge_unconfirmed;
+        low[1] = model.threshold == 16'hFFFF && reports.size() == 0;
+        high[1] = model.threshold == 16'hFFFF || reports.size() > 0;
       end
       CNT_RAISE: begin
         low = low - 32'(reports.size());
@@ -247,6 +252,17 @@
     endcase
   endfunction
 
+  function automatic void widen(input logic [7:0] address, inout logic [31:0] low, inout logic [31:0] high,
+                                input logic [31:0] other_low, input logic [31:0] other_high);
+    if (address == REG_STATUS) begin
+      low = low & other_low;
+      high = high | other_high;
+    end else begin
+      if (other_low < low) low = other_low;
+      if (other_high > high) high = other_high;
+    end
+  endfunction
+
   function automatic void record_history();
     int slot;
     logic [31:0] low;
@@ -260,8 +276,7 @@
     foreach (reads[i]) begin
       if (!reads[i].frozen) begin
         bounds(reads[i].address, low, high);
-        if (low < reads[i].low) reads[i].low = low;
-        if (high > reads[i].high) reads[i].high = high;
+        widen(reads[i].address, reads[i].low, reads[i].high, low, high);
       end
     end
   endfunction
@@ -396,8 +411,7 @@
           for (int back = 1; back <= LAG; back++) begin
             int slot;
             slot = int'((cycle - back + HISTORY) % HISTORY);
-            if (history_low[slot][read.address[4:0]] < low) low = history_low[slot][read.address[4:0]];
-            if (history_high[slot][read.address[4:0]] > high) high = history_high[slot][read.address[4:0]];
+            widen(read.address, low, high, history_low[slot][read.address[4:0]], history_high[slot][read.address[4:0]]);
           end
         end
         read.low = low;
@@ -425,11 +439,16 @@
     value = word[31:0];
     if (word[121:106] != read.tag || word[105:98] != read.address || word[97:32] != '0) begin
       fail($sformatf("read answer %032h, expected tag %04h address %02h", word, read.tag, read.address));
+    end else if (read.address == REG_STATUS) begin
+      if ((value & read.low) != read.low || (value & ~read.high) != '0) begin
+        fail($sformatf("read of STATUS (tag %04h) gave %0h, the scoreboard needs bits %0h and allows bits %0h",
+                       read.tag, value, read.low, read.high));
+      end
     end else if (value < read.low || value > read.high) begin
       fail($sformatf("read of address %02h (tag %04h) gave %0d, the scoreboard allows %0d to %0d",
                      read.address, read.tag, value, read.low, read.high));
     end
-    if (read.confirms_purge && value == 32'd0) begin
+    if (read.confirms_purge && value[0] == 1'b0) begin
       purge_unconfirmed = 1'b0;
       model.purge_slack = 0;
     end
@@ -1941,6 +1960,142 @@
     finish_run();
   endtask
 
+  // STATUS bit 1 against THRESHOLD at 0xFFFF
+
+  task automatic expect_status(input logic [31:0] expected, input string when);
+    logic [31:0] value;
+    read_register(REG_STATUS, value);
+    if (value != expected) fail($sformatf("STATUS reads %0h %s, expected %0h", value, when, expected));
+  endtask
+
+  function automatic void offer_low_records(input int count);
+    int bank;
+    for (int i = 0; i < count; i++) begin
+      bank = rng.below(BANKS);
+      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'(rng.between(32'h0100, 32'h0FFF)), 16'd64));
+    end
+  endfunction
+
+  // Descriptors wait in the front end until the banks have cleared their tables. A THRESHOLD write
+  // behind them would reach the banks first and drop them there, so runs wait for the clear.
+  task automatic wait_clear();
+    while (cycle < first_ready_cycle + 2 * SETS + 100) @(posedge clk);
+  endtask
+
+  // Records below 0x1000 are placed first, so that every raise has something to purge, and the
+  // threshold is then written to its starting value and the mark to the occupancy.
+  task automatic raise_from(input logic [15:0] start, input logic [15:0] raised, input string name);
+    int reports_before;
+    post_write(REG_THRESHOLD, 32'd0);
+    settle(LAG);
+    offer_low_records(6);
+    wait_quiet();
+    write_register(REG_THRESHOLD, 32'(start));
+    expect_status(32'd0, $sformatf("at threshold %04h", start));
+    reports_before = reports_seen;
+    post_write(REG_HIGH_WATER, 32'(model.occupancy));
+    wait_offered();
+    wait_report(reports_before + 1);
+    if (last_report_threshold != raised) begin
+      fail($sformatf("%s raised the threshold to %04h, expected %04h", name, last_report_threshold, raised));
+    end
+    expect_status(raised == 16'hFFFF ? 32'd3 : 32'd1, $sformatf("while the purge of %s runs", name));
+  endtask
+
+  task automatic run_status();
+    logic [31:0] value;
+    int bank;
+    int reports_before;
+    int raise_first;
+
+    expect_status(32'd0, "from reset");
+    wait_clear();
+
+    // raises that reach 0xFFFF by saturating and exactly, and one that stays below it
+    raise_from(16'hF800, 16'hFFFF, "a saturating raise");
+    wait_purge_done();
+    wait_quiet();
+    expect_status(32'd2, "after a saturating raise");
+    read_register(REG_THRESHOLD, value);
+    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
+    raise_from(16'hEFFF, 16'hFFFF, "a raise onto 0xFFFF");
+    wait_purge_done();
+    wait_quiet();
+    expect_status(32'd2, "after a raise onto 0xFFFF");
+    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
+    raise_from(16'h0000, 16'h1000, "a raise to 0x1000");
+    wait_purge_done();
+    wait_quiet();
+    expect_status(32'd0, "after a raise to 0x1000");
+    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
+
+    // writes, each read back at once, with the upper data bits ignored
+    write_register(REG_THRESHOLD, 32'hFFFF);
+    expect_status(32'd2, "after a write of 0xFFFF");
+    write_register(REG_THRESHOLD, 32'hFFFE);
+    expect_status(32'd0, "after a write of 0xFFFE");
+    write_register(REG_THRESHOLD, 32'hA5A5FFFF);
+    expect_status(32'd2, "after a write of 0xA5A5FFFF");
+    post_write(REG_THRESHOLD, 32'hFFFF);
+    post_write(REG_THRESHOLD, 32'hFFFF0000);
+    expect_status(32'd0, "after writes of 0xFFFF and 0xFFFF0000 back to back");
+    read_register(REG_THRESHOLD, value);
+
+    // A THRESHOLD write of 0x1000 near a raise that saturates. A write in the raise's cycle or later
+    // replaces 0xFFFF, and an earlier one is raised to 0x2000, so bit 1 ends clear either way. Only
+    // records below 0x1000 and the crossing descriptor's 0xFFFF are in the table, so both orders
+    // purge the same records.
+    raise_first = 0;
+    for (int delay = 0; delay < 16; delay++) begin
+      post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
+      post_write(REG_THRESHOLD, 32'd0);
+      post_write(REG_RAISE_STEP, 32'h1000);
+      wait_quiet();
+      offer_low_records(2);
+      wait_quiet();
+      post_write(REG_THRESHOLD, 32'hF000);
+      post_write(REG_HIGH_WATER, 32'(model.occupancy + 1));
+      wait_quiet();
+      alternative_armed = 1'b1;
+      alternative_threshold = 16'h1000 + model.raise_step;
+      reports_before = reports_seen;
+      bank = rng.below(BANKS);
+      offer(make_flow(flow_hash_in(bank, free_set(bank)), 16'hFFFF, 16'd64));
+      wait_offered();
+      idle(delay);
+      post_write(REG_THRESHOLD, 32'h1000);
+      wait_offered();
+      wait_report(reports_before + 1);
+      expect_status(32'd1, $sformatf("in the purge with THRESHOLD written %0d cycles after the crossing", delay));
+      wait_purge_done();
+      wait_quiet();
+      if (last_report_threshold == 16'hFFFF) raise_first++;
+      expect_status(32'd0, $sformatf("after the purge with THRESHOLD written %0d cycles after the crossing", delay));
+      read_register(REG_THRESHOLD, value);
+    end
+    if (raise_first == 0) fail("THRESHOLD was written before the raise at every delay");
+    note($sformatf("THRESHOLD written near a saturating raise: the raise went first in %0d of 16 delays", raise_first));
+    post_write(REG_HIGH_WATER, 32'(HIGH_WATER_RESET));
+    post_write(REG_THRESHOLD, 32'd0);
+    wait_quiet();
+
+    // reset clears bit 1 with THRESHOLD, also in the first cycle after it ends and in mid-purge
+    write_register(REG_THRESHOLD, 32'hFFFF);
+    expect_status(32'd2, "before a reset");
+    apply_reset(4);
+    expect_first_accept = 1'b1;
+    expect_status(32'd0, "in the first cycle after a reset");
+    read_register(REG_THRESHOLD, value);
+    wait_clear();
+    raise_from(16'hF800, 16'hFFFF, "a saturating raise before a reset");
+    apply_reset(1);
+    expect_first_accept = 1'b1;
+    expect_status(32'd0, "in the first cycle after a reset in a purge");
+    read_register(REG_THRESHOLD, value);
+    if (expect_first_accept) fail("the read after reset was not taken");
+    finish_run();
+  endtask
+
   // main
 
   initial begin
@@ -2028,6 +2183,7 @@
       "sensor": run_sensor();
       "capture": run_capture();
       "purge_traffic": run_purge_traffic();
+      "status": run_status();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -1,7 +1,7 @@
 # Top-level bench: build and run with Verilator, regenerate the model's cases
 
 TB_DIR := build/tb
-TB_TESTS := workload reset table purge backpressure config sensor capture purge_traffic
+TB_TESTS := workload reset table purge backpressure config sensor capture purge_traffic status
 TB_PERIOD_NS := 0.952
 
 # the SRAM and sensor models stand in for the kit's model and the sensor stub
--- a/design.json
+++ b/design.json
@@ -63,7 +63,8 @@
       "+test=config",
       "+test=sensor",
       "+test=capture",
-      "+test=purge_traffic"
+      "+test=purge_traffic",
+      "+test=status"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tests/cases/table_expected.hex
+++ b/tests/cases/table_expected.hex
@@ -91,7 +91,7 @@
 1c0040804000000000000000000000001
 1c0040c0800000000000000000000ffff
 1c004100c000000000000000000000000
-1c0041410000000000000000000000000
+1c0041410000000000000000000000002
 1c0041814000000000000000000000000
 1c0041c18000000000000000000001000
 1c00420400000000000000000000007b4
--- a/tests/cases/purge_expected.hex
+++ b/tests/cases/purge_expected.hex
@@ -192,7 +192,7 @@
 1c0041c0000000000000000000000ffff
 1c004200c000000000000000000000001
 1c004246c000000000000000000000005
-1c0042810000000000000000000000000
+1c0042810000000000000000000000002
 1c0042c00000000000000000000000000
 1c0043004000000000000000000000c00
 1c004340800000000000000000000f000
@@ -237,7 +237,7 @@
 1c0047c04000000000000000000000002
 1c004800800000000000000000000ffff
 1c004840c000000000000000000000001
-1c0048810000000000000000000000000
+1c0048810000000000000000000000002
 1c0048c14000000000000000000000000
 1c0049018000000000000000000001000
 1c00494400000000000000000000000c8
