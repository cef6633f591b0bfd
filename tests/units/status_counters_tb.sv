// Unit testbench of status_counters: saturation, the snapshot handshake, its order at rst_n and the
// restart by STATUS_CLEAR
`timescale 1ns / 1ps

module status_counters_tb;
  import rasterizer_pkg::*;

  localparam int MAXIMUM = (1 << STATUS_COUNT_WIDTH) - 1;
  localparam int HISTORY = 256;

  typedef logic [2:0][31:0] totals_t;
  typedef logic [3*STATUS_COUNT_WIDTH-1:0] snapshot_t;

  logic      clk = 1'b0;
  logic      rst_n = 1'b0;
  logic      config_dropped = 1'b0;
  logic      waveform_dropped = 1'b0;
  logic      half_discarded = 1'b0;
  logic      status_request = 1'b0;
  logic      status_clear = 1'b0;
  snapshot_t status_snapshot;
  logic      status_acknowledge;
  logic      snapshot_valid;

  status_counters dut (.*);

  always #0.4706 clk = ~clk;

  // Reference: the events since rst_n after each edge, unsaturated, and the totals at which the
  // counters last restarted. A counter reads the events since its restart, saturated.
  totals_t totals = '0;
  totals_t restart = '0;
  totals_t history [$];
  int edges = 0;
  int errors = 0;
  int snapshots = 0;
  int cut_short = 0;
  int cut_short_restarts = 0;
  int percent [3] = '{0, 0, 0};

  // The snapshot last read, which must hold until the next request
  snapshot_t held_snapshot;
  bit held = 1'b0;

  // Set while a request meets a reset, when the acknowledge may follow a toggle already undone
  bit in_flight = 1'b0;

  function automatic snapshot_t interval(totals_t now, totals_t start);
    snapshot_t counts;
    for (int kind = 0; kind < 3; kind++) begin
      if (now[kind] - start[kind] > MAXIMUM) begin
        counts[kind*STATUS_COUNT_WIDTH +: STATUS_COUNT_WIDTH] = '1;
      end else begin
        counts[kind*STATUS_COUNT_WIDTH +: STATUS_COUNT_WIDTH] = STATUS_COUNT_WIDTH'(now[kind] - start[kind]);
      end
    end
    return counts;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      totals = '0;
      restart = '0;
      history.delete();
      held = 1'b0;
    end else begin
      totals[0] = totals[0] + 32'(config_dropped);
      totals[1] = totals[1] + 32'(waveform_dropped);
      totals[2] = totals[2] + 32'(half_discarded);
    end
    history.push_back(totals);
    if (history.size() > HISTORY) begin
      void'(history.pop_front());
    end
    edges = edges + 1;
  end

  // Events
  always @(negedge clk) begin
    config_dropped = $urandom_range(99) < percent[0];
    waveform_dropped = $urandom_range(99) < percent[1];
    half_discarded = $urandom_range(99) < percent[2];
  end

  task automatic traffic(int config_percent, int waveform_percent, int half_percent);
    percent = '{config_percent, waveform_percent, half_percent};
  endtask

  task automatic cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Returns the number of edges until the acknowledge equals the request
  task automatic wait_acknowledge(string where, output int latency);
    latency = 0;
    while (status_acknowledge != status_request && latency < 12) begin
      @(posedge clk);
      #0.1;
      latency = latency + 1;
    end
    if (status_acknowledge != status_request) begin
      $error("%s: no acknowledge", where);
      errors = errors + 1;
    end
  endtask

  // Toggle the request from the TAP side, with status_clear changed at the same moment, and read
  // the snapshot as the TAP does, 10 ns after the acknowledge. The take comes at the third edge after
  // the toggle and the acknowledge three edges later. Returns the edge count at the toggle.
  task automatic take_snapshot(string where, bit clear, output int toggle_edge);
    int latency;
    repeat (37 + $urandom_range(40)) #0.1;
    if (held && status_snapshot !== held_snapshot) begin
      $error("%s: snapshot changed from %h to %h before the request", where, held_snapshot, status_snapshot);
      errors = errors + 1;
    end
    toggle_edge = edges;
    status_clear = clear;
    status_request = !status_request;
    wait_acknowledge(where, latency);
    if (latency != 6) begin
      $error("%s: acknowledge %0d edges after the request, expected 6", where, latency);
      errors = errors + 1;
    end
    #10;
    if (snapshot_valid !== 1'b1) begin
      $error("%s: snapshot_valid %b at the read", where, snapshot_valid);
      errors = errors + 1;
    end
    held_snapshot = status_snapshot;
    held = 1'b1;
    snapshots = snapshots + 1;
  endtask

  // The snapshot holds the counts since the last restart before the take. For STATUS_CLEAR it is
  // taken again at the next edge, which becomes the restart, so the next interval holds exactly the
  // later events.
  task automatic request_snapshot(string where, bit clear);
    int toggle_edge;
    int index;
    snapshot_t expected;
    take_snapshot(where, clear, toggle_edge);
    index = history.size() - 1 - (edges - toggle_edge - (clear ? 3 : 2));
    expected = interval(history[index], restart);
    if (status_snapshot !== expected) begin
      $error("%s: snapshot %h, expected %h, counts now %h", where, status_snapshot, expected,
             interval(totals, restart));
      errors = errors + 1;
    end
    if (clear) begin
      restart = history[index];
    end
  endtask

  // With no events the counts are the same at every edge, so the snapshot must equal them
  task automatic exact_check(string where, bit clear);
    traffic(0, 0, 0);
    cycles(2);
    request_snapshot(where, clear);
  endtask

  // After a STATUS_CLEAR cut short, the three counters restarted together at one edge since
  // since_edge, or none did. A STATUS snapshot with no events tells which.
  task automatic check_together(string where, int since_edge);
    int toggle_edge;
    int oldest;
    bit found;
    traffic(0, 0, 0);
    cycles(2);
    take_snapshot(where, 1'b0, toggle_edge);
    oldest = history.size() - (edges - since_edge);
    found = interval(totals, restart) == status_snapshot;
    for (int index = history.size() - 1; index >= 0 && index >= oldest; index--) begin
      if (!found && interval(totals, history[index]) == status_snapshot) begin
        found = 1'b1;
        restart = history[index];
        cut_short_restarts = cut_short_restarts + 1;
      end
    end
    cut_short = cut_short + 1;
    if (!found) begin
      $error("%s: snapshot %h, expected %h or a restart of all three counters at one edge", where,
             status_snapshot, interval(totals, restart));
      errors = errors + 1;
    end
  endtask

  // Bring the request high with status_clear high, as the last load of STATUS_CLEAR leaves them
  task automatic request_high_clearing();
    request_snapshot("before reset", 1'b1);
    if (!status_request) begin
      request_snapshot("before reset", 1'b1);
    end
  endtask

  // Outputs at every edge. A take needs rst_n high at this edge and the two before, the synchronized
  // request apart from the acknowledge and no take in the three edges before, and the acknowledge
  // toggles three edges after it. At rst_n snapshot_valid falls at once, the snapshot and the
  // acknowledge clear from two edges after rst_n falls until two edges after it rises, and
  // snapshot_valid rises four edges after rst_n rises.
  logic [4:0] high_at = '1;
  logic [2:0] request_at = '0;
  logic [2:0] took = '0;
  logic       model_levelled = 1'b0;
  logic       model_decision = 1'b0;
  snapshot_t  model_counts = '0;
  logic       expected_acknowledge;
  logic       expected_valid;
  snapshot_t  expected_snapshot;
  bit         primed = 1'b0;

  always @(posedge clk) begin
    bit take;
    bit event_now [3];
    if (primed && (status_acknowledge !== expected_acknowledge || snapshot_valid !== expected_valid
                   || status_snapshot !== expected_snapshot)) begin
      $error("acknowledge %b snapshot_valid %b snapshot %h, expected %b %b %h", status_acknowledge,
             snapshot_valid, status_snapshot, expected_acknowledge, expected_valid, expected_snapshot);
      errors = errors + 1;
    end

    high_at = {high_at[3:0], rst_n};
    request_at = {request_at[1:0], status_request};
    primed = primed || high_at[2:0] == 3'b000;
    take = &high_at[2:0] && request_at[2] != status_acknowledge && took == '0;

    // Values after this edge
    if (!high_at[2]) begin
      expected_acknowledge = 1'b0;
      expected_snapshot = '0;
    end else begin
      expected_acknowledge = status_acknowledge ^ (high_at[0] && high_at[1] && took[2]);
      expected_snapshot = high_at[0] && (take || model_decision) ? model_counts : status_snapshot;
    end
    expected_valid = high_at[0] && (&high_at || snapshot_valid);

    // Counters, restarted at the edge after a clear decision
    event_now = '{config_dropped, waveform_dropped, half_discarded};
    for (int kind = 0; kind < 3; kind++) begin
      if (!high_at[0]) begin
        model_counts[kind*STATUS_COUNT_WIDTH +: STATUS_COUNT_WIDTH] = '0;
      end else if (model_decision) begin
        model_counts[kind*STATUS_COUNT_WIDTH +: STATUS_COUNT_WIDTH] = STATUS_COUNT_WIDTH'(event_now[kind]);
      end else if (event_now[kind] && model_counts[kind*STATUS_COUNT_WIDTH +: STATUS_COUNT_WIDTH] != '1) begin
        model_counts[kind*STATUS_COUNT_WIDTH +: STATUS_COUNT_WIDTH] += 1'b1;
      end
    end
    model_decision = high_at[0] && take && status_clear && model_levelled;
    model_levelled = high_at[0] && (model_levelled || (request_at[2] == status_acknowledge && &high_at[2:0]));
    took = {took[1:0], take};
  end

  // The TAP reads the snapshot while the acknowledge equals its request and snapshot_valid is high,
  // all three through synchronizers of its own. So the snapshot may change only two edges or more
  // after that qualifier has fallen and two edges or more before it rises. A request cut short by
  // jtag_trst_n is exempt, since the TAP reads nothing before its next load.
  logic [3:0] qualifier_at = '0;
  logic [1:0] changed_at = '0;
  logic [3:0] in_flight_at = '0;
  logic [3:0] primed_at = '0;
  snapshot_t  snapshot_before = '0;

  always @(posedge clk) begin
    qualifier_at = {qualifier_at[2:0], status_acknowledge == status_request && snapshot_valid};
    changed_at = {changed_at[0], status_snapshot !== snapshot_before};
    in_flight_at = {in_flight_at[2:0], in_flight};
    primed_at = {primed_at[2:0], primed};
    snapshot_before = status_snapshot;
    if (primed_at[3] && changed_at[1] && qualifier_at != '0 && in_flight_at == '0) begin
      $error("snapshot changed within two edges of the qualifier, qualifier %b over four edges", qualifier_at);
      errors = errors + 1;
    end
  end

  // rst_n of the given length, with the last load leaving the request at level. snapshot_valid falls
  // at the first edge, and the snapshot and the acknowledge hold for two edges and then read zero
  // until two edges after rst_n rises. With the request high, the take that levels the handshake
  // comes at the second edge after rst_n rises and restarts nothing, and the acknowledge follows
  // three edges later, one after snapshot_valid has risen.
  task automatic reset_sequence(int length, bit level, bit clear);
    snapshot_t previous_snapshot;
    snapshot_t levelling;
    logic      previous_acknowledge;
    string     where;
    where = $sformatf("rst_n of %0d edges, request %b", length, level);
    traffic(100, 100, 100);
    cycles(5);
    request_snapshot(where, clear);
    if (status_request != level) begin
      request_snapshot(where, clear);
    end
    previous_snapshot = status_snapshot;
    previous_acknowledge = status_acknowledge;
    levelling = '0;
    @(negedge clk);
    rst_n = 1'b0;
    for (int offset = 0; offset < length + 6; offset++) begin
      cycles(1);
      if (offset == length + 1 && level) begin
        levelling = interval(totals, '0);
      end
      if (snapshot_valid !== (offset >= length + 4)
          || status_acknowledge !== (offset < 2 ? previous_acknowledge : offset >= length + 5 && level)
          || status_snapshot !== (offset < 2 ? previous_snapshot : offset < length + 2 ? '0 : levelling)) begin
        $error("%s, %0d edges in: snapshot_valid %b acknowledge %b snapshot %h", where, offset + 1,
               snapshot_valid, status_acknowledge, status_snapshot);
        errors = errors + 1;
      end
      if (offset == length - 1) begin
        rst_n = 1'b1;
      end
    end
    cycles(20);
    exact_check({where, ", then STATUS"}, 1'b0);
  endtask

  initial begin
    int seed;
    int since_edge;
    int latency;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("status_counters_tb: seed %0d", seed);

    cycles(3);
    rst_n = 1'b1;
    cycles(2);
    if (status_snapshot !== '0 || status_acknowledge !== 1'b0) begin
      $error("reset: snapshot %h acknowledge %b", status_snapshot, status_acknowledge);
      errors = errors + 1;
    end
    exact_check("after reset", 1'b0);

    // Snapshots under traffic, a third of them STATUS_CLEAR
    traffic(30, 30, 30);
    repeat (60) begin
      cycles($urandom_range(30));
      request_snapshot("traffic", $urandom_range(2) == 0);
    end
    exact_check("quiet", 1'b0);
    exact_check("quiet STATUS_CLEAR", 1'b1);
    exact_check("quiet after STATUS_CLEAR", 1'b0);
    traffic(30, 30, 30);
    cycles(40);
    exact_check("STATUS after STATUS_CLEAR", 1'b0);
    traffic(30, 30, 30);
    cycles(40);
    exact_check("STATUS twice", 1'b0);

    // An event of each kind at every edge, so that one falls on every restart edge
    traffic(100, 100, 100);
    repeat (30) begin
      cycles($urandom_range(20));
      request_snapshot("every edge", $urandom_range(3) != 0);
    end
    exact_check("every edge, then quiet", 1'b1);
    exact_check("every edge, after the last STATUS_CLEAR", 1'b0);

    // One kind at every edge, the others at random
    for (int kind = 0; kind < 3; kind++) begin
      traffic(kind == 0 ? 100 : 20, kind == 1 ? 100 : 20, kind == 2 ? 100 : 20);
      repeat (10) begin
        cycles($urandom_range(20));
        request_snapshot("one kind at every edge", 1'b1);
      end
      exact_check("one kind at every edge, then quiet", 1'b1);
    end

    // Saturation at different times for the three counters, after a reset of one edge
    @(negedge clk);
    rst_n = 1'b0;
    cycles(1);
    rst_n = 1'b1;
    fork
      begin
        repeat (MAXIMUM + 5) begin
          @(negedge clk);
          #0.1;
          config_dropped = 1'b1;
        end
      end
      begin
        repeat (MAXIMUM) begin
          @(negedge clk);
          #0.1;
          waveform_dropped = 1'b1;
        end
      end
      begin
        repeat (MAXIMUM - 1) begin
          @(negedge clk);
          #0.1;
          half_discarded = 1'b1;
        end
      end
    join
    @(negedge clk);
    exact_check("near saturation", 1'b0);
    repeat (3) begin
      @(negedge clk);
      #0.1;
      half_discarded = 1'b1;
      waveform_dropped = 1'b1;
    end
    exact_check("saturated", 1'b0);

    // Saturated counters restart as well, with the event at the restart edge counted in the new
    // interval. The waveform count starts later and stays below its maximum, so it fixes the edge.
    exact_check("before saturation", 1'b1);
    traffic(100, 0, 100);
    cycles(1000);
    traffic(100, 100, 100);
    cycles(MAXIMUM - 700);
    request_snapshot("STATUS_CLEAR when saturated", 1'b1);
    cycles(50);
    request_snapshot("after STATUS_CLEAR when saturated", 1'b1);
    exact_check("after STATUS_CLEAR when saturated, quiet", 1'b0);

    // Resets of 1 to 12 edges after STATUS_CLEAR, with the request high and low: the counts clear,
    // and the snapshot that brings the handshake level again clears nothing
    for (int length = 1; length <= 12; length++) begin
      reset_sequence(length, 1'b1, 1'b1);
      reset_sequence(length, 1'b0, 1'b1);
    end

    // Three edges of rst_n after STATUS_CLEAR, with an event of each kind at every edge
    request_high_clearing();
    traffic(100, 100, 100);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    cycles(20);
    exact_check("levelled under traffic", 1'b0);
    exact_check("first STATUS_CLEAR after levelling", 1'b1);
    traffic(100, 100, 100);
    cycles(30);
    exact_check("after the first STATUS_CLEAR", 1'b0);

    // STATUS_CLEAR in flight when rst_n ends: all three counters restart or none does, and a
    // STATUS_CLEAR after a valid capture always restarts them
    repeat (12) begin
      traffic(40, 40, 40);
      cycles($urandom_range(10));
      rst_n = 1'b0;
      cycles(2);
      since_edge = edges;
      in_flight = 1'b1;
      fork
        begin
          cycles(4);
          rst_n = 1'b1;
        end
        begin
          #($urandom_range(80) * 0.1);
          status_clear = 1'b1;
          status_request = !status_request;
        end
      join
      cycles(6);
      wait_acknowledge("STATUS_CLEAR across rst_n", latency);
      cycles(2);
      in_flight = 1'b0;
      check_together("STATUS_CLEAR across rst_n", since_edge);
      traffic(40, 40, 40);
      cycles(20);
      exact_check("STATUS_CLEAR after rst_n", 1'b1);
      traffic(40, 40, 40);
      cycles(20);
      exact_check("STATUS after rst_n", 1'b0);
    end

    // STATUS_CLEAR cut short by jtag_trst_n, which drops the request and status_clear together
    repeat (12) begin
      traffic(40, 40, 40);
      cycles($urandom_range(10));
      since_edge = edges;
      in_flight = 1'b1;
      held = 1'b0;
      status_clear = 1'b1;
      status_request = !status_request;
      #($urandom_range(60, 1) * 0.1);
      status_request = 1'b0;
      status_clear = 1'b0;
      cycles(6);
      wait_acknowledge("STATUS_CLEAR cut by jtag_trst_n", latency);
      cycles(2);
      in_flight = 1'b0;
      check_together("STATUS_CLEAR cut by jtag_trst_n", since_edge);
      traffic(40, 40, 40);
      cycles(20);
      exact_check("STATUS_CLEAR after jtag_trst_n", 1'b1);
      traffic(40, 40, 40);
      cycles(20);
      exact_check("STATUS after jtag_trst_n", 1'b0);
    end

    $display("status_counters_tb: %0d snapshots, %0d of %0d requests cut short restarted the counters",
             snapshots, cut_short_restarts, cut_short);
    if (errors == 0) begin
      $display("PASS status_counters_tb");
    end else begin
      $display("FAIL status_counters_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $display("FAIL status_counters_tb: watchdog");
    $finish;
  end

endmodule
