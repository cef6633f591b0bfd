// Unit testbench of status_counters: saturation and the snapshot handshake
`timescale 1ns / 1ps

module status_counters_tb;
  import rasterizer_pkg::*;

  localparam int MAXIMUM = (1 << STATUS_COUNT_WIDTH) - 1;
  localparam int HISTORY = 64;

  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            config_dropped = 1'b0;
  logic                            waveform_dropped = 1'b0;
  logic                            half_discarded = 1'b0;
  logic                            status_request = 1'b0;
  logic [3*STATUS_COUNT_WIDTH-1:0] status_snapshot;
  logic                            status_acknowledge;

  status_counters dut (.*);

  always #0.4706 clk = ~clk;

  // Reference counts, with a short history so that a snapshot can be matched to its cycle
  int counts [3];
  logic [3*STATUS_COUNT_WIDTH-1:0] history [$];
  int errors = 0;
  int snapshots = 0;
  int pulse_percent = 0;

  function automatic logic [3*STATUS_COUNT_WIDTH-1:0] packed_counts();
    return {STATUS_COUNT_WIDTH'(counts[2]), STATUS_COUNT_WIDTH'(counts[1]), STATUS_COUNT_WIDTH'(counts[0])};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      counts = '{0, 0, 0};
    end else begin
      if (config_dropped && counts[0] < MAXIMUM) begin
        counts[0] = counts[0] + 1;
      end
      if (waveform_dropped && counts[1] < MAXIMUM) begin
        counts[1] = counts[1] + 1;
      end
      if (half_discarded && counts[2] < MAXIMUM) begin
        counts[2] = counts[2] + 1;
      end
    end
    history.push_back(packed_counts());
    if (history.size() > HISTORY) begin
      void'(history.pop_front());
    end
  end

  always @(negedge clk) begin
    config_dropped = $urandom_range(99) < pulse_percent;
    waveform_dropped = $urandom_range(99) < pulse_percent;
    half_discarded = $urandom_range(99) < pulse_percent;
  end

  task automatic cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Toggle the request from the TAP side and check the snapshot once acknowledged
  task automatic snapshot_check(string where);
    bit found;
    repeat (37 + $urandom_range(40)) #0.1;
    status_request = !status_request;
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
    found = 1'b0;
    foreach (history[index]) begin
      if (history[index] == status_snapshot) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      $error("%s: snapshot %h matches no recent cycle, counts now %h", where, status_snapshot, packed_counts());
      errors = errors + 1;
    end
    snapshots = snapshots + 1;
  endtask

  task automatic exact_check(string where, int config_count, int waveform_count, int half_count);
    pulse_percent = 0;
    cycles(2);
    snapshot_check(where);
    if (status_snapshot !== {STATUS_COUNT_WIDTH'(half_count), STATUS_COUNT_WIDTH'(waveform_count),
                             STATUS_COUNT_WIDTH'(config_count)}) begin
      $error("%s: snapshot %h", where, status_snapshot);
      errors = errors + 1;
    end
  endtask

  // The acknowledge moves only to follow the request
  logic acknowledge_before = 1'b0;
  always @(posedge clk) begin
    if (rst_n && status_acknowledge !== acknowledge_before && status_acknowledge !== status_request) begin
      $error("acknowledge moved away from the request");
      errors = errors + 1;
    end
    acknowledge_before = status_acknowledge;
  end

  initial begin
    int seed;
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
    exact_check("after reset", 0, 0, 0);

    // Snapshots under traffic
    pulse_percent = 30;
    repeat (40) begin
      cycles($urandom_range(30));
      snapshot_check("traffic");
    end
    exact_check("quiet", counts[0], counts[1], counts[2]);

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
    exact_check("near saturation", MAXIMUM, MAXIMUM, MAXIMUM - 1);
    repeat (3) begin
      @(negedge clk);
      #0.1;
      half_discarded = 1'b1;
      waveform_dropped = 1'b1;
    end
    exact_check("saturated", MAXIMUM, MAXIMUM, MAXIMUM);

    // Reset with the request high: the counts clear and a new snapshot restores the handshake
    if (!status_request) begin
      snapshot_check("before reset");
    end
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
    pulse_percent = 50;
    cycles(100);
    exact_check("after second reset", counts[0], counts[1], counts[2]);

    $display("status_counters_tb: %0d snapshots", snapshots);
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
