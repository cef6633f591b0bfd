// Read path testbench, from buffer writes to histogram beats, against a span-counting reference
`timescale 1ns / 1ps

module read_sequencer_tb;
  import rasterizer_pkg::*;

  localparam int SLICE_WIDTH = (TILES + 1) * SAMPLE_WIDTH;
  localparam int BATCH_BEATS = COLUMN_GROUPS * BINS;
  localparam int MAX_BATCHES = 16;
  localparam int STEADY_BATCH_CYCLES = COLUMN_GROUPS * SAMPLES_PER_WAVEFORM;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  // Writer side, driven by the bench
  logic                          write_valid = 1'b0;
  logic                          write_half = 1'b0;
  logic [2:0]                    write_macro = '0;
  logic [ADDRESS_WIDTH-1:0]      write_address = '0;
  logic [WORD_WIDTH-1:0]         write_data = '0;
  logic                          ready_valid = 1'b0;
  logic                          ready_half = 1'b0;
  logic [8:0]                    ready_length = '0;
  logic [8:0]                    ready_offset = '0;
  logic                          read_take;
  logic                          read_release;
  logic                          release_half;

  // Read path
  logic                          read_valid;
  logic                          read_half;
  logic [4:0]                    read_group;
  logic [ADDRESS_WIDTH-1:0]      read_address;
  logic                          read_first;
  logic                          read_last;
  logic [8:0]                    read_offset;
  logic                          last_grant;
  logic                          reader_idle;
  logic [MACROS*SLICE_WIDTH-1:0] local_data;
  logic [MACROS-1:0]             mbist_fail;
  logic [TILES-1:0]              column_valid;
  logic [TILES-1:0]              column_first;
  logic [TILES-1:0]              column_last;
  logic [TILES*SAMPLE_WIDTH-1:0] sample_this;
  logic [TILES*SAMPLE_WIDTH-1:0] sample_next;
  logic                          drain_advance;
  logic [TILES*COUNT_WIDTH-1:0]  drain_count;
  logic [HIST_WIDTH-1:0]         hist_tdata;
  logic                          hist_tlast;
  logic                          hist_tvalid;
  logic                          hist_tready = 1'b0;
  logic                          drain_idle;

  corner_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_macro(write_macro),
    .write_address(write_address),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_group(read_group),
    .read_address(read_address),
    .mbist_active(1'b0),
    .mbist_enable(1'b0),
    .mbist_write(1'b0),
    .mbist_address('0),
    .mbist_pattern('0),
    .mbist_check(1'b0),
    .mbist_expect('0),
    .mbist_clear(1'b0),
    .mbist_fail(mbist_fail),
    .local_data(local_data)
  );

  read_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .ready_valid(ready_valid),
    .ready_half(ready_half),
    .ready_length(ready_length),
    .ready_offset(ready_offset),
    .read_take(read_take),
    .read_release(read_release),
    .release_half(release_half),
    .last_grant(last_grant),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_group(read_group),
    .read_address(read_address),
    .read_first(read_first),
    .read_last(read_last),
    .read_offset(read_offset),
    .reader_idle(reader_idle)
  );

  broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_last(read_last),
    .read_group(read_group),
    .read_offset(read_offset),
    .local_data(local_data),
    .column_valid(column_valid),
    .column_first(column_first),
    .column_last(column_last),
    .sample_this(sample_this),
    .sample_next(sample_next)
  );

  drain_merge u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_last(read_last),
    .read_group(read_group),
    .last_grant(last_grant),
    .drain_advance(drain_advance),
    .drain_count(drain_count),
    .hist_tdata(hist_tdata),
    .hist_tlast(hist_tlast),
    .hist_tvalid(hist_tvalid),
    .hist_tready(hist_tready),
    .drain_idle(drain_idle)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    read_sequencer_tile u_tile (
      .clk(clk),
      .rst_n(rst_n),
      .column_valid(column_valid[tile]),
      .column_first(column_first[tile]),
      .column_last(column_last[tile]),
      .sample_this(sample_this[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH]),
      .sample_next(sample_next[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH]),
      .drain_advance(drain_advance),
      .drain_count(drain_count[COUNT_WIDTH * tile +: COUNT_WIDTH])
    );
  end

  always #0.470588 clk = ~clk;

  // Run settings
  int batches = 3;
  int length_setting = 256;
  int ready_percent = 100;
  int write_percent = 100;
  bit virus = 1'b0;
  bit random_offset = 1'b1;
  bit measure = 1'b0;

  int batch_length [MAX_BATCHES];
  int batch_offset [MAX_BATCHES];

  // Samples come from a hash, so that the reference needs no stored waveforms
  function automatic int mix(input int unsigned value);
    int unsigned state;
    state = value * 32'h9e3779b1;
    state = state ^ (state >> 15);
    state = state * 32'h85ebca77;
    state = state ^ (state >> 13);
    return int'(state);
  endfunction

  function automatic int sample_of(input int batch, input int waveform, input int column);
    int unsigned hash;
    if (virus) begin
      return ((waveform + column) % 2 == 0) ? 0 : 255;
    end
    hash = mix(batch * 65536 + waveform * 256 + column);
    case (hash % 8)
      0: return 0;
      1: return 255;
      default: return int'((hash >> 8) % 256);
    endcase
  endfunction

  function automatic int clamp(input int value);
    return value < 0 ? 0 : (value > 255 ? 255 : value);
  endfunction

  // Reference beats, in output order
  logic [HIST_WIDTH:0] expected [$];

  task automatic reference(input int batch);
    int counts [TILES][BINS];
    logic [HIST_WIDTH:0] beat;
    for (int group = 0; group < COLUMN_GROUPS; group++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        int column;
        column = TILES * group + tile;
        for (int bin = 0; bin < BINS; bin++) begin
          counts[tile][bin] = 0;
        end
        for (int waveform = 0; waveform < batch_length[batch]; waveform++) begin
          int this_bin;
          int next_bin;
          this_bin = clamp(sample_of(batch, waveform, column) + batch_offset[batch]) * BINS / 256;
          next_bin = column == SAMPLES_PER_WAVEFORM - 1 ? this_bin
                   : clamp(sample_of(batch, waveform, column + 1) + batch_offset[batch]) * BINS / 256;
          for (int bin = (this_bin < next_bin ? this_bin : next_bin);
               bin <= (this_bin < next_bin ? next_bin : this_bin); bin++) begin
            counts[tile][bin] += 1;
          end
        end
      end
      for (int bin = 0; bin < BINS; bin++) begin
        beat = '0;
        for (int tile = 0; tile < TILES; tile++) begin
          beat[COUNT_WIDTH * tile +: COUNT_WIDTH] = COUNT_WIDTH'(counts[tile][bin]);
        end
        beat[HIST_WIDTH] = (group == COLUMN_GROUPS - 1) && (bin == BINS - 1);
        expected.push_back(beat);
      end
    end
  endtask

  // Writer stand-in: fills the halves in turn and hands them over in fill order. It sees the
  // reader's pulses one edge late, as a registered writer would.
  int  cycle = 0;
  int  errors = 0;
  bit  seen_take = 1'b0;
  bit  seen_release = 1'b0;
  bit  seen_release_half = 1'b0;
  bit  half_empty [2] = '{1'b1, 1'b1};
  int  ready_queue [$];
  int  ready_batch [$];
  int  fill_half = 0;
  int  fill_batch = 0;
  int  fill_waveform = 0;
  int  fill_macro = 0;
  bit  filling = 1'b0;
  int  taken_batches = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    seen_take <= read_take;
    seen_release <= read_release;
    seen_release_half <= release_half;
  end

  task automatic writer_step();
    write_valid = 1'b0;
    if (seen_take) begin
      if (ready_queue.size() == 0) begin
        $error("read_take with no half ready");
        errors = errors + 1;
      end else begin
        void'(ready_queue.pop_front());
        void'(ready_batch.pop_front());
        taken_batches = taken_batches + 1;
      end
    end
    if (seen_release) begin
      if (half_empty[seen_release_half]) begin
        $error("release of an empty half");
        errors = errors + 1;
      end
      half_empty[seen_release_half] = 1'b1;
    end
    if (!filling && fill_batch < batches && half_empty[fill_half]) begin
      filling = 1'b1;
      half_empty[fill_half] = 1'b0;
      fill_waveform = 0;
      fill_macro = 0;
    end
    if (filling && $urandom_range(99) < write_percent) begin
      write_valid = 1'b1;
      write_half = 1'(fill_half);
      write_macro = 3'(fill_macro);
      write_address = 8'(fill_waveform);
      for (int sample = 0; sample < SAMPLES_PER_WORD; sample++) begin
        write_data[SAMPLE_WIDTH * sample +: SAMPLE_WIDTH] =
          SAMPLE_WIDTH'(sample_of(fill_batch, fill_waveform, SAMPLES_PER_WORD * fill_macro + sample));
      end
      fill_macro = fill_macro + 1;
      if (fill_macro == MACROS_PER_HALF) begin
        fill_macro = 0;
        fill_waveform = fill_waveform + 1;
        if (fill_waveform == batch_length[fill_batch]) begin
          filling = 1'b0;
          ready_queue.push_back(fill_half);
          ready_batch.push_back(fill_batch);
          fill_batch = fill_batch + 1;
          fill_half = 1 - fill_half;
        end
      end
    end
    ready_valid = ready_queue.size() > 0;
    if (ready_valid) begin
      ready_half = 1'(ready_queue[0]);
      ready_length = 9'(batch_length[ready_batch[0]]);
      ready_offset = 9'(batch_offset[ready_batch[0]]);
    end
  endtask

  // Output check
  int                    accepted = 0;
  int                    accepted_batches = 0;
  int                    last_tlast_cycle = -1;
  int                    batch_cycles [$];
  int                    stalled_lasts = 0;
  int                    gap_cycles = 0;
  bit                    held = 1'b0;
  logic [HIST_WIDTH:0]   held_beat;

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
            $error("cycle %0d: beat %0d (batch %0d, group %0d, bin %0d) is %h, expected %h", cycle, accepted,
                   accepted / BATCH_BEATS, (accepted % BATCH_BEATS) / BINS, accepted % BINS,
                   {hist_tlast, hist_tdata}, expected[0]);
            errors = errors + 1;
          end
          void'(expected.pop_front());
        end
        accepted = accepted + 1;
        if (hist_tlast) begin
          accepted_batches = accepted_batches + 1;
          if (last_tlast_cycle >= 0) begin
            batch_cycles.push_back(cycle - last_tlast_cycle);
          end
          last_tlast_cycle = cycle;
        end
      end
      if (accepted_batches > 0 && accepted_batches < batches && hist_tready && !hist_tvalid) begin
        gap_cycles = gap_cycles + 1;
      end
      if (u_sequencer.busy && u_sequencer.at_last && !last_grant) begin
        stalled_lasts = stalled_lasts + 1;
      end
      if (reader_idle && drain_idle && accepted < taken_batches * BATCH_BEATS) begin
        $error("cycle %0d: reader and drain idle with %0d beats of taken batches unsent", cycle,
               taken_batches * BATCH_BEATS - accepted);
        errors = errors + 1;
      end
    end
  end

  initial begin
    int length;
    int offset;
    int coincident;
    int idle_wait;

    void'($value$plusargs("batches=%d", batches));
    void'($value$plusargs("length=%d", length_setting));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("write=%d", write_percent));
    virus = $test$plusargs("virus");
    measure = $test$plusargs("measure");
    random_offset = !virus && !$test$plusargs("zero_offset");
    if (batches > MAX_BATCHES) begin
      batches = MAX_BATCHES;
    end

    for (int batch = 0; batch < batches; batch++) begin
      length = length_setting > 0 ? length_setting : $urandom_range(256, 1);
      offset = 0;
      if (random_offset) begin
        case ($urandom_range(3))
          0: offset = 0;
          1: offset = $urandom_range(255);
          2: offset = -int'($urandom_range(256));
          default: offset = $urandom_range(80) - 40;
        endcase
      end
      batch_length[batch] = length;
      batch_offset[batch] = offset;
      reference(batch);
    end

    // Reset, then traffic until every expected beat is out
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (expected.size() > 0 && cycle < 400000) begin
      @(negedge clk);
      writer_step();
      hist_tready = $urandom_range(99) < ready_percent;
    end

    // Everything is idle again, with no further beat
    idle_wait = 0;
    hist_tready = 1'b1;
    while (!(reader_idle && drain_idle) && idle_wait < 100) begin
      @(negedge clk);
      writer_step();
      idle_wait = idle_wait + 1;
    end
    repeat (20) begin
      @(negedge clk);
      if (hist_tvalid) begin
        $error("beat after the last batch");
        errors = errors + 1;
      end
    end
    if (!(reader_idle && drain_idle)) begin
      $error("reader_idle %b, drain_idle %b at the end", reader_idle, drain_idle);
      errors = errors + 1;
    end
    if (expected.size() != 0) begin
      $error("%0d beats missing", expected.size());
      errors = errors + 1;
    end

    coincident = gen_tile[0].u_tile.coincident_loads;

    if (measure) begin
      if (batch_cycles.size() == 0) begin
        $error("no batch time measured");
        errors = errors + 1;
      end
      foreach (batch_cycles[index]) begin
        $display("batch_cycles %0d", batch_cycles[index]);
        if (batch_cycles[index] != STEADY_BATCH_CYCLES) begin
          $error("batch took %0d cycles, expected %0d", batch_cycles[index], STEADY_BATCH_CYCLES);
          errors = errors + 1;
        end
      end
      // A beat in every cycle only when a group has as many bins as waveforms
      if (BINS == SAMPLES_PER_WAVEFORM && gap_cycles != 0) begin
        $error("%0d cycles without a beat between batches", gap_cycles);
        errors = errors + 1;
      end
    end

    $display("read_sequencer_tb: BINS %0d, %0d batches, length %0d, hist_tready %0d%%, %0d beats, %0d loads, %0d on the last advance, %0d cycles of last read held",
             BINS, batches, length_setting, ready_percent, accepted, gen_tile[0].u_tile.loads, coincident, stalled_lasts);
    if (errors == 0) begin
      $display("PASS read_sequencer_tb");
    end else begin
      $display("FAIL read_sequencer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
