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
  int errors = 0;

  // Coverage
  int checked_bins = 0;
  int coincident_loads = 0;
  int stall_cycles = 0;
  int mid_drain_resets = 0;
  int tall_groups = 0;
  bit stall_free_lengths [int];
  bit stalled_lengths [int];
  bit [COUNT_WIDTH-1:0] high_bits_seen [BINS];

  int bubble_percent = 0;
  int stall_percent = 0;
  int full_percent = 0;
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
      end else begin
        stall_cycles = stall_cycles + 1;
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
    if ($urandom_range(99) < full_percent) begin
      this_sample = $urandom_range(1) != 0 ? 255 : 0;
      next_sample = 255 - this_sample;
    end else begin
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
    end
  endtask

  // One waveform; the last of a group waits until the shadow is free at its load edge
  task automatic waveform(input bit first, input bit last);
    int this_sample;
    int next_sample;
    int low;
    int high;
    bit tall;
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
      tall = 1'b1;
      foreach (reference[bin]) begin
        expected_bins.push_back(reference[bin]);
        if (bin >= BINS / 2) begin
          high_bits_seen[bin] = high_bits_seen[bin] | COUNT_WIDTH'(reference[bin]);
          tall = tall && reference[bin] >= 128;
        end
      end
      if (tall) begin
        tall_groups = tall_groups + 1;
      end
      load_edges.push_back(edge_number + 1 + 3);
    end
  endtask

  task automatic column_group(input int length);
    if (stall_percent == 0) begin
      stall_free_lengths[length] = 1'b1;
    end else begin
      stalled_lengths[length] = 1'b1;
    end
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

  // Reset in mid-drain, between groups
  // Every input carries garbage and no waveform or advance may be taken during the reset. The model
  // keeps the bins still owed, so a drain that restarts after the reset shows up as a wrong count.
  task automatic reset_mid_drain();
    int left;
    int cycles;
    while (load_edges.size() > 0) begin
      bubble();
    end
    left = $urandom_range(BINS - 2, 1);
    while (advances_open > left) begin
      bubble();
    end
    cycles = $urandom_range(4, 1);
    @(negedge clk);
    rst_n = 1'b0;
    if (advances_open > 0) begin
      mid_drain_resets = mid_drain_resets + 1;
    end else begin
      $error("reset at edge %0d came after the drain had ended", edge_number + 1);
      errors = errors + 1;
    end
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
    int required_lengths [3] = '{1, 200, 256};
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("histogram_tile_tb: BINS %0d, seed %0d", BINS, seed);
    foreach (high_bits_seen[bin]) begin
      high_bits_seen[bin] = '0;
    end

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
    column_group(200);
    column_group(256);
    column_group(2);
    column_group(1);
    column_group(1);

    // Tall groups: every bin at 256, then every bin at 128 or more
    full_percent = 100;
    column_group(256);
    full_percent = 75;
    column_group(256);
    full_percent = 0;

    // Reset part way through the drain of a long group
    column_group(200);
    reset_mid_drain();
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
    column_group(200);
    column_group(3);
    full_percent = 80;
    column_group(256);
    full_percent = 0;
    column_group(256);
    reset_mid_drain();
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
      full_percent = $urandom_range(3) == 0 ? $urandom_range(100) : 0;
      column_group(length);
      if (length >= 16 && $urandom_range(3) == 0) begin
        reset_mid_drain();
      end
    end
    drain_out();

    if (expected_bins.size() != 0) begin
      $error("%0d bins never drained", expected_bins.size());
      errors = errors + 1;
    end

    // Cases the checks above must have met
    foreach (required_lengths[index]) begin
      length = required_lengths[index];
      if (!stall_free_lengths.exists(length) || !stalled_lengths.exists(length)) begin
        $error("no group of length %0d both with and without drain stalls", length);
        errors = errors + 1;
      end
    end
    if (stall_cycles == 0) begin
      $error("the drain never stalled");
      errors = errors + 1;
    end
    if (mid_drain_resets < 2) begin
      $error("only %0d resets landed in the middle of a drain", mid_drain_resets);
      errors = errors + 1;
    end
    if (tall_groups < 2) begin
      $error("only %0d groups took every high bin to 128 or more", tall_groups);
      errors = errors + 1;
    end
    for (int bin = BINS / 2; bin < BINS; bin++) begin
      if (high_bits_seen[bin] != '1) begin
        $error("bin %0d never drained a count with bits %b set", bin, ~high_bits_seen[bin]);
        errors = errors + 1;
      end
    end

    $display("histogram_tile_tb: %0d bins, %0d coincident loads, %0d stalls, %0d mid-drain resets, %0d tall groups",
      checked_bins, coincident_loads, stall_cycles, mid_drain_resets, tall_groups);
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
