// Unit testbench of write_control against a packet-level model of batches, clear and the self-test stop
`timescale 1ns / 1ps

module write_control_tb;
  import rasterizer_pkg::*;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     link_rst_n = 1'b0;
  logic                     beat_valid = 1'b0;
  logic [BEAT_WIDTH+1:0]    beat_data = '0;
  logic                     beat_ready;
  logic                     write_valid;
  logic                     write_half;
  logic [2:0]               write_macro;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [WORD_WIDTH-1:0]    write_data;
  logic                     ready_valid;
  logic                     ready_half;
  logic [COUNT_WIDTH-1:0]   ready_length;
  logic [8:0]               ready_offset;
  logic                     read_take = 1'b0;
  logic                     read_release = 1'b0;
  logic                     release_half = 1'b0;
  logic                     config_dropped;
  logic                     waveform_dropped;
  logic                     half_discarded;
  logic                     mbist_request = 1'b0;
  logic                     mbist_active = 1'b0;
  logic                     writer_stopped;

  write_control dut (.*);

  always #0.5 clk = ~clk;

  typedef logic [BEAT_WIDTH-1:0] beat_t;

  class batch_t;
    int    length;
    int    offset;
    beat_t beats [$];
  endclass

  // Stimulus
  logic [BEAT_WIDTH+1:0] feed [$];
  int valid_percent = 80;
  int reader_min = 5;
  int reader_max = 60;
  int clear_percent = 30;

  // Model
  int     model_length = MAX_BATCH;
  int     model_offset = 0;
  batch_t collecting = null;
  batch_t complete [$];
  batch_t being_read = null;
  int     reading_half = 0;
  logic [BEAT_WIDTH+1:0] packet [$];
  int model_config_drops = 0;
  int model_waveform_drops = 0;
  int model_discards = 0;
  int seen_config_drops = 0;
  int seen_waveform_drops = 0;
  int seen_discards = 0;
  int batches_checked = 0;
  int waveforms_taken = 0;
  int clears_seen = 0;
  int stops_seen = 0;
  int clears_against_take = 0;
  int errors = 0;
  bit reader_enabled = 1'b1;
  int reader_wait = 0;
  bit reader_busy = 1'b0;
  bit reader_intent = 1'b0;
  bit take_pending = 1'b0;
  bit take_unannounced = 1'b0;
  bit clear_now = 1'b0;

  logic [WORD_WIDTH-1:0] shadow [2][MACROS_PER_HALF][256];

  function automatic void fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    errors = errors + 1;
  endfunction

  function automatic void discard_waiting(input bit include_collecting);
    if (include_collecting && collecting != null) begin
      model_discards = model_discards + 1;
    end
    collecting = null;
  endfunction

  function automatic void end_of_packet();
    int beats;
    int length;
    beats = packet.size();
    if (packet[0][BEAT_WIDTH+1]) begin
      length = int'(packet[0][8:0]);
      if (beats != 1 || length == 0 || length > MAX_BATCH) begin
        model_config_drops = model_config_drops + 1;
      end else begin
        if (packet[0][32]) begin
          clears_seen = clears_seen + 1;
          discard_waiting(1'b1);
          model_discards = model_discards + complete.size();
          complete.delete();
        end
        model_length = length;
        model_offset = int'(packet[0][24:16]);
      end
    end else if (beats != BEATS_PER_WAVEFORM) begin
      model_waveform_drops = model_waveform_drops + 1;
    end else begin
      waveforms_taken = waveforms_taken + 1;
      if (collecting == null) begin
        collecting = new();
        collecting.length = model_length;
        collecting.offset = model_offset;
      end
      foreach (packet[i]) begin
        collecting.beats.push_back(packet[i][BEAT_WIDTH-1:0]);
      end
      if (collecting.beats.size() == BEATS_PER_WAVEFORM * collecting.length) begin
        complete.push_back(collecting);
        collecting = null;
      end
    end
    packet.delete();
  endfunction

  function automatic void check_batch(input batch_t batch, input int half);
    for (int w = 0; w < batch.length; w++) begin
      for (int m = 0; m < MACROS_PER_HALF; m++) begin
        logic [WORD_WIDTH-1:0] expected;
        expected = {batch.beats[16 * w + 2 * m + 1], batch.beats[16 * w + 2 * m]};
        if (shadow[half][m][w] !== expected) begin
          fail($sformatf("half %0d macro %0d address %0d holds a wrong word", half, m, w));
          return;
        end
      end
    end
    batches_checked = batches_checked + 1;
  endfunction

  // Observe the DUT at each edge: reader take first, since it wins over a clear on the same edge
  always @(posedge clk) begin
    if (!rst_n) begin
      packet.delete();
      take_unannounced = 1'b0;
      reader_intent = 1'b0;
    end else begin
      if (write_valid) begin
        shadow[write_half][write_macro][write_address] = write_data;
      end
      if (config_dropped) begin
        seen_config_drops = seen_config_drops + 1;
      end
      if (waveform_dropped) begin
        seen_waveform_drops = seen_waveform_drops + 1;
      end
      if (half_discarded) begin
        seen_discards = seen_discards + 1;
      end

      clear_now = link_rst_n && beat_valid && beat_ready && packet.size() == 0 && beat_data[BEAT_WIDTH+1] &&
                  beat_data[BEAT_WIDTH] && beat_data[32] && beat_data[8:0] != 0 && beat_data[8:0] <= MAX_BATCH;
      if (ready_valid != ((complete.size() != 0 || take_unannounced) && !clear_now)) begin
        fail($sformatf("ready_valid %0d with %0d complete batches in the model", ready_valid, complete.size()));
      end
      if (read_take) begin
        take_unannounced = 1'b0;
        if (clear_now) begin
          clears_against_take = clears_against_take + 1;
        end
      end
      if (reader_intent && ready_valid) begin
        if (complete.size() == 0) begin
          fail("a half was offered that the model does not hold");
        end else begin
          being_read = complete.pop_front();
          reading_half = ready_half;
          if (int'(ready_length) != being_read.length || int'(ready_offset) != being_read.offset) begin
            fail($sformatf("descriptor %0d/%0d, expected %0d/%0d", ready_length, ready_offset,
                           being_read.length, being_read.offset));
          end
        end
        reader_busy = 1'b1;
        reader_wait = $urandom_range(reader_min, reader_max) + 1;
        take_pending = 1'b1;
        take_unannounced = 1'b1;
      end
      reader_intent = 1'b0;

      if (!link_rst_n) begin
        packet.delete();
      end else if (beat_valid && beat_ready) begin
        if (writer_stopped && (mbist_request || mbist_active)) begin
          fail("beat taken while the writer is stopped");
        end
        packet.push_back(beat_data);
        if (beat_data[BEAT_WIDTH]) begin
          end_of_packet();
        end
      end
    end
  end

  // Model of the offered half, checked between edges
  always @(negedge clk) begin
    if (rst_n && link_rst_n) begin
      if (dut.parse_state != 0 && !beat_ready) begin
        fail("parser stalled inside a packet");
      end
    end
  end

  // Packet source
  function automatic beat_t random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic queue_waveform(input int beats);
    for (int i = 0; i < beats; i++) begin
      feed.push_back({1'b0, 1'(i == beats - 1), random_beat()});
    end
  endtask

  task automatic queue_config(input int length, input int offset, input bit clear, input int beats);
    beat_t data;
    for (int i = 0; i < beats; i++) begin
      data = random_beat();
      if (i == 0) begin
        data[8:0] = 9'(length);
        data[24:16] = 9'(offset);
        data[32] = clear;
      end
      feed.push_back({1'(i == 0), 1'(i == beats - 1), data});
    end
  endtask

  task automatic queue_random_packet();
    int choice;
    int length;
    choice = $urandom_range(99);
    if (choice < 80) begin
      queue_waveform(BEATS_PER_WAVEFORM);
    end else if (choice < 84) begin
      queue_waveform($urandom_range(1) != 0 ? $urandom_range(1, 15) : $urandom_range(17, 20));
    end else if (choice < 95) begin
      case ($urandom_range(4))
        0: length = 1;
        1: length = 2;
        2: length = MAX_BATCH;
        default: length = $urandom_range(1, 12);
      endcase
      queue_config(length, $urandom_range(511), 1'($urandom_range(99) < clear_percent), 1);
    end else if (choice < 97) begin
      queue_config($urandom_range(1) != 0 ? 0 : $urandom_range(257, 511), 3, 1'b0, 1);
    end else begin
      queue_config(4, 5, 1'b1, $urandom_range(2, 3));
    end
  endtask

  // Beat driver, AXI4-Stream rules: a presented beat stays until taken
  bit beat_taken = 1'b0;

  always @(posedge clk) begin
    beat_taken = beat_valid && beat_ready;
  end

  always @(negedge clk) begin
    if (beat_taken) begin
      void'(feed.pop_front());
    end
    if (feed.size() == 0) begin
      beat_valid <= 1'b0;
    end else if (!beat_valid || beat_taken) begin
      beat_valid <= $urandom_range(99) < valid_percent;
    end
    beat_data <= feed.size() != 0 ? feed[0] : '0;
    beat_taken = 1'b0;
  end

  // Reader model: like the read sequencer, it takes a half at an edge where it sees ready_valid and
  // signals read_take one cycle later

  always @(negedge clk) begin
    read_take <= take_pending;
    take_pending = 1'b0;
    read_release <= 1'b0;
    if (!rst_n) begin
      reader_busy = 1'b0;
    end else begin
      if (reader_busy) begin
        reader_wait = reader_wait - 1;
        if (reader_wait == 0) begin
          check_batch(being_read, reading_half);
          read_release <= 1'b1;
          release_half <= 1'(reading_half);
          reader_busy = 1'b0;
        end
      end
      reader_intent = !reader_busy && reader_enabled && $urandom_range(3) != 0;
    end
  end

  // Self-test stop and restart
  task automatic run_self_test();
    int limit;
    mbist_request <= 1'b1;
    repeat ($urandom_range(0, 30)) @(negedge clk);
    reader_enabled = 1'b1;
    limit = 0;
    while (!(writer_stopped && !ready_valid && !reader_busy)) begin
      @(negedge clk);
      limit = limit + 1;
      if (limit > 20000) begin
        fail("traffic never went idle for the self-test");
        return;
      end
    end
    if (collecting != null) begin
      fail("model still collects a batch after the writer stopped");
    end
    if (complete.size() != 0) begin
      fail("complete batches left at the self-test start");
    end
    stops_seen = stops_seen + 1;
    mbist_active <= 1'b1;
    repeat ($urandom_range(3, 40)) @(negedge clk);
    if (!writer_stopped) begin
      fail("writer resumed during the self-test");
    end
    mbist_active <= 1'b0;
    mbist_request <= 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (ready_valid || dut.half_full != 2'b00 || dut.half_reading != 2'b00 || dut.fill_count != 0) begin
      fail("halves not empty after the self-test");
    end
  endtask

  // The batch being collected is dropped as soon as the parser reaches a packet boundary
  always @(posedge clk) begin
    if (rst_n && mbist_request && dut.parse_state == 0) begin
      discard_waiting(1'b1);
    end
  end

  task automatic wait_drained();
    int limit;
    limit = 0;
    while ((feed.size() != 0 || complete.size() != 0 || reader_busy || ready_valid) && limit < 200000) begin
      @(negedge clk);
      limit = limit + 1;
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic run_traffic(input int packets);
    for (int p = 0; p < packets; p++) begin
      queue_random_packet();
      while (feed.size() > 40) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic check_counts(input string phase);
    if (seen_config_drops != model_config_drops || seen_waveform_drops != model_waveform_drops ||
        seen_discards != model_discards) begin
      fail($sformatf("%s: drops %0d/%0d/%0d, expected %0d/%0d/%0d", phase, seen_config_drops,
                     seen_waveform_drops, seen_discards, model_config_drops, model_waveform_drops,
                     model_discards));
    end
  endtask

  task automatic reset_all();
    rst_n <= 1'b0;
    link_rst_n <= 1'b0;
    feed.delete();
    repeat (4) @(negedge clk);
    collecting = null;
    complete.delete();
    being_read = null;
    model_length = MAX_BATCH;
    model_offset = 0;
    model_config_drops = 0;
    model_waveform_drops = 0;
    model_discards = 0;
    seen_config_drops = 0;
    seen_waveform_drops = 0;
    seen_discards = 0;
    rst_n <= 1'b1;
    link_rst_n <= 1'b1;
    @(negedge clk);
  endtask

  // Streaming check: with a fast reader, one beat is taken in every cycle
  task automatic check_streaming();
    int start_cycle;
    int taken;
    int cycles;
    valid_percent = 100;
    reader_min = 1;
    reader_max = 1;
    queue_config(2, 0, 1'b0, 1);
    wait_drained();
    for (int i = 0; i < 40; i++) begin
      queue_waveform(BEATS_PER_WAVEFORM);
    end
    taken = 0;
    cycles = 0;
    @(negedge clk);
    while (feed.size() != 0) begin
      @(posedge clk);
      cycles = cycles + 1;
      if (beat_valid && beat_ready) begin
        taken = taken + 1;
      end
    end
    if (taken < cycles - 2) begin
      fail($sformatf("streaming took %0d beats in %0d cycles", taken, cycles));
    end
    wait_drained();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reset_all();

    // Defaults: one batch of 256
    valid_percent = 100;
    for (int i = 0; i < MAX_BATCH; i++) begin
      queue_waveform(BEATS_PER_WAVEFORM);
    end
    wait_drained();
    if (batches_checked != 1 || model_length != MAX_BATCH) begin
      fail("default batch of 256 not handed over");
    end

    check_streaming();

    // Random traffic with short batches, a slow reader and clears
    valid_percent = 80;
    reader_min = 5;
    reader_max = 120;
    queue_config(3, 7, 1'b0, 1);
    run_traffic(1500);
    wait_drained();
    check_counts("random traffic");
    $display("phase %s done at %0t", "random traffic", $time);

    // A fast reader, so that clears meet reader takes
    reader_min = 1;
    reader_max = 4;
    clear_percent = 60;
    for (int i = 0; i < 300; i++) begin
      queue_config(1, i, 1'b0, 1);
      queue_waveform(BEATS_PER_WAVEFORM);
      queue_config($urandom_range(1, 2), i, 1'($urandom_range(1)), 1);
      run_traffic(2);
    end
    wait_drained();
    check_counts("clear against take");
    $display("phase %s done at %0t", "clear against take", $time);

    // Clear with one complete batch waiting and another being collected: two discards at once
    for (int i = 0; i < 4; i++) begin
      reader_enabled = 1'b0;
      queue_config(1, 0, 1'b0, 1);
      queue_waveform(BEATS_PER_WAVEFORM);
      queue_config(3, 0, 1'b0, 1);
      queue_waveform(BEATS_PER_WAVEFORM);
      queue_config(3, 0, 1'b1, 1);
      queue_config(3, 0, 1'b1, 1);
      while (feed.size() != 0) begin
        @(negedge clk);
      end
      reader_enabled = 1'b1;
      repeat (4) @(negedge clk);
    end
    check_counts("double discard");
    $display("phase %s done at %0t", "double discard", $time);

    // Link reset in mid-packet: the packet is lost uncounted, the batch goes on
    reader_min = 5;
    reader_max = 40;
    clear_percent = 10;
    queue_config(5, 1, 1'b0, 1);
    for (int i = 0; i < 40; i++) begin
      run_traffic($urandom_range(1, 6));
      repeat ($urandom_range(0, 40)) @(negedge clk);
      link_rst_n <= 1'b0;
      @(negedge clk);
      feed.delete();
      repeat ($urandom_range(1, 3)) @(negedge clk);
      link_rst_n <= 1'b1;
      @(negedge clk);
    end
    wait_drained();
    check_counts("link resets");
    $display("phase %s done at %0t", "link resets", $time);

    // Self-test at random points of traffic
    for (int i = 0; i < 30; i++) begin
      run_traffic($urandom_range(1, 30));
      reader_enabled = 1'($urandom_range(3) != 0);
      repeat ($urandom_range(0, 60)) @(negedge clk);
      run_self_test();
    end
    wait_drained();
    check_counts("self-test");
    $display("phase %s done at %0t", "self-test", $time);

    // Core reset in mid-traffic, then traffic again
    run_traffic(50);
    repeat ($urandom_range(0, 200)) @(negedge clk);
    reset_all();
    run_traffic(300);
    wait_drained();
    check_counts("after core reset");
    $display("phase %s done at %0t", "after core reset", $time);

    $display("write_control_tb: %0d batches checked, %0d waveforms, %0d clears, %0d clears against a take, %0d stops, drops %0d/%0d/%0d",
             batches_checked, waveforms_taken, clears_seen, clears_against_take, stops_seen,
             seen_config_drops, seen_waveform_drops, seen_discards);
    if (errors == 0 && batches_checked > 100 && stops_seen == 30) begin
      $display("PASS write_control_tb");
    end else begin
      $display("FAIL write_control_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL write_control_tb: watchdog");
    $finish;
  end

endmodule
