// Unit testbench of status_counters: saturation, the snapshot handshake and the restart by STATUS_CLEAR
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

  task automatic wait_acknowledge(string where);
    fork
      begin
        wait (status_acknowledge == status_request);
      end
      begin
        cycles(10);
        $error("%s: no acknowledge", where);
        errors = errors + 1;
      end
    join_any
    disable fork;
  endtask

  // Toggle the request from the TAP side, with status_clear changed at the same moment, and read
  // the snapshot as the TAP does, 10 ns after the acknowledge. Returns the edge count at the toggle.
  task automatic take_snapshot(string where, bit clear, output int toggle_edge);
    repeat (37 + $urandom_range(40)) #0.1;
    if (held && status_snapshot !== held_snapshot) begin
      $error("%s: snapshot changed from %h to %h before the request", where, held_snapshot, status_snapshot);
      errors = errors + 1;
    end
    toggle_edge = edges;
    status_clear = clear;
    status_request = !status_request;
    wait_acknowledge(where);
    #10;
    held_snapshot = status_snapshot;
    held = 1'b1;
    snapshots = snapshots + 1;
  endtask

  // The snapshot holds the counts since the last restart at one edge after the request. For
  // STATUS_CLEAR that edge becomes the restart, so the next interval holds exactly the later events.
  task automatic request_snapshot(string where, bit clear);
    int toggle_edge;
    int oldest;
    bit found;
    take_snapshot(where, clear, toggle_edge);
    oldest = history.size() - (edges - toggle_edge);
    found = 1'b0;
    for (int index = history.size() - 1; index >= 0 && index >= oldest; index--) begin
      if (!found && interval(history[index], restart) == status_snapshot) begin
        found = 1'b1;
        if (clear) begin
          restart = history[index];
        end
      end
    end
    if (!found) begin
      $error("%s: snapshot %h matches no edge since the request, counts now %h", where, status_snapshot,
             interval(totals, restart));
      errors = errors + 1;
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

  // The acknowledge moves only to follow the request
  logic acknowledge_before = 1'b0;
  always @(posedge clk) begin
    if (rst_n && !in_flight && status_acknowledge !== acknowledge_before
        && status_acknowledge !== status_request) begin
      $error("acknowledge moved away from the request");
      errors = errors + 1;
    end
    acknowledge_before = rst_n ? status_acknowledge : 1'b0;
  end

  initial begin
    int seed;
    int since_edge;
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

    // Saturation at different times for the three counters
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

    // Reset with the request and status_clear high: the counts clear, and the snapshot that
    // brings the handshake level again clears nothing
    request_high_clearing();
    traffic(0, 0, 0);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(2);
    if (status_snapshot !== '0 || status_acknowledge !== 1'b0) begin
      $error("reset: snapshot %h acknowledge %b", status_snapshot, status_acknowledge);
      errors = errors + 1;
    end
    rst_n = 1'b1;
    cycles(5);
    if (status_acknowledge !== status_request || status_snapshot !== '0) begin
      $error("handshake not restored after reset: acknowledge %b snapshot %h", status_acknowledge, status_snapshot);
      errors = errors + 1;
    end
    traffic(50, 50, 50);
    cycles(100);
    exact_check("after second reset", 1'b0);

    // The same with an event of each kind at every edge from the end of rst_n on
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
      wait_acknowledge("STATUS_CLEAR across rst_n");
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
      wait_acknowledge("STATUS_CLEAR cut by jtag_trst_n");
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
