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
@@ -76,7 +76,13 @@
       "+test=clear",
       "+test=self_test",
       "+test=self_test_reset",
-      "+test=saturation"
+      "+test=saturation",
+      "+test=status_clear_edges",
+      "+test=status_clear_saturation",
+      "+test=status_mixed +seed=1",
+      "+test=status_reset_core",
+      "+test=status_reset_test",
+      "+test=status_reset_both"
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
@@ -205,6 +211,8 @@
     int config_dropped;
     int waveform_dropped;
     int batches_discarded;
+    int status_held[STATUS_KINDS];
+    int count_shift[STATUS_KINDS];
     bit waveform_since_complete;
     bit stop_pending;
     rasterizer_model history[$];
@@ -226,6 +234,8 @@
       config_dropped = 0;
       waveform_dropped = 0;
       batches_discarded = 0;
+      status_held = '{default: 0};
+      count_shift = '{default: 0};
       waveform_since_complete = 0;
       stop_pending = 0;
       history.delete();
@@ -246,6 +256,8 @@
       result.config_dropped = config_dropped;
       result.waveform_dropped = waveform_dropped;
       result.batches_discarded = batches_discarded;
+      result.status_held = status_held;
+      result.count_shift = count_shift;
       result.waveform_since_complete = waveform_since_complete;
       result.stop_pending = stop_pending;
       result.history = history;
