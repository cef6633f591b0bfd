diff -ruN -x '*.orig' a/constraints/rasterizer_common.sdc b/constraints/rasterizer_common.sdc
--- a/constraints/rasterizer_common.sdc
+++ b/constraints/rasterizer_common.sdc
@@ -87,7 +87,10 @@
 # jtag_tck and clk are asynchronous. The MBIST start, busy and done bits and
 # the status request and acknowledge pass through two-flop synchronizers, and
 # the words that they guard are stable while read, so each path keeps the same
-# bound and no hold check.
+# bound and no hold check. The clear qualifier is one of those words: the core
+# reads it two core cycles or more after it changes, in the cycle in which the
+# synchronized request first differs from the acknowledge, and the bound keeps
+# its path well inside that.
 set_max_delay 900 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
 set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
 set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
diff -ruN -x '*.orig' a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -3,6 +3,8 @@
 // asynchronously on jtag_trst_n, so they hold a known value even while jtag_tck is stopped.
 // Capture and shift act on the rising edge of jtag_tck, updates and TDO on the falling edge.
 // All data registers share one shift register, whose length follows the instruction.
+// STATUS and STATUS_CLEAR both ask the core for a snapshot by a toggle of status_request; beside
+// it, status_clear tells the core whether the snapshot also restarts the counters.
 module jtag_tap
   import rasterizer_pkg::*;
 (
@@ -16,6 +18,7 @@
   input  logic                            mbist_done,
   input  logic [MACROS-1:0]               mbist_fail,
   output logic                            status_request,
+  output logic                            status_clear,
   input  logic                            status_acknowledge,
   input  logic [3*STATUS_COUNT_WIDTH-1:0] status_snapshot
 );
@@ -44,9 +47,10 @@
   localparam logic [3:0] MBIST_CTRL = 4'b1000;
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
   localparam logic [3:0] STATUS = 4'b1010;
+  localparam logic [3:0] STATUS_CLEAR = 4'b1011;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h05241001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h15241001;
   localparam int IDCODE_LENGTH = 32;
   localparam int MBIST_STATUS_LENGTH = 2 + MACROS;
   localparam int STATUS_LENGTH = 1 + 3 * STATUS_COUNT_WIDTH;
@@ -114,15 +118,25 @@
     end
   end
 
-  // Every load of STATUS asks the core for a fresh snapshot
+  // Every load of STATUS or STATUS_CLEAR asks the core for a fresh snapshot. The clear
+  // qualifier changes with the toggle and is read by the core only once the synchronized
+  // toggle differs from the acknowledge, two core cycles or more later (bundled data).
   always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
     if (!jtag_trst_n) begin
       status_request <= 1'b0;
-    end else if (state == UPDATE_IR && instruction_shift == STATUS) begin
+    end else if (state == UPDATE_IR && (instruction_shift == STATUS || instruction_shift == STATUS_CLEAR)) begin
       status_request <= !status_request;
     end
   end
 
+  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
+    if (!jtag_trst_n) begin
+      status_clear <= 1'b0;
+    end else if (state == UPDATE_IR && (instruction_shift == STATUS || instruction_shift == STATUS_CLEAR)) begin
+      status_clear <= instruction_shift == STATUS_CLEAR;
+    end
+  end
+
   // Core-side status
   sync_bit u_busy_sync (
     .clk(jtag_tck),
@@ -161,7 +175,7 @@
         data_capture[1] = done_sync;
         data_capture[MBIST_STATUS_LENGTH-1:2] = done_sync ? mbist_fail : '0;
       end
-      STATUS: begin
+      STATUS, STATUS_CLEAR: begin
         data_capture[0] = status_valid;
         data_capture[STATUS_LENGTH-1:1] = status_valid ? status_snapshot : '0;
       end
@@ -180,7 +194,7 @@
       MBIST_STATUS: begin
         data_shift_next[MBIST_STATUS_LENGTH-1] = jtag_tdi;
       end
-      STATUS: begin
+      STATUS, STATUS_CLEAR: begin
       end
       default: begin
         data_shift_next[0] = jtag_tdi;
diff -ruN -x '*.orig' a/rtl/rasterizer.sv b/rtl/rasterizer.sv
--- a/rtl/rasterizer.sv
+++ b/rtl/rasterizer.sv
@@ -107,6 +107,7 @@
   logic [1:0]                        mbist_expect;
   logic [MACROS-1:0]                 mbist_fail;
   logic                              status_request;
+  logic                              status_clear;
   logic                              status_acknowledge;
   logic [3*STATUS_COUNT_WIDTH-1:0]   status_snapshot;
 
@@ -413,6 +414,7 @@
     .waveform_dropped(waveform_dropped),
     .half_discarded(half_discarded),
     .status_request(status_request),
+    .status_clear(status_clear),
     .status_snapshot(status_snapshot),
     .status_acknowledge(status_acknowledge)
   );
