// Unit testbench of drain_merge with modelled tile drains and output backpressure
`timescale 1ns / 1ps

module drain_merge_tb;
  import rasterizer_pkg::*;

  // Edges from a read register to the shadow load it causes
  localparam int READ_TO_LOAD = 9;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         scan_en = 1'b0;
  logic                         read_valid = 1'b0;
  logic                         read_last = 1'b0;
  logic [4:0]                   read_group = '0;
  logic                         last_grant;
  logic                         drain_advance;
  logic [TILES*COUNT_WIDTH-1:0] drain_count;
  logic [HIST_WIDTH-1:0]        hist_tdata;
  logic                         hist_tlast;
  logic                         hist_tvalid;
  logic                         hist_tready = 1'b0;
  logic                         drain_idle;

  drain_merge dut (.*);

  always #0.470588 clk = ~clk;

  int groups = 40;
  int length = 256;
  int ready_percent = 100;
  bit measure = 1'b0;

  int cycle = 0;
  int errors = 0;

  // The source decides at an edge, as a register does, from the grant before that edge
  bit grant_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    grant_seen <= last_grant;
  end

  function automatic int bin_value(input int group, input int bin, input int tile);
    int unsigned state;
    state = (group * 4096 + bin * 8 + tile) * 32'h9e3779b1;
    state = state ^ (state >> 15);
    return int'(state % 512);
  endfunction

  // Tile drains: every tile loads at its edge and shifts one bin per registered advance
  int  load_edges [$];
  int  load_groups [$];
  int  shadow [TILES][BINS];
  bit  advance_q = 1'b0;
  int  sent = BINS;
  int  loads = 0;
  int  coincident_loads = 0;

  always @(posedge clk) begin
    int  this_edge;
    bit  load;
    int  group;
    this_edge = cycle + 1;
    load = load_edges.size() > 0 && load_edges[0] == this_edge;
    if (advance_q) begin
      for (int tile = 0; tile < TILES; tile++) begin
        drain_count[COUNT_WIDTH * tile +: COUNT_WIDTH] <= COUNT_WIDTH'(shadow[tile][0]);
      end
      sent = sent + 1;
      if (sent > BINS) begin
        $error("edge %0d: advance with no loaded bin left", this_edge);
        errors = errors + 1;
      end
    end
    if (load) begin
      if (sent != BINS) begin
        $error("edge %0d: shadow loaded with %0d bins of the previous group unsent", this_edge, BINS - sent);
        errors = errors + 1;
      end
      if (advance_q) begin
        coincident_loads = coincident_loads + 1;
      end
      void'(load_edges.pop_front());
      group = load_groups.pop_front();
      for (int tile = 0; tile < TILES; tile++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          shadow[tile][bin] = bin_value(group, bin, tile);
        end
      end
      sent = 0;
      loads = loads + 1;
    end else if (advance_q) begin
      for (int tile = 0; tile < TILES; tile++) begin
        for (int bin = 0; bin < BINS; bin++) begin
          shadow[tile][bin] = bin + 1 < BINS ? shadow[tile][bin + 1] : 0;
        end
      end
    end
    advance_q = rst_n && drain_advance;
  end

  // Output check
  logic [HIST_WIDTH:0] expected [$];
  int                  accepted = 0;
  int                  last_issue_cycle = -1;
  int                  group_start = -1;
  int                  group_cycles [$];
  bit                  held = 1'b0;
  logic [HIST_WIDTH:0] held_beat;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && (!hist_tvalid || {hist_tlast, hist_tdata} !== held_beat)) begin
        $error("cycle %0d: beat changed before it was taken", cycle);
        errors = errors + 1;
      end
      held = hist_tvalid && !hist_tready;
      held_beat = {hist_tlast, hist_tdata};
      if (hist_tvalid && hist_tready) begin
        if (expected.size() == 0) begin
          $error("cycle %0d: beat with none expected", cycle);
          errors = errors + 1;
        end else begin
          if ({hist_tlast, hist_tdata} !== expected[0]) begin
            $error("cycle %0d: beat %0d is %h, expected %h", cycle, accepted, {hist_tlast, hist_tdata}, expected[0]);
            errors = errors + 1;
          end
          void'(expected.pop_front());
        end
        if (accepted % BINS == 0) begin
          if (group_start >= 0) begin
            group_cycles.push_back(cycle - group_start);
          end
          group_start = cycle;
        end
        accepted = accepted + 1;
      end
      // A last read registered in this cycle is not yet the drain's; reader_idle covers it
      if (drain_idle && expected.size() != 0 && last_issue_cycle != cycle) begin
        $error("cycle %0d: drain_idle with %0d beats owed", cycle, expected.size());
        errors = errors + 1;
      end
    end
  end

  // Source of reads: each group is length reads, the last one waits for last_grant
  initial begin
    int group;
    int position;
    int held_lasts;
    int idle_wait;
    int burst;

    void'($value$plusargs("groups=%d", groups));
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("ready=%d", ready_percent));
    measure = $test$plusargs("measure");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    group = 0;
    position = 0;
    held_lasts = 0;
    burst = 0;
    while (group < groups) begin
      @(negedge clk);
      if (burst > 0) begin
        burst = burst - 1;
        hist_tready = 1'b0;
      end else if (ready_percent < 100 && $urandom_range(999) == 0) begin
        burst = $urandom_range(400, 50);
        hist_tready = 1'b0;
      end else begin
        hist_tready = $urandom_range(99) < ready_percent;
      end
      read_valid = 1'b0;
      read_last = 1'($urandom);
      read_group = 5'($urandom);
      if (position == length - 1 && !grant_seen) begin
        held_lasts = held_lasts + 1;
      end else if (measure || $urandom_range(99) < 90) begin
        read_valid = 1'b1;
        read_last = position == length - 1;
        read_group = 5'(group % COLUMN_GROUPS);
        if (read_last) begin
          last_issue_cycle = cycle;
          load_edges.push_back(cycle + READ_TO_LOAD);
          load_groups.push_back(group);
          for (int bin = 0; bin < BINS; bin++) begin
            logic [HIST_WIDTH:0] beat;
            for (int tile = 0; tile < TILES; tile++) begin
              beat[COUNT_WIDTH * tile +: COUNT_WIDTH] = COUNT_WIDTH'(bin_value(group, bin, tile));
            end
            beat[HIST_WIDTH] = (group % COLUMN_GROUPS == COLUMN_GROUPS - 1) && (bin == BINS - 1);
            expected.push_back(beat);
          end
          group = group + 1;
          position = 0;
        end else begin
          position = position + 1;
        end
      end
    end

    @(negedge clk);
    read_valid = 1'b0;
    idle_wait = 0;
    while (!drain_idle && idle_wait < 100000) begin
      @(negedge clk);
      hist_tready = $urandom_range(99) < ready_percent;
      idle_wait = idle_wait + 1;
    end
    repeat (20) begin
      @(negedge clk);
      if (hist_tvalid || !drain_idle) begin
        $error("drain not idle after the last group");
        errors = errors + 1;
      end
    end
    if (expected.size() != 0) begin
      $error("%0d beats missing", expected.size());
      errors = errors + 1;
    end
    if (measure) begin
      for (int index = 2; index < group_cycles.size(); index++) begin
        if (group_cycles[index] != (length > BINS ? length : BINS)) begin
          $error("group %0d took %0d cycles", index, group_cycles[index]);
          errors = errors + 1;
        end
      end
    end

    $display("drain_merge_tb: BINS %0d, %0d groups of %0d reads, hist_tready %0d%%, %0d beats, %0d loads on the last advance, %0d cycles of last read held",
             BINS, groups, length, ready_percent, accepted, coincident_loads, held_lasts);
    if (errors == 0) begin
      $display("PASS drain_merge_tb");
    end else begin
      $display("FAIL drain_merge_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
