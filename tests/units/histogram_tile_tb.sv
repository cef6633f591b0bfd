// Unit testbench of histogram_tile against a span-counting reference
`timescale 1ns / 1ps

module histogram_tile_tb;
  import rasterizer_pkg::*;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        column_valid = 1'b0;
  logic                        column_first = 1'b0;
  logic                        column_last = 1'b0;
  logic [SAMPLE_WIDTH-1:0]     sample_this = '0;
  logic [SAMPLE_WIDTH-1:0]     sample_next = '0;
  logic                        drain_advance = 1'b0;
  logic [COUNT_WIDTH-1:0]      drain_count;
  logic                        scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  histogram_tile dut (.*);

  always #0.4706 clk = ~clk;

  // Reference state
  int reference [BINS];
  int expected_bins [$];
  int load_edges [$];
  int edge_number = 0;
  int advances_open = 0;
  int forced_until = -1;
  int coincident_loads = 0;
  int checked_bins = 0;
  int errors = 0;

  int bubble_percent = 0;
  int stall_percent = 0;
  int flag_noise = 1;

  bit model_advance_q = 1'b0;
  bit model_drain_known = 1'b0;
  int model_drain_count = 0;

  function automatic int bin_of(int sample);
    return (sample * BINS) >> 8;
  endfunction

  function automatic int owed_advances();
    return advances_open + BINS * load_edges.size();
  endfunction

  // Drain model and check
  always @(posedge clk) begin
    edge_number = edge_number + 1;
    if (model_advance_q) begin
      if (expected_bins.size() == 0) begin
        $error("advance with no expected bin at edge %0d", edge_number);
        errors = errors + 1;
      end else begin
        model_drain_count = expected_bins.pop_front();
        model_drain_known = 1'b1;
      end
    end
    model_advance_q = rst_n && drain_advance;
  end

  always @(negedge clk) begin
    if (model_drain_known) begin
      if (drain_count !== COUNT_WIDTH'(model_drain_count)) begin
        $error("drain_count %0d, expected %0d (edge %0d)", drain_count, model_drain_count, edge_number);
        errors = errors + 1;
      end
    end
  end

  // Drive one cycle: the drain decision, then the column inputs, for the next edge
  task automatic drain_step(input bit forced);
    int upcoming;
    upcoming = edge_number + 1;
    while (load_edges.size() > 0 && load_edges[0] <= upcoming) begin
      void'(load_edges.pop_front());
      advances_open = advances_open + BINS;
    end
    drain_advance = 1'b0;
    if (advances_open > 0) begin
      if (forced || upcoming <= forced_until || $urandom_range(99) >= stall_percent) begin
        drain_advance = 1'b1;
        advances_open = advances_open - 1;
        checked_bins = checked_bins + 1;
      end
    end
  endtask

  task automatic bubble();
    @(negedge clk);
    drain_step(1'b0);
    column_valid = 1'b0;
    column_first = flag_noise != 0 ? 1'($urandom) : 1'b0;
    column_last = flag_noise != 0 ? 1'($urandom) : 1'b0;
    sample_this = SAMPLE_WIDTH'($urandom);
    sample_next = SAMPLE_WIDTH'($urandom);
  endtask

  task automatic pick_samples(output int this_sample, output int next_sample);
    case ($urandom_range(5))
      0: begin
        this_sample = 0;
        next_sample = 255;
      end
      1: begin
        this_sample = 255;
        next_sample = 0;
      end
      2: begin
        this_sample = $urandom_range(255);
        next_sample = this_sample;
      end
      3: begin
        this_sample = $urandom_range(255);
        next_sample = this_sample ^ (1 << $urandom_range(7));
      end
      default: begin
        this_sample = $urandom_range(255);
        next_sample = $urandom_range(255);
      end
    endcase
  endtask

  // One waveform; the last of a group waits until the shadow is free at its load edge
  task automatic waveform(input bit first, input bit last);
    int this_sample;
    int next_sample;
    int low;
    int high;
    while (bubble_percent > 0 && $urandom_range(99) < bubble_percent) begin
      bubble();
    end
    @(negedge clk);
    while (last && owed_advances() > 3) begin
      drain_step(1'b0);
      column_valid = 1'b0;
      @(negedge clk);
    end
    // The load lands three edges after this one, so the advances still owed are forced
    if (last) begin
      if (owed_advances() == 3) begin
        coincident_loads = coincident_loads + 1;
      end
      forced_until = edge_number + 3;
    end
    drain_step(last);
    pick_samples(this_sample, next_sample);
    column_valid = 1'b1;
    column_first = first;
    column_last = last;
    sample_this = SAMPLE_WIDTH'(this_sample);
    sample_next = SAMPLE_WIDTH'(next_sample);
    if (first) begin
      foreach (reference[bin]) begin
        reference[bin] = 0;
      end
    end
    low = bin_of(this_sample < next_sample ? this_sample : next_sample);
    high = bin_of(this_sample < next_sample ? next_sample : this_sample);
    for (int bin = low; bin <= high; bin++) begin
      reference[bin] = reference[bin] + 1;
    end
    if (last) begin
      foreach (reference[bin]) begin
        expected_bins.push_back(reference[bin]);
      end
      load_edges.push_back(edge_number + 1 + 3);
    end
  endtask

  task automatic column_group(input int length);
    for (int index = 0; index < length; index++) begin
      waveform(index == 0, index == length - 1);
    end
  endtask

  task automatic drain_out();
    while (owed_advances() > 0 || model_advance_q) begin
      bubble();
    end
    repeat (3) begin
      bubble();
    end
  endtask

  // Reset with garbage on every input; no waveform or advance may be taken
  task automatic reset_in_traffic();
    int cycles;
    cycles = $urandom_range(4, 1);
    @(negedge clk);
    rst_n = 1'b0;
    drain_advance = 1'b1;
    column_valid = 1'b1;
    column_first = 1'b1;
    column_last = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      drain_advance = 1'b1;
      column_valid = 1'b1;
      column_first = 1'($urandom);
      column_last = 1'b1;
      sample_this = SAMPLE_WIDTH'($urandom);
      sample_next = SAMPLE_WIDTH'($urandom);
    end
    @(negedge clk);
    rst_n = 1'b1;
    drain_step(1'b0);
    column_valid = 1'b0;
  endtask

  initial begin
    int seed;
    int length;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("histogram_tile_tb: BINS %0d, seed %0d", BINS, seed);

    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // Back to back, no bubbles or stalls
    flag_noise = 0;
    column_group(1);
    column_group(2);
    column_group(BINS);
    column_group(BINS);
    column_group(256);
    column_group(256);
    column_group(2);
    column_group(1);
    column_group(1);
    drain_out();
    if (coincident_loads < 2) begin
      $error("only %0d loads met the last advance of the previous group", coincident_loads);
      errors = errors + 1;
    end

    // Bubbles with noisy flags, drain stalls
    flag_noise = 1;
    bubble_percent = 30;
    stall_percent = 40;
    column_group(1);
    column_group(256);
    column_group(2);
    column_group(1);
    column_group(3);
    column_group(256);

    // Reset between groups while the shadow drains
    while (load_edges.size() > 0) begin
      bubble();
    end
    reset_in_traffic();
    column_group(5);
    drain_out();

    // Random lengths and rates
    repeat (12) begin
      bubble_percent = $urandom_range(50);
      stall_percent = $urandom_range(60);
      case ($urandom_range(3))
        0: length = 1;
        1: length = 2;
        2: length = 256;
        default: length = $urandom_range(256, 1);
      endcase
      column_group(length);
    end
    drain_out();

    if (expected_bins.size() != 0) begin
      $error("%0d bins never drained", expected_bins.size());
      errors = errors + 1;
    end
    $display("histogram_tile_tb: %0d bins checked, %0d coincident loads", checked_bins, coincident_loads);
    if (errors == 0) begin
      $display("PASS histogram_tile_tb");
    end else begin
      $display("FAIL histogram_tile_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog");
    $display("FAIL histogram_tile_tb: watchdog");
    $finish;
  end

endmodule
