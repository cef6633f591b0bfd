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
diff -ruN -x '*.orig' a/designs/rasterizer.json b/designs/rasterizer.json
--- a/designs/rasterizer.json
+++ b/designs/rasterizer.json
@@ -76,7 +76,8 @@
       "+test=clear",
       "+test=self_test",
       "+test=self_test_reset",
-      "+test=saturation"
+      "+test=saturation",
+      "+test=status_clear"
     ]
   },
   "spec": "doc/specification.rst",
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
 
diff -ruN -x '*.orig' a/tb/rasterizer_model.sv b/tb/rasterizer_model.sv
--- a/tb/rasterizer_model.sv
+++ b/tb/rasterizer_model.sv
@@ -26,6 +26,12 @@
   // Open outcomes the scoreboard follows at once before it gives up
   localparam int OUTCOME_LIMIT = 96;
 
+  // Status counters, in the order of the STATUS register
+  localparam int STATUS_KINDS = 3;
+  localparam int KIND_CONFIG = 0;
+  localparam int KIND_WAVEFORM = 1;
+  localparam int KIND_DISCARD = 2;
+
   typedef logic [SAMPLES_PER_WAVEFORM*SAMPLE_WIDTH-1:0] waveform_t;
 
   typedef struct packed {
@@ -277,6 +283,14 @@
       return hash;
     endfunction
 
+    function int status_count(int kind);
+      case (kind)
+        KIND_CONFIG: return config_dropped;
+        KIND_WAVEFORM: return waveform_dropped;
+        default: return batches_discarded;
+      endcase
+    endfunction
+
     function void count_discard();
       if (batches_discarded < COUNT_LIMIT)
         batches_discarded++;
@@ -655,6 +669,30 @@
       return 1;
     endfunction
 
+    // After a STATUS_CLEAR read with no packet in flight every account counts from zero. The history
+    // goes too, because no rewind may reach back across the clear.
+    function void counts_cleared();
+      foreach (outcomes[i]) begin
+        outcomes[i].config_dropped = 0;
+        outcomes[i].waveform_dropped = 0;
+        outcomes[i].batches_discarded = 0;
+        outcomes[i].history.delete();
+        outcomes[i].history_packets.delete();
+      end
+      remove_duplicates();
+    endfunction
+
+    // The counts, when every open account agrees on them
+    function bit agreed_counts(output int counts[STATUS_KINDS]);
+      for (int kind = 0; kind < STATUS_KINDS; kind++)
+        counts[kind] = outcomes[0].status_count(kind);
+      foreach (outcomes[i])
+        for (int kind = 0; kind < STATUS_KINDS; kind++)
+          if (outcomes[i].status_count(kind) != counts[kind])
+            return 0;
+      return 1;
+    endfunction
+
     function int fewest_pending();
       int fewest;
       fewest = outcomes[0].pending();
diff -ruN -x '*.orig' a/tb/rasterizer_tb.sv b/tb/rasterizer_tb.sv
--- a/tb/rasterizer_tb.sv
+++ b/tb/rasterizer_tb.sv
@@ -10,8 +10,9 @@
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_STATUS = 4'b1010;
+  localparam logic [3:0] IR_STATUS_CLEAR = 4'b1011;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h05241001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h15241001;
   localparam int IDCODE_LENGTH = 32;
   localparam int MBIST_STATUS_LENGTH = 18;
   localparam int STATUS_LENGTH = 49;
@@ -45,6 +46,11 @@
   localparam int SELF_TEST_CYCLES_MAX = 6500;
   localparam int SELF_TEST_START_CYCLES = 400;
 
+  // A counted packet reaches its counter 5.0 to 6.0 ns after the pins take its last beat while the
+  // parser is not held. The bounds allow one core period more on each side for the netlist.
+  localparam real COUNT_LATENCY_MIN_NS = 4.0;
+  localparam real COUNT_LATENCY_MAX_NS = 7.0;
+
   // Output timing limits
   localparam int MID_BATCH_GAP_MAX = 300;
   localparam int QUIET_CYCLES = 1000;
@@ -181,6 +187,20 @@
   int self_tests_passed;
   logic [15:0] fail_allowed[$];
   logic [STATUS_LENGTH-1:0] status_read;
+  real status_load_ns;
+
+  // Status counts as the ports show them, with the time each counted packet was accepted and the
+  // STATUS_CLEAR readings added up since rst_n
+  bit counts_followed;
+  real counted_times[$];
+  int counted_kinds[$];
+  int counted_total[STATUS_KINDS];
+  int cleared_total[STATUS_KINDS];
+
+  // The request toggle and the clear qualifier that the TAP holds, followed from its pins
+  logic [3:0] instruction_loading;
+  bit request_toggle;
+  bit request_clears;
 
   // Failure and success
   function automatic void fail_now(string message);
@@ -267,6 +287,7 @@
   endfunction
 
   always @(posedge acq_clk) begin
+    int counts_before[STATUS_KINDS];
     if (!rst_n || !acq_rst_n) begin
       if (acq_edges_in_reset == 0)
         entry_watched = acq_ready_high_edges >= 2 && acq_edges_since_accept >= 4;
@@ -325,8 +346,12 @@
         accepted_packet.beats.push_back('{user: acq_tuser, last: acq_tlast, data: acq_tdata});
         if (acq_tlast) begin
           packets_accepted++;
+          if (counts_followed)
+            agreed_counts(counts_before);
           scoreboard.packet(accepted_packet);
           check_scoreboard();
+          if (counts_followed)
+            note_counted(counts_before);
           accepted_packet = new();
         end
       end
@@ -479,6 +504,13 @@
   always @(negedge jtag_tck)
     tap_negedge_time = $realtime;
 
+  always @(negedge jtag_tck)
+    if (jtag_trst_n === 1'b1 && tap_state == UPDATE_IR &&
+        (instruction_loading == IR_STATUS || instruction_loading == IR_STATUS_CLEAR)) begin
+      request_toggle = !request_toggle;
+      request_clears = instruction_loading == IR_STATUS_CLEAR;
+    end
+
   // TAP operations: driven on the falling edge, sampled on the rising edge, and returning once the
   // state tracker has moved
   task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
@@ -508,6 +540,7 @@
     logic [3:0] captured;
     if (tap_state != RUN_TEST_IDLE)
       fail_now($sformatf("bench error: IR scan from TAP state %s", tap_state.name()));
+    instruction_loading = code;
     tap_step(1'b1, 1'b0, tdo);
     tap_step(1'b1, 1'b0, tdo);
     tap_step(1'b0, 1'b0, tdo);
@@ -544,21 +577,132 @@
       fail_now($sformatf("IDCODE reads %h, expected %h", value[31:0], IDCODE_VALUE));
   endtask
 
-  // STATUS, compared with every open account of the traffic
-  task automatic check_status();
+  function automatic string status_name(logic [3:0] code);
+    return (code == IR_STATUS_CLEAR) ? "STATUS_CLEAR" : "STATUS";
+  endfunction
+
+  // A load of STATUS or STATUS_CLEAR and a scan of the snapshot that it takes
+  task automatic read_status(input logic [3:0] code, output int counts[STATUS_KINDS]);
     logic [63:0] value;
-    tap_ir(IR_STATUS);
+    tap_ir(code);
+    status_load_ns = tap_update_time / 1ns;
     tap_idle(4);
     tap_dr(STATUS_LENGTH, 64'h0, value);
     if (value[0] !== 1'b1)
-      fail_now($sformatf("STATUS valid is %b four cycles after Update-IR", value[0]));
+      fail_now($sformatf("%s valid is %b four cycles after Update-IR", status_name(code), value[0]));
     if (^value[48:0] === 1'bx)
-      fail_now($sformatf("STATUS has unknown bits: %h", value[48:0]));
-    if (!scoreboard.status(int'(value[16:1]), int'(value[32:17]), int'(value[48:33])))
-      fail_now(scoreboard.failure);
+      fail_now($sformatf("%s has unknown bits: %h", status_name(code), value[48:0]));
+    counts[KIND_CONFIG] = int'(value[16:1]);
+    counts[KIND_WAVEFORM] = int'(value[32:17]);
+    counts[KIND_DISCARD] = int'(value[48:33]);
     status_read = value[STATUS_LENGTH-1:0];
-    $display("%0.3f ns: STATUS %0d dropped configurations, %0d dropped waveforms, %0d discarded batches",
-             now_ns(), value[16:1], value[32:17], value[48:33]);
+    $display("%0.3f ns: %s %0d dropped configurations, %0d dropped waveforms, %0d discarded batches",
+             now_ns(), status_name(code), counts[KIND_CONFIG], counts[KIND_WAVEFORM], counts[KIND_DISCARD]);
+  endtask
+
+  // STATUS, compared with every open account of the traffic
+  task automatic check_status();
+    int counts[STATUS_KINDS];
+    read_status(IR_STATUS, counts);
+    if (!scoreboard.status(counts[KIND_CONFIG], counts[KIND_WAVEFORM], counts[KIND_DISCARD]))
+      fail_now(scoreboard.failure);
+  endtask
+
+  // STATUS_CLEAR with no packet in flight, after which every account counts from zero
+  task automatic check_status_clear();
+    int counts[STATUS_KINDS];
+    read_status(IR_STATUS_CLEAR, counts);
+    if (!scoreboard.status(counts[KIND_CONFIG], counts[KIND_WAVEFORM], counts[KIND_DISCARD]))
+      fail_now(scoreboard.failure);
+    scoreboard.counts_cleared();
+  endtask
+
+  // Counted packets, noted at the acceptance of their last beat
+  function automatic void agreed_counts(output int counts[STATUS_KINDS]);
+    if (!scoreboard.agreed_counts(counts))
+      fail_now("bench error: the open accounts of the traffic differ in their counts");
+  endfunction
+
+  function automatic void note_counted(int earlier[STATUS_KINDS]);
+    int after[STATUS_KINDS];
+    agreed_counts(after);
+    for (int kind = 0; kind < STATUS_KINDS; kind++)
+      repeat (after[kind] - earlier[kind]) begin
+        counted_times.push_back(now_ns());
+        counted_kinds.push_back(kind);
+        counted_total[kind]++;
+      end
+  endfunction
+
+  function automatic void forget_counted();
+    counted_times.delete();
+    counted_kinds.delete();
+    counted_total = '{default: 0};
+    cleared_total = '{default: 0};
+  endfunction
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      KIND_CONFIG: return "dropped configurations";
+      KIND_WAVEFORM: return "dropped waveforms";
+      default: return "discarded batches";
+    endcase
+  endfunction
+
+  // Packets of one kind that have surely, or possibly, reached their counter before the given time
+  function automatic int counted_before(int kind, real time_ns, bit surely);
+    int count;
+    count = 0;
+    foreach (counted_times[i])
+      if (counted_kinds[i] == kind &&
+          counted_times[i] + (surely ? COUNT_LATENCY_MAX_NS : COUNT_LATENCY_MIN_NS) < time_ns)
+        count++;
+    return count;
+  endfunction
+
+  // Every counted packet has reached its counter
+  function automatic bit counts_settled();
+    for (int kind = 0; kind < STATUS_KINDS; kind++)
+      if (counted_before(kind, now_ns(), 1) != counted_total[kind])
+        return 0;
+    return 1;
+  endfunction
+
+  // The STATUS_CLEAR readings so far and this reading together hold exactly the packets counted
+  // before the snapshot edge. That edge is the third core edge after Update-IR for STATUS and the
+  // fourth for STATUS_CLEAR, or one later on the netlist.
+  function automatic void check_counted(logic [3:0] code, real load_ns, int counts[STATUS_KINDS]);
+    real early_ns;
+    real late_ns;
+    int low;
+    int high;
+    early_ns = load_ns + ((code == IR_STATUS_CLEAR) ? 3.0 : 2.0) * clk_period_ns;
+    late_ns = early_ns + 2.0 * clk_period_ns;
+    for (int kind = 0; kind < STATUS_KINDS; kind++) begin
+      low = counted_before(kind, early_ns, 1) - cleared_total[kind];
+      high = counted_before(kind, late_ns, 0) - cleared_total[kind];
+      if (counts[kind] < low || counts[kind] > high)
+        fail_now($sformatf("%s reads %0d %s, expected %0d to %0d from the packets counted since the last clear",
+                           status_name(code), counts[kind], kind_name(kind), low, high));
+      if (code == IR_STATUS_CLEAR)
+        cleared_total[kind] += counts[kind];
+    end
+  endfunction
+
+  task automatic check_followed(input logic [3:0] code);
+    int counts[STATUS_KINDS];
+    read_status(code, counts);
+    check_counted(code, status_load_ns, counts);
+  endtask
+
+  // A load whose snapshot is never scanned, with no packet in flight
+  task automatic load_unread(input logic [3:0] code);
+    if (!counts_settled())
+      fail_now("bench error: counted packets in flight at an unread load");
+    tap_ir(code);
+    if (code == IR_STATUS_CLEAR)
+      for (int kind = 0; kind < STATUS_KINDS; kind++)
+        cleared_total[kind] = counted_total[kind];
   endtask
 
   // Self-test control, with the start rule of MBIST_CTRL
@@ -652,6 +796,7 @@
       start_seen_low = 0;
     end else begin
       rst_n = 1'b1;
+      forget_counted();
       // The design's own assertions are off from power-up until the first release, because from
       // a random start they see state that the reset has not yet reached.
       $asserton;
@@ -682,6 +827,8 @@
   task automatic set_test_reset(input bit active);
     if (active) begin
       jtag_trst_n = 1'b0;
+      request_toggle = 0;
+      request_clears = 0;
       start_bit = 0;
       if (rst_n)
         start_seen_low = 1;
@@ -1118,7 +1265,7 @@
     tap_dr(IDCODE_LENGTH + 8, 64'h5A, value);
     if (value[31:0] !== IDCODE_VALUE || value[39:32] !== 8'h5A)
       fail_now($sformatf("IDCODE after an IR scan reads %h", value[39:0]));
-    codes = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b1011, 4'b0011};
+    codes = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b0111, 4'b0011};
     foreach (codes[i]) begin
       tap_ir(codes[i]);
       tap_dr(9, 64'h1B5, value);
@@ -1138,6 +1285,12 @@
     tap_dr(STATUS_LENGTH + 8, 64'hC3, value);
     if (value[0] !== 1'b1 || value[48:1] !== 48'h0 || value[56:49] !== 8'hC3)
       fail_now($sformatf("STATUS 57-bit scan reads %h", value[56:0]));
+    tap_ir(IR_STATUS_CLEAR);
+    tap_idle(4);
+    tap_dr(STATUS_LENGTH + 8, 64'h3C, value);
+    if (value[0] !== 1'b1 || value[48:1] !== 48'h0 || value[56:49] !== 8'h3C)
+      fail_now($sformatf("STATUS_CLEAR 57-bit scan reads %h", value[56:0]));
+    scoreboard.counts_cleared();
 
     // Eight beats of a waveform wait in the FIFO, one more before each reset
     fill_both_halves(2, random_offset());
@@ -1498,7 +1651,8 @@
     finish_pass();
   endtask
 
-  // The dropped-waveform count driven to its limit and beyond, then cleared by rst_n
+  // The dropped-waveform count driven to its limit and beyond within one interval, cleared by
+  // STATUS_CLEAR and counted again from zero, then cleared by rst_n
   task automatic check_dropped_waveforms(input int expected);
     check_status();
     if (int'(status_read[32:17]) != expected)
@@ -1510,6 +1664,14 @@
     hist_ready_percent = 100;
     acq_gap_percent = 0;
 
+    // The interval begins with a clear
+    repeat (3)
+      send(one_beat_waveform());
+    send(config_packet(0, 0, 0, 1));
+    wait_sent();
+    wait_cycles(40);
+    check_status_clear();
+
     repeat (COUNT_LIMIT - 4)
       send(one_beat_waveform());
     wait_sent();
@@ -1523,6 +1685,18 @@
     wait_cycles(40);
     check_dropped_waveforms(COUNT_LIMIT);
 
+    // Cleared at the limit, then counted from zero
+    check_status_clear();
+    repeat (5)
+      send(one_beat_waveform());
+    send(config_packet(MAX_BATCH + 1, 0, 0, 1));
+    send(config_packet(4, 0, 0, 1));
+    send_waveforms(1);
+    send(config_packet(4, 0, 1, 1));
+    wait_sent();
+    wait_cycles(40);
+    check_status();
+
     at_phase(1, 0.3);
     pulse_resets(1, 0, 0, RESET_MINIMUM_NS, 0.0);
     wait_cycles(20);
@@ -1530,6 +1704,242 @@
     finish_pass();
   endtask
 
+  // A batch discarded by a clear after its first waveform, a dropped configuration and a dropped
+  // waveform, 19 beats in all, of which the last three are counted
+  localparam int GROUP_BEATS = BEATS_PER_WAVEFORM + 3;
+
+  function automatic void send_counted_group();
+    send_waveforms(1);
+    send(config_packet(MAX_BATCH, random_offset(), 1, 1));
+    send(config_packet(0, random_offset(), 0, 1));
+    send(one_beat_waveform());
+  endfunction
+
+  function automatic int group_beat(int kind);
+    case (kind)
+      KIND_DISCARD: return BEATS_PER_WAVEFORM;
+      KIND_CONFIG: return BEATS_PER_WAVEFORM + 1;
+      default: return BEATS_PER_WAVEFORM + 2;
+    endcase
+  endfunction
+
+  task automatic wait_counted();
+    wait_sent();
+    while (!counts_settled())
+      @(posedge clk);
+  endtask
+
+  // The given rising edge of clk after a time, from the bench's own clock
+  function automatic real clk_edge_after(real time_ns, int edge_number);
+    real first;
+    first = $floor((time_ns - clk_phase_ns) / clk_period_ns) + 1.0;
+    return clk_phase_ns + (first + edge_number - 1) * clk_period_ns;
+  endfunction
+
+  // The snapshot of a load is taken at the third core edge after Update-IR, and a counted packet
+  // reaches its counter at the fifth core edge after the FIFO takes its last beat, one acq_clk
+  // period after the pins do. These hold in zero-delay simulation and serve only to place packets.
+  function automatic real counted_edge(real accepted_ns);
+    return clk_edge_after(accepted_ns + ACQ_PERIOD_NS, 5);
+  endfunction
+
+  // A load with one packet of the given kind reaching its counter at the given core edge from the
+  // snapshot edge, in a stream of three groups. The stream is placed by the bench's own clocks,
+  // so the check does not depend on where it lands.
+  task automatic placed_load(input logic [3:0] code, input int kind, input int offset);
+    real update_ns;
+    real target_ns;
+    real accepted_ns;
+    real queue_ns;
+    int waits;
+    bit found;
+    if (acq_packets.size() != 0 || acq_tvalid === 1'b1)
+      fail_now("bench error: traffic left over before a placed load");
+    @(negedge jtag_tck);
+    found = 0;
+    for (waits = 0; waits < 16 && !found; waits++) begin
+      update_ns = now_ns() + (10 + waits) * TCK_PERIOD_NS;
+      target_ns = clk_edge_after(update_ns, 3) + offset * clk_period_ns;
+      accepted_ns = acq_phase_ns + $ceil((target_ns - 8.0 - acq_phase_ns) / ACQ_PERIOD_NS) * ACQ_PERIOD_NS;
+      while (!found && accepted_ns < target_ns - 3.0) begin
+        if (counted_edge(accepted_ns) > target_ns - clk_period_ns / 4.0 &&
+            counted_edge(accepted_ns) < target_ns + clk_period_ns / 4.0)
+          found = 1;
+        else
+          accepted_ns += ACQ_PERIOD_NS;
+      end
+    end
+    waits--;
+    if (!found)
+      fail_now("bench error: no acq_clk edge places the packet");
+    queue_ns = accepted_ns - (GROUP_BEATS + group_beat(kind) + 1) * ACQ_PERIOD_NS - ACQ_PERIOD_NS / 4.0;
+    fork
+      begin
+        #((queue_ns - now_ns()) * 1ns);
+        repeat (3)
+          send_counted_group();
+      end
+    join_none
+    tap_idle(waits);
+    check_followed(code);
+    if (status_load_ns < update_ns - 0.001 || status_load_ns > update_ns + 0.001)
+      fail_now("bench error: Update-IR not where the stream expects it");
+    found = 0;
+    foreach (counted_times[i])
+      if (counted_kinds[i] == kind && counted_times[i] > accepted_ns - 0.01 && counted_times[i] < accepted_ns + 0.01)
+        found = 1;
+    if (!found)
+      fail_now($sformatf("bench error: no packet of kind %0d accepted at %0.3f ns", kind, accepted_ns));
+  endtask
+
+  // Each kind at the snapshot edge of STATUS_CLEAR and at the two edges after it, then one kind
+  // after another over a whole group from six edges before, with STATUS between
+  task automatic sweep_status_loads();
+    for (int offset = 0; offset <= 2; offset++)
+      for (int kind = 0; kind < STATUS_KINDS; kind++)
+        placed_load(IR_STATUS_CLEAR, kind, offset);
+    for (int step = 0; step < GROUP_BEATS * ACQ_PERIOD_NS / clk_period_ns + 1; step++) begin
+      placed_load(IR_STATUS_CLEAR, step % STATUS_KINDS, step - 6);
+      if (step % 3 == 1)
+        placed_load(IR_STATUS, $urandom_range(STATUS_KINDS - 1), $urandom_range(8) - 3);
+    end
+  endtask
+
+  // The request toggle and the clear qualifier brought to the given state by loads never scanned
+  task automatic set_request(input bit toggle, input bit clears);
+    if (request_toggle == toggle && request_clears == clears)
+      return;
+    if (request_toggle == toggle)
+      load_unread(($urandom_range(1) == 0) ? IR_STATUS : IR_STATUS_CLEAR);
+    load_unread(clears ? IR_STATUS_CLEAR : IR_STATUS);
+  endtask
+
+  // rst_n, jtag_trst_n or both at their minimum length, starting at the given time after the
+  // Update-IR of a STATUS_CLEAR, from random counts and the given request toggle and clear qualifier
+  task automatic reset_in_clear(input bit core, input bit test, input real offset_ns, input int start);
+    int pending[STATUS_KINDS];
+    int counts[STATUS_KINDS];
+    logic [3:0] code;
+    bit kept;
+    bit cleared;
+
+    // Start state, then random counts of each kind
+    wait_counted();
+    set_request(start[1], start[0]);
+    repeat ($urandom_range(1, 3))
+      send(config_packet(($urandom_range(1) == 0) ? 0 : $urandom_range(MAX_BATCH + 1, 511), random_offset(), 0, 1));
+    repeat ($urandom_range(1, 3))
+      send(one_beat_waveform());
+    repeat ($urandom_range(1, 2)) begin
+      send_waveforms(1);
+      send(config_packet(MAX_BATCH, random_offset(), 1, 1));
+    end
+    wait_counted();
+    for (int kind = 0; kind < STATUS_KINDS; kind++)
+      pending[kind] = counted_total[kind] - cleared_total[kind];
+
+    fork
+      tap_ir(IR_STATUS_CLEAR);
+      begin
+        wait (tap_state == EXIT1_IR);
+        #((1.5 * TCK_PERIOD_NS + offset_ns) * 1ns);
+        pulse_resets(core, 0, test, core ? RESET_MINIMUM_NS : TRST_MINIMUM_NS, 0.0);
+      end
+    join
+
+    // An access in the first cycle after the reset, and after rst_n packets from its first cycle
+    if (core)
+      send_counted_group();
+    if (test)
+      test_step();
+    code = ($urandom_range(1) == 0) ? IR_STATUS : IR_STATUS_CLEAR;
+    read_status(code, counts);
+    if (core) begin
+      check_counted(code, status_load_ns, counts);
+      if (test)
+        $display("%0.3f ns: rst_n and jtag_trst_n %0.2f ns from Update-IR of STATUS_CLEAR", now_ns(), offset_ns);
+      else
+        $display("%0.3f ns: rst_n %0.2f ns from Update-IR of STATUS_CLEAR", now_ns(), offset_ns);
+      return;
+    end
+
+    // After jtag_trst_n alone the three counts were either cleared or kept, and that is fixed once
+    // the reset comes before Update-IR or after the clearing edge
+    kept = 1;
+    cleared = 1;
+    for (int kind = 0; kind < STATUS_KINDS; kind++) begin
+      kept &= counts[kind] == pending[kind];
+      cleared &= counts[kind] == 0;
+    end
+    if (!kept && !cleared)
+      fail_now($sformatf("%s after jtag_trst_n reads %0d/%0d/%0d, expected %0d/%0d/%0d or all cleared",
+                         status_name(code), counts[KIND_CONFIG], counts[KIND_WAVEFORM], counts[KIND_DISCARD],
+                         pending[KIND_CONFIG], pending[KIND_WAVEFORM], pending[KIND_DISCARD]));
+    if (offset_ns < 0.0 && !kept)
+      fail_now("counters cleared although jtag_trst_n came before Update-IR of STATUS_CLEAR");
+    if (offset_ns > 5.0 * clk_period_ns && !cleared)
+      fail_now("counters not cleared although jtag_trst_n came after the clearing edge");
+    if (cleared)
+      $display("%0.3f ns: jtag_trst_n %0.2f ns from Update-IR of STATUS_CLEAR, counts cleared", now_ns(), offset_ns);
+    else
+      $display("%0.3f ns: jtag_trst_n %0.2f ns from Update-IR of STATUS_CLEAR, counts kept", now_ns(), offset_ns);
+    if (cleared)
+      for (int kind = 0; kind < STATUS_KINDS; kind++)
+        cleared_total[kind] += pending[kind];
+    if (code == IR_STATUS_CLEAR)
+      for (int kind = 0; kind < STATUS_KINDS; kind++)
+        cleared_total[kind] += counts[kind];
+  endtask
+
+  // STATUS_CLEAR against the packets counted at the ports: loads swept over a stream of counted
+  // packets, mixed with STATUS, then minimum resets in each cycle of a clearing handshake
+  task automatic test_status_clear();
+    int steps;
+    int first_state;
+    start_up();
+    hist_ready_percent = 100;
+    acq_gap_percent = 0;
+    counts_followed = 1;
+
+    // With no packet in flight the last reading makes the sum exact
+    sweep_status_loads();
+    wait_counted();
+    check_followed(IR_STATUS_CLEAR);
+    $display("%0.3f ns: STATUS_CLEAR readings add up to the %0d/%0d/%0d counted packets", now_ns(),
+             cleared_total[KIND_CONFIG], cleared_total[KIND_WAVEFORM], cleared_total[KIND_DISCARD]);
+
+    // From one core cycle before Update-IR to six after it, and one to four jtag_tck cycles after it.
+    // rst_n alone starts from twelve core cycles before, so that Update-IR falls inside the reset.
+    // The start states of toggle and qualifier take turns, and jtag_trst_n alone before Update-IR
+    // sees all four.
+    steps = 0;
+    first_state = $urandom_range(3);
+    for (int cycle = -12; cycle <= 10; cycle++)
+      for (int resets = 1; resets <= 3; resets++) begin
+        bit core;
+        bit test;
+        real offset_ns;
+        core = resets[0];
+        test = resets[1];
+        if (cycle < -1 && test)
+          continue;
+        repeat ((cycle == -1 && !core) ? 4 : 1) begin
+          if (cycle <= 6)
+            offset_ns = (cycle + 0.1 + $urandom_range(80) / 100.0) * clk_period_ns;
+          else
+            offset_ns = (cycle - 6) * TCK_PERIOD_NS + $urandom_range(80) / 100.0 * clk_period_ns;
+          reset_in_clear(core, test, offset_ns, (first_state + steps) % 4);
+          steps++;
+        end
+      end
+    $display("%0.3f ns: %0d resets in a clearing handshake", now_ns(), steps);
+
+    wait_counted();
+    check_followed(IR_STATUS_CLEAR);
+    counts_followed = 0;
+    finish_pass();
+  endtask
+
   // Watchdog
   task automatic watchdog();
     #(watchdog_ns * 1ns);
@@ -1549,6 +1959,7 @@
       "self_test": test_self_test();
       "self_test_reset": test_self_test_reset();
       "saturation": test_saturation();
+      "status_clear": test_status_clear();
       default: fail_now($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -1613,6 +2024,13 @@
     tap_negedge_time = 0;
     tap_capture_time = 0;
     tap_update_time = 0;
+    status_load_ns = 0.0;
+    instruction_loading = IR_IDCODE;
+    request_toggle = 0;
+    request_clears = 0;
+    counts_followed = 0;
+    counted_total = '{default: 0};
+    cleared_total = '{default: 0};
 
     clk = 1'b0;
     acq_clk = 1'b0;
