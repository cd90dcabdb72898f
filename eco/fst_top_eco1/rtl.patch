--- a/rtl/fst_top_control.sv
+++ b/rtl/fst_top_control.sv
@@ -100,6 +100,7 @@
   logic                          raise;
   logic [16:0]                   raised_sum;
   logic [15:0]                   raised_threshold;
+  logic                          threshold_max;
 
   logic                          status_push;
   logic                          status_free;
@@ -188,6 +189,9 @@
   assign command_write = write && (head_address == ADDR_SENSOR_CMD);
   assign command_value = head_value[7:0];
 
+  // No raise is taken at 0xFFFF. A write can still lower the threshold, and bit 1 then clears.
+  assign threshold_max = (ctl_threshold == 16'hFFFF);
+
   // read answers
   always_comb begin
     read_value = '0;
@@ -196,7 +200,7 @@
       ADDR_HIGH_WATER: read_value = {16'h0000, high_water};
       ADDR_RAISE_STEP: read_value = {16'h0000, raise_step};
       ADDR_OCCUPANCY: read_value = {16'h0000, occupancy};
-      ADDR_STATUS: read_value = {31'd0, busy};
+      ADDR_STATUS: read_value = {30'd0, threshold_max, busy};
       ADDR_SENSOR_CMD: read_value = {24'd0, sensor_command};
       ADDR_CAPACITY: read_value = 32'(WAYS * 1024);
       default: begin
--- a/rtl/fst_top_reset.sv
+++ b/rtl/fst_top_reset.sv
@@ -6,7 +6,8 @@
   input  logic rst_n,
 
   output logic partition_rst_n,
-  output logic reset_n
+  output logic reset_n,
+  output logic sensor_open
 );
 
   localparam int COUNT_W = $clog2(RESET_STRETCH + 1);
@@ -20,22 +21,33 @@
 
   // stretch
   // Every low sample restarts the count, so reset stays on for RESET_STRETCH
-  // cycles after the last one. The counter needs no reset of its own.
+  // cycles after the last one. The counter needs no reset of its own. It runs
+  // on to all ones, which ends the sensor's quiet time.
   always_ff @(posedge clk) begin
     if (!pin) begin
       count <= '0;
-    end else if (count != COUNT_W'(RESET_STRETCH)) begin
+    end else if (count != '1) begin
       count <= count + 1'b1;
     end
   end
 
+  // The sensor has no reset, so it still answers a command sent just before
+  // one. Its readings are dropped until the count is full, 13 cycles after
+  // the internal reset ends. That outlasts a sensor latency of up to 28
+  // cycles from the last command before the reset, and ends before the answer
+  // to the first command after it for a latency of 12 cycles or more.
+  assign sensor_open = (count == '1);
+
   // distribution
   // The pin term lets reset reach the logic one cycle sooner than the count
   // would. Each partition registers partition_rst_n once more at its pin, so
   // the top's own reset takes the same extra register and every level enters
   // and leaves reset in the same cycle.
   always_ff @(posedge clk) begin
-    partition_rst_n <= pin && (count == COUNT_W'(RESET_STRETCH));
+    // The rst_n term holds the partitions in reset from the first edge of a
+    // reset, whatever count the counter powered up at, since from 16 up its
+    // top bit alone would let them run before the first reset has acted.
+    partition_rst_n <= rst_n && pin && (count >= COUNT_W'(RESET_STRETCH));
     reset_n <= partition_rst_n;
   end
 
--- a/rtl/fst_top_sensor.sv
+++ b/rtl/fst_top_sensor.sv
@@ -2,6 +2,7 @@
 module fst_top_sensor (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        open,
 
   // command written to SENSOR_CMD
   input  logic        command_write,
@@ -39,7 +40,7 @@
     if (!rst_n) begin
       reading_valid_pin <= 1'b0;
     end else begin
-      reading_valid_pin <= reading_valid;
+      reading_valid_pin <= reading_valid && open;
     end
   end
 
--- a/rtl/fst_top.sv
+++ b/rtl/fst_top.sv
@@ -32,6 +32,7 @@
 
   logic                         partition_rst_n;
   logic                         reset_n;
+  logic                         sensor_open;
 
   logic [BANKS-1:0]             req_valid;
   logic [BANKS-1:0][REQ_W-1:0]  req_data;
@@ -83,7 +84,8 @@
     .clk             (clk),
     .rst_n           (rst_n),
     .partition_rst_n (partition_rst_n),
-    .reset_n         (reset_n)
+    .reset_n         (reset_n),
+    .sensor_open     (sensor_open)
   );
 
   // front end
@@ -244,6 +246,7 @@
   fst_top_sensor u_sensor_port (
     .clk           (clk),
     .rst_n         (reset_n),
+    .open          (sensor_open),
     .command_write (command_write),
     .command_value (command_value),
     .cmd           (sensor_cmd),