@@ -428,6 +430,7 @@
     .mbist_done(mbist_done),
     .mbist_fail(mbist_fail),
     .status_request(status_request),
+    .status_clear(status_clear),
     .status_acknowledge(status_acknowledge),
     .status_snapshot(status_snapshot)
   );
diff -ruN -x '*.orig' a/rtl/status_counters.sv b/rtl/status_counters.sv
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -2,6 +2,13 @@
 // Each counter saturates at its maximum. A toggle of status_request (from jtag_tck) copies all
 // three into the snapshot in one cycle and is answered by a toggle of status_acknowledge, so the
 // TAP never reads a count that is changing.
+// A request that comes with status_clear set restarts the three counters: one register takes
+// that decision in the cycle of the snapshot (edge E), and at the next edge (E+1) the counters
+// restart, an event at that edge counting 1, while the snapshot is taken again, so that every
+// event before E+1 is in it and every later one in the next interval. The TAP reads the snapshot
+// only after its synchronized acknowledge has changed, at least 10 ns after E. The snapshot that
+// levels the handshake after a reset takes no clear decision: 'levelled' is set once the request
+// and the acknowledge have been equal at one edge since rst_n.
 module status_counters
   import rasterizer_pkg::*;
 (
@@ -11,6 +18,7 @@
   input  logic                            waveform_dropped,
   input  logic                            half_discarded,
   input  logic                            status_request,
+  input  logic                            status_clear,
   output logic [3*STATUS_COUNT_WIDTH-1:0] status_snapshot,
   output logic                            status_acknowledge
 );
@@ -19,13 +27,19 @@
   logic [STATUS_COUNT_WIDTH-1:0] waveform_count;
   logic [STATUS_COUNT_WIDTH-1:0] half_count;
   logic                          request_sync;
+  logic                          clear_decision;
+  logic                          levelled;
 
-  // Saturating counters
+  // Saturating counters, restarted together by a clear decision
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       config_count <= '0;
       waveform_count <= '0;
       half_count <= '0;
+    end else if (clear_decision) begin
+      config_count <= STATUS_COUNT_WIDTH'(config_dropped);
+      waveform_count <= STATUS_COUNT_WIDTH'(waveform_dropped);
+      half_count <= STATUS_COUNT_WIDTH'(half_discarded);
     end else begin
       if (config_dropped && config_count != '1) begin
         config_count <= config_count + 1'b1;
@@ -46,14 +60,31 @@
     .data_out(request_sync)
   );
 
-  // After a reset of either side the toggles may differ, and a fresh snapshot brings them level
+  // After a reset of either side the toggles may differ, and a fresh snapshot brings them level.
+  // A clear decision takes the snapshot again at the edge at which the counters restart.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_snapshot <= '0;
       status_acknowledge <= 1'b0;
-    end else if (request_sync != status_acknowledge) begin
-      status_snapshot <= {half_count, waveform_count, config_count};
-      status_acknowledge <= request_sync;
+    end else begin
+      if (request_sync != status_acknowledge || clear_decision) begin
+        status_snapshot <= {half_count, waveform_count, config_count};
+      end
+      if (request_sync != status_acknowledge) begin
+        status_acknowledge <= request_sync;
+      end
+    end
+  end
+
+  // Clear decision, taken with the snapshot of a request whose qualifier is set; never with the
+  // snapshot that levels the handshake after rst_n
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_decision <= 1'b0;
+      levelled <= 1'b0;
+    end else begin
+      clear_decision <= request_sync != status_acknowledge && status_clear && levelled;
+      levelled <= levelled || request_sync == status_acknowledge;
     end
   end
 