@@ -265,6 +277,10 @@
       hash = mix(hash, longint'(config_dropped));
       hash = mix(hash, longint'(waveform_dropped));
       hash = mix(hash, longint'(batches_discarded));
+      for (int kind = 0; kind < STATUS_KINDS; kind++) begin
+        hash = mix(hash, longint'(status_held[kind]));
+        hash = mix(hash, longint'(count_shift[kind]));
+      end
       hash = mix(hash, longint'({waveform_since_complete, stop_pending}));
       return hash;
     endfunction
@@ -282,6 +298,62 @@
         batches_discarded++;
     endfunction
 
+    // Status counts by kind
+    function int count(int kind);
+      case (kind)
+        KIND_CONFIG: return config_dropped;
+        KIND_WAVEFORM: return waveform_dropped;
+        default: return batches_discarded;
+      endcase
+    endfunction
+
+    function void set_count(int kind, int value);
+      case (kind)
+        KIND_CONFIG: config_dropped = value;
+        KIND_WAVEFORM: waveform_dropped = value;
+        default: batches_discarded = value;
+      endcase
+    endfunction
+
+    // A history entry keeps the counts of its own time. Events counted in the core and clears
+    // since then are kept in count_shift, so that an entry is never changed once it is shared.
+    function int earlier_count(int packets, int kind);
+      rasterizer_model earlier;
+      int value;
+      if (packets == 0)
+        return count(kind);
+      earlier = history[history.size() - packets];
+      value = earlier.count(kind) + count_shift[kind] - earlier.count_shift[kind];
+      return (value > COUNT_LIMIT) ? COUNT_LIMIT : value;
+    endfunction
+
+    // An event seen at the counter's input in the core
+    function void core_event(int kind);
+      if (count(kind) < COUNT_LIMIT)
+        set_count(kind, count(kind) + 1);
+      count_shift[kind]++;
+    endfunction
+
+    // The snapshot, with the effects of the latest packets not yet counted; 0 when that account is
+    // impossible. A clear starts the next interval with what the snapshot left out.
+    function bit take_status(int packets, bit clear);
+      int held[STATUS_KINDS];
+      if (packets > history.size())
+        return 0;
+      for (int kind = 0; kind < STATUS_KINDS; kind++) begin
+        held[kind] = earlier_count(packets, kind);
+        if (held[kind] < 0 || held[kind] > count(kind))
+          return 0;
+      end
+      status_held = held;
+      if (clear)
+        for (int kind = 0; kind < STATUS_KINDS; kind++) begin
+          set_count(kind, count(kind) - held[kind]);
+          count_shift[kind] -= held[kind];
+        end
+      return 1;
+    endfunction
+
     function void add_waveform(int index);
       if (collecting == null)
         collecting = new(config_length, config_offset);
@@ -414,6 +486,13 @@
       if (last_output_id > earlier.newest_known_id())
         return null;
       result = earlier.clone();
+      for (int kind = 0; kind < STATUS_KINDS; kind++) begin
+        if (earlier_count(packets, kind) < 0)
+          return null;
+        result.set_count(kind, earlier_count(packets, kind));
+      end
+      result.status_held = status_held;
+      result.count_shift = count_shift;
       while (result.complete.size() > 0 && result.complete[0].id <= last_output_id)
         void'(result.complete.pop_front());
       result.output_batch = output_batch;
@@ -432,10 +511,11 @@
     endfunction
 
     function string describe();
-      return $sformatf("length %0d offset %0d, %0d waveforms collecting, %0d batches due, counts %0d/%0d/%0d",
+      return $sformatf("length %0d offset %0d, %0d waveforms collecting, %0d batches due, counts %0d/%0d/%0d, snapshot %0d/%0d/%0d",
                        config_length, config_offset,
                        (collecting == null) ? 0 : collecting.waveforms.size(),
-                       pending(), config_dropped, waveform_dropped, batches_discarded);
+                       pending(), config_dropped, waveform_dropped, batches_discarded,
+                       status_held[KIND_CONFIG], status_held[KIND_WAVEFORM], status_held[KIND_DISCARD]);
     endfunction
 
     // Compares one output beat; returns an empty string when it is right
@@ -639,12 +719,77 @@
       return 1;
     endfunction
 
+    // Events forced onto the counter inputs at one core edge
+    function void core_events(logic [STATUS_KINDS-1:0] events);
+      foreach (outcomes[i])
+        for (int kind = 0; kind < STATUS_KINDS; kind++)
+          if (events[kind])
+            outcomes[i].core_event(kind);
+    endfunction
+
+    // The counters and the snapshot held in reset
+    function void counters_reset();
+      foreach (outcomes[i]) begin
+        for (int kind = 0; kind < STATUS_KINDS; kind++)
+          outcomes[i].set_count(kind, 0);
+        outcomes[i].status_held = '{default: 0};
+        outcomes[i].count_shift = '{default: 0};
+        outcomes[i].history.delete();
+        outcomes[i].history_packets.delete();
+      end
+    endfunction
+
+    // The snapshot edge of a STATUS or STATUS_CLEAR load. A clearing snapshot holds the events of
+    // its own edge, a plain one does not. With packets in flight the latest of them may not be
+    // counted yet, and with free set the clear may have happened or not.
+    function void status_snapshot(bit clear, bit free, logic [STATUS_KINDS-1:0] events,
+                                  bit in_flight, longint beats_accepted);
+      rasterizer_model result[$];
+      rasterizer_model choice;
+      int packets;
+      int limit;
+      foreach (outcomes[i]) begin
+        packets = outcomes[i].history_packets.size();
+        limit = 0;
+        if (in_flight)
+          while (limit < packets &&
+                 outcomes[i].history_packets[packets - limit - 1].last_beat >= beats_accepted - BEATS_IN_FLIGHT)
+            limit++;
+        for (int cleared = 0; cleared <= 1; cleared++) begin
+          if (!free && cleared != clear)
+            continue;
+          for (int back = 0; back <= limit; back++) begin
+            choice = outcomes[i].clone();
+            if (cleared) begin
+              for (int kind = 0; kind < STATUS_KINDS; kind++)
+                if (events[kind])
+                  choice.core_event(kind);
+              if (choice.take_status(back, 1))
+                result.push_back(choice);
+            end else if (choice.take_status(back, 0)) begin
+              for (int kind = 0; kind < STATUS_KINDS; kind++)
+                if (events[kind])
+                  choice.core_event(kind);
+              result.push_back(choice);
+            end
+          end
+        end
+      end
+      if (result.size() == 0) begin
+        fail($sformatf("no account of the counts fits a snapshot (%s)", outcomes[0].describe()));
+        return;
+      end
+      outcomes = result;
+      remove_duplicates();
+    endfunction
+
+    // A STATUS or STATUS_CLEAR read, compared with the snapshot of every open account
     function bit status(int config_count, int waveform_count, int discard_count);
       rasterizer_model result[$];
       foreach (outcomes[i])
-        if (outcomes[i].config_dropped == config_count &&
-            outcomes[i].waveform_dropped == waveform_count &&
-            outcomes[i].batches_discarded == discard_count)
+        if (outcomes[i].status_held[KIND_CONFIG] == config_count &&
+            outcomes[i].status_held[KIND_WAVEFORM] == waveform_count &&
+            outcomes[i].status_held[KIND_DISCARD] == discard_count)
           result.push_back(outcomes[i]);
       if (result.size() == 0) begin
         fail($sformatf("STATUS reads %0d dropped configurations, %0d dropped waveforms, %0d discarded batches; model: %s",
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
@@ -182,6 +183,19 @@
   logic [15:0] fail_allowed[$];
   logic [STATUS_LENGTH-1:0] status_read;
 
+  // Status handshake, as the bench follows it
+  logic [3:0] ir_loading;
+  bit request_level;
+  bit clear_expected;
+  bit clear_pending;
+  bit clear_free;
+  bit status_levelled;
+  bit status_in_flight;
+  int status_edges;
+  logic [STATUS_KINDS-1:0] injected;
+  longint event_totals[STATUS_KINDS];
+  longint clear_read_totals[STATUS_KINDS];
+
   // Failure and success
   function automatic void fail_now(string message);
     $display("%0.3f ns: ERROR [%s] %s", $realtime / 1ns, test_name, message);
@@ -479,6 +493,114 @@
   always @(negedge jtag_tck)
     tap_negedge_time = $realtime;
 
+  // Update-IR of STATUS or STATUS_CLEAR toggles the request and sets the clear qualifier
+  always @(negedge jtag_tck) begin
+    if (jtag_trst_n === 1'b1 && tap_state == UPDATE_IR && (ir_loading == IR_STATUS || ir_loading == IR_STATUS_CLEAR)) begin
+      request_level = !request_level;
+      clear_expected = ir_loading == IR_STATUS_CLEAR;
+      clear_pending = clear_expected;
+      clear_free = 0;
+    end
+  end
+
+  // Core side of the status handshake. The snapshot edge is the one at which the synchronized
+  // request differs from the acknowledge, and it clears only once the handshake has been level
+  // since the counters left reset. Events forced by the bench go to the model at their own edge.
+  always @(posedge clk) begin : status_monitor
+    logic running;
+    logic request;
+    logic acknowledge;
+    logic [STATUS_KINDS-1:0] inputs;
+    running = dut.u_status_counters.rst_n;
+    request = dut.u_status_counters.request_sync;
+    acknowledge = dut.u_status_counters.status_acknowledge;
+    inputs = {dut.half_discarded, dut.waveform_dropped, dut.config_dropped};
+    if (running !== 1'b1) begin
+      status_levelled = 0;
+      scoreboard.counters_reset();
+      event_totals = '{default: 0};
+    end else if ((^{request, acknowledge}) !== 1'bx) begin
+      for (int kind = 0; kind < STATUS_KINDS; kind++)
+        if (inputs[kind] === 1'b1)
+          event_totals[kind]++;
+      if (request != acknowledge) begin
+        scoreboard.status_snapshot(status_levelled && clear_expected, status_levelled && clear_free, injected,
+                                   status_in_flight, beats_accepted);
+        check_scoreboard();
+        status_edges++;
+        clear_pending = 0;
+        clear_free = 0;
+      end else if (injected != '0) begin
+        scoreboard.core_events(injected);
+      end
+      if (request == acknowledge)
+        status_levelled = 1;
+    end
+  end
+
+  // Events forced onto the counter inputs, a quarter period after a clk edge so that they hold
+  // through the next one. An input is forced low before its release, because a simulator may keep
+  // the forced value until the driving register next changes.
+  task automatic set_injected(input logic [STATUS_KINDS-1:0] events);
+    injected = events;
+    if (events[KIND_CONFIG]) begin
+      force dut.config_dropped = 1'b1;
+    end else begin
+      force dut.config_dropped = 1'b0;
+      release dut.config_dropped;
+    end
+    if (events[KIND_WAVEFORM]) begin
+      force dut.waveform_dropped = 1'b1;
+    end else begin
+      force dut.waveform_dropped = 1'b0;
+      release dut.waveform_dropped;
+    end
+    if (events[KIND_DISCARD]) begin
+      force dut.half_discarded = 1'b1;
+    end else begin
+      force dut.half_discarded = 1'b0;
+      release dut.half_discarded;
+    end
+  endtask
+
+  task automatic after_clk_edge();
+    @(posedge clk);
+    #(clk_period_ns / 4.0 * 1ns);
+  endtask
+
+  // Each of the given kinds at each of the given edges with the given chance
+  task automatic inject_events(input int edges, input int percent, input logic [STATUS_KINDS-1:0] kinds = '1);
+    logic [STATUS_KINDS-1:0] events;
+    repeat (edges) begin
+      after_clk_edge();
+      for (int kind = 0; kind < STATUS_KINDS; kind++)
+        events[kind] = kinds[kind] && $urandom_range(99) < percent;
+      set_injected(events);
+    end
+    after_clk_edge();
+    set_injected('0);
+  endtask
+
+  // Events at the snapshot edge E of the next load and at the two edges after it
+  task automatic inject_at_snapshot(input logic [STATUS_KINDS-1:0] at_snapshot,
+                                    input logic [STATUS_KINDS-1:0] at_next,
+                                    input logic [STATUS_KINDS-1:0] at_second);
+    int edges;
+    edges = status_edges;
+    do
+      after_clk_edge();
+    while (dut.u_status_counters.request_sync === dut.u_status_counters.status_acknowledge);
+    set_injected(at_snapshot);
+    after_clk_edge();
+    if (status_edges != edges + 1)
+      fail_now("bench error: events not placed at the snapshot edge");
+    set_injected(at_next);
+    after_clk_edge();
+    set_injected(at_second);
+    after_clk_edge();
+    set_injected('0);
+  endtask
+
   // TAP operations: driven on the falling edge, sampled on the rising edge, and returning once the
   // state tracker has moved
   task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
@@ -508,6 +630,7 @@
     logic [3:0] captured;
     if (tap_state != RUN_TEST_IDLE)
       fail_now($sformatf("bench error: IR scan from TAP state %s", tap_state.name()));
+    ir_loading = code;
     tap_step(1'b1, 1'b0, tdo);
     tap_step(1'b1, 1'b0, tdo);
     tap_step(1'b0, 1'b0, tdo);
@@ -544,11 +667,9 @@
       fail_now($sformatf("IDCODE reads %h, expected %h", value[31:0], IDCODE_VALUE));
   endtask
 
-  // STATUS, compared with every open account of the traffic
-  task automatic check_status();
+  // The snapshot in the status register, compared with every open account of the traffic
+  task automatic read_snapshot();
     logic [63:0] value;
-    tap_ir(IR_STATUS);
-    tap_idle(4);
     tap_dr(STATUS_LENGTH, 64'h0, value);
     if (value[0] !== 1'b1)
       fail_now($sformatf("STATUS valid is %b four cycles after Update-IR", value[0]));
@@ -557,8 +678,24 @@
     if (!scoreboard.status(int'(value[16:1]), int'(value[32:17]), int'(value[48:33])))
       fail_now(scoreboard.failure);
     status_read = value[STATUS_LENGTH-1:0];
-    $display("%0.3f ns: STATUS %0d dropped configurations, %0d dropped waveforms, %0d discarded batches",
-             now_ns(), value[16:1], value[32:17], value[48:33]);
+    $display("%0.3f ns: %0s %0d dropped configurations, %0d dropped waveforms, %0d discarded batches",
+             now_ns(), (ir_loading == IR_STATUS_CLEAR) ? "STATUS_CLEAR" : "STATUS", value[16:1], value[32:17],
+             value[48:33]);
+  endtask
+
+  task automatic read_status(input logic [3:0] code);
+    tap_ir(code);
+    tap_idle(4);
+    read_snapshot();
+    if (code == IR_STATUS_CLEAR) begin
+      clear_read_totals[KIND_CONFIG] += status_read[16:1];
+      clear_read_totals[KIND_WAVEFORM] += status_read[32:17];
+      clear_read_totals[KIND_DISCARD] += status_read[48:33];
+    end
+  endtask
+
+  task automatic check_status();
+    read_status(IR_STATUS);
   endtask
 
   // Self-test control, with the start rule of MBIST_CTRL
@@ -643,6 +780,8 @@
   // Reset pins with the bench's own account of what they do
   task automatic set_core_reset(input bit active);
     avoid_edges();
+    if (clear_pending)
+      clear_free = 1;
     if (active) begin
       rst_n = 1'b0;
       input_resetting = 1;
@@ -680,8 +819,12 @@
   endtask
 
   task automatic set_test_reset(input bit active);
+    if (clear_pending)
+      clear_free = 1;
     if (active) begin
       jtag_trst_n = 1'b0;
+      clear_expected = 0;
+      request_level = 0;
       start_bit = 0;
       if (rst_n)
         start_seen_low = 1;
@@ -1118,7 +1261,7 @@
     tap_dr(IDCODE_LENGTH + 8, 64'h5A, value);
     if (value[31:0] !== IDCODE_VALUE || value[39:32] !== 8'h5A)
       fail_now($sformatf("IDCODE after an IR scan reads %h", value[39:0]));
-    codes = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b1011, 4'b0011};
+    codes = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b0111, 4'b0011};
     foreach (codes[i]) begin
       tap_ir(codes[i]);
       tap_dr(9, 64'h1B5, value);
@@ -1138,6 +1281,11 @@
     tap_dr(STATUS_LENGTH + 8, 64'hC3, value);
     if (value[0] !== 1'b1 || value[48:1] !== 48'h0 || value[56:49] !== 8'hC3)
       fail_now($sformatf("STATUS 57-bit scan reads %h", value[56:0]));
+    tap_ir(IR_STATUS_CLEAR);
+    tap_idle(4);
+    tap_dr(STATUS_LENGTH + 8, 64'h3C, value);
+    if (value[0] !== 1'b1 || value[48:1] !== 48'h0 || value[56:49] !== 8'h3C)
+      fail_now($sformatf("STATUS_CLEAR 57-bit scan reads %h", value[56:0]));
 
     // Eight beats of a waveform wait in the FIFO, one more before each reset
     fill_both_halves(2, random_offset());
@@ -1530,6 +1678,194 @@
     finish_pass();
   endtask
 
+  // STATUS_CLEAR with events forced at the snapshot edge E, at E+1 and at E+2. Over eight rounds
+  // each kind sees every pattern of the three edges.
+  task automatic test_status_clear_edges();
+    logic [STATUS_KINDS-1:0] at_edge[3];
+    int pattern;
+    start_up();
+    inject_events(24, 50);
+    for (int round = 0; round < 16; round++) begin
+      for (int kind = 0; kind < STATUS_KINDS; kind++) begin
+        pattern = (round + 3 * kind) % 8;
+        for (int offset = 0; offset < 3; offset++)
+          at_edge[offset][kind] = pattern[offset];
+      end
+      fork
+        inject_at_snapshot(at_edge[0], at_edge[1], at_edge[2]);
+      join_none
+      read_status(IR_STATUS_CLEAR);
+      wait fork;
+
+      // The same snapshot scanned again, then the next interval
+      read_snapshot();
+      read_status(IR_STATUS);
+      inject_events($urandom_range(1, 12), 40);
+      tap_idle($urandom_range(3));
+    end
+
+    // STATUS_CLEAR loaded before rst_n leaves the request and the qualifier at 1, so the snapshot
+    // that levels the handshake comes with the first edge out of reset and must not clear
+    for (int round = 0; round < 4; round++) begin
+      if (request_level)
+        read_status(IR_STATUS);
+      read_status(IR_STATUS_CLEAR);
+      inject_events($urandom_range(1, 12), 40);
+      at_phase(1, $urandom_range(99) / 100.0);
+      fork
+        inject_events(40, (round < 2) ? 100 : 60);
+      join_none
+      pulse_resets(1, 0, 0, RESET_MINIMUM_NS, 0.0);
+      wait fork;
+      read_snapshot();
+      read_status(IR_STATUS);
+      read_status(IR_STATUS_CLEAR);
+    end
+    finish_pass();
+  endtask
+
+  // A count driven past its limit within one interval, then cleared
+  task automatic test_status_clear_saturation();
+    start_up();
+    hist_ready_percent = 100;
+    acq_gap_percent = 0;
+    read_status(IR_STATUS_CLEAR);
+
+    // The discard count stops exactly at the limit, the other two go past it
+    fork
+      inject_events(COUNT_LIMIT, 100);
+    join_none
+    wait_cycles(COUNT_LIMIT - 20);
+    read_status(IR_STATUS);
+    wait fork;
+    inject_events(8, 100, 3'b011);
+    send(one_beat_waveform());
+    send(config_packet(0, 0, 0, 1));
+    wait_sent();
+    wait_cycles(40);
+    read_status(IR_STATUS);
+    if (status_read[48:1] !== {3{16'(COUNT_LIMIT)}})
+      fail_now($sformatf("STATUS reads %h past the limit", status_read[48:1]));
+
+    // Cleared with events around the snapshot edge, then counted from 1 or 0
+    fork
+      inject_at_snapshot(3'b111, 3'b101, 3'b001);
+    join_none
+    read_status(IR_STATUS_CLEAR);
+    wait fork;
+    if (status_read[48:1] !== {3{16'(COUNT_LIMIT)}})
+      fail_now($sformatf("STATUS_CLEAR reads %h at the limit", status_read[48:1]));
+    read_status(IR_STATUS);
+    if (status_read[48:1] !== {16'd1, 16'd0, 16'd2})
+      fail_now($sformatf("STATUS reads %h after the clear, expected 1/0/2 events", status_read[48:1]));
+
+    // Packets counted in the new interval
+    send(config_packet(6, random_offset(), 0, 1));
+    send_waveforms(2);
+    send(one_beat_waveform());
+    send(waveform_packet(random_waveform(), 7));
+    send(config_packet(MAX_BATCH + 5, 0, 0, 1));
+    send(config_packet(3, random_offset(), 1, 1));
+    wait_quiet();
+    read_status(IR_STATUS);
+    read_status(IR_STATUS_CLEAR);
+    read_status(IR_STATUS);
+    if (status_read[48:1] !== 48'h0)
+      fail_now($sformatf("STATUS reads %h after a clear with no events", status_read[48:1]));
+    finish_pass();
+  endtask
+
+  // A packet that the status counters count, or a configuration
+  function automatic rasterizer_packet counted_packet();
+    case ($urandom_range(7))
+      0: return one_beat_waveform();
+      1: return waveform_packet(random_waveform(), $urandom_range(2, BEATS_PER_WAVEFORM - 1));
+      2: return waveform_packet(random_waveform(), $urandom_range(BEATS_PER_WAVEFORM + 1, BEATS_PER_WAVEFORM + 4));
+      3: return config_packet(0, random_offset(), 0, 1);
+      4: return config_packet($urandom_range(MAX_BATCH + 1, 511), random_offset(), 0, 1);
+      5: return config_packet($urandom_range(1, 6), random_offset(), 0, 2);
+      6: return config_packet($urandom_range(20, MAX_BATCH), random_offset(), 1, 1);
+      default: return config_packet($urandom_range(20, MAX_BATCH), random_offset(), 0, 1);
+    endcase
+  endfunction
+
+  // Random traffic with every kind of counted packet, and STATUS and STATUS_CLEAR loads at random
+  // times. The STATUS_CLEAR reads add up to every event at the counter inputs.
+  task automatic test_status_mixed();
+    start_up();
+    hist_ready_percent = $urandom_range(50, 100);
+    acq_gap_percent = $urandom_range(0, 40);
+    clear_read_totals = '{default: 0};
+    send(config_packet(64, random_offset(), 0, 1));
+    status_in_flight = 1;
+    fork
+      repeat (60) begin
+        repeat ($urandom_range(1, 3))
+          send(counted_packet());
+        send_waveforms(1);
+        wait_sent();
+        #($urandom_range(800) * 1ns);
+      end
+    join_none
+    repeat (40) begin
+      tap_idle($urandom_range(30));
+      read_status(($urandom_range(1) == 0) ? IR_STATUS : IR_STATUS_CLEAR);
+    end
+    wait fork;
+    wait_quiet();
+    status_in_flight = 0;
+    read_status(IR_STATUS_CLEAR);
+    foreach (clear_read_totals[kind])
+      if (clear_read_totals[kind] != event_totals[kind])
+        fail_now($sformatf("STATUS_CLEAR reads add up to %0d events of kind %0d, the counter input saw %0d",
+                           clear_read_totals[kind], kind, event_totals[kind]));
+    $display("%0.3f ns: STATUS_CLEAR reads add up to %0d/%0d/%0d events", now_ns(),
+             clear_read_totals[KIND_CONFIG], clear_read_totals[KIND_WAVEFORM], clear_read_totals[KIND_DISCARD]);
+    read_status(IR_STATUS);
+    finish_pass();
+  endtask
+
+  // rst_n, jtag_trst_n or both at their minimum length, starting at each core cycle of a clearing
+  // handshake from one cycle before Update-IR to four jtag_tck cycles after it, from random counts
+  // and a random toggle and qualifier, with events forced throughout
+  task automatic test_status_reset(input bit core, input bit test);
+    int steps;
+    real offset_ns;
+    real length_ns;
+    start_up();
+    steps = int'($ceil(4 * TCK_PERIOD_NS / clk_period_ns)) + 2;
+    length_ns = core ? RESET_MINIMUM_NS : TRST_MINIMUM_NS;
+    for (int step = 0; step < steps; step++) begin
+      offset_ns = (step - 1) * clk_period_ns;
+      inject_events($urandom_range(4, 16), 50);
+      inject_events(1, 100);
+      repeat ($urandom_range(1))
+        read_status(($urandom_range(1) == 0) ? IR_STATUS : IR_STATUS_CLEAR);
+
+      fork
+        inject_events(200, 20);
+      join_none
+      fork
+        tap_ir(IR_STATUS_CLEAR);
+        begin
+          wait (tap_state == UPDATE_IR);
+          #((TCK_PERIOD_NS / 2.0 + offset_ns) * 1ns);
+          pulse_resets(core, 0, test, length_ns, 0.0);
+        end
+      join
+
+      // An access in the first cycle after the reset
+      if (test)
+        test_step();
+      read_status(($urandom_range(1) == 0) ? IR_STATUS : IR_STATUS_CLEAR);
+      wait fork;
+      read_status(IR_STATUS_CLEAR);
+      if (step % 4 == 0)
+        read_status(IR_STATUS);
+    end
+    finish_pass();
+  endtask
+
   // Watchdog
   task automatic watchdog();
     #(watchdog_ns * 1ns);
@@ -1549,6 +1885,12 @@
       "self_test": test_self_test();
       "self_test_reset": test_self_test_reset();
       "saturation": test_saturation();
+      "status_clear_edges": test_status_clear_edges();
+      "status_clear_saturation": test_status_clear_saturation();
+      "status_mixed": test_status_mixed();
+      "status_reset_core": test_status_reset(1, 0);
+      "status_reset_test": test_status_reset(0, 1);
+      "status_reset_both": test_status_reset(1, 1);
       default: fail_now($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -1613,6 +1955,17 @@
     tap_negedge_time = 0;
     tap_capture_time = 0;
     tap_update_time = 0;
+    ir_loading = IR_IDCODE;
+    request_level = 0;
+    clear_expected = 0;
+    clear_pending = 0;
+    clear_free = 0;
+    status_levelled = 0;
+    status_in_flight = 0;
+    status_edges = 0;
+    injected = '0;
+    event_totals = '{default: 0};
+    clear_read_totals = '{default: 0};
 
     clk = 1'b0;
     acq_clk = 1'b0;
