// Directed bench of the rasterizer top: the memory self-test start swept against the completion of a
// one-waveform batch, with the reader idle. Every trial checks at the ports that the batch comes out
// whole and correct exactly once and that the self-test ends with done and no fail bits. Internal
// signals only aim the start and count how close the stop of the writer came to the batch's offer.
`timescale 1ns / 1ps

module self_test_race_tb;
  import rasterizer_pkg::*;

  localparam real CLK_PERIOD_NS = 0.941176;
  localparam real ACQ_PERIOD_NS = 1.28;
  localparam real TCK_HALF_NS = 5.0;
  localparam real RESET_NS = 20.0;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int MBIST_STATUS_LENGTH = 18;

  localparam int BATCH_BEATS = COLUMN_GROUPS * BINS;
  localparam int QUIET_CYCLES = 400;
  localparam int TRIAL_CYCLES_MAX = 40000;
  localparam int STATUS_POLLS_MAX = 200;

  // Ports; the resets start high, so that their first fall is an edge for the asynchronous clears
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic acq_clk = 1'b0;
  logic acq_rst_n = 1'b1;
  logic [BEAT_WIDTH-1:0] acq_tdata = '0;
  logic acq_tuser = 1'b0;
  logic acq_tlast = 1'b0;
  logic acq_tvalid = 1'b0;
  logic acq_tready;
  logic [HIST_WIDTH-1:0] hist_tdata;
  logic hist_tlast;
  logic hist_tvalid;
  logic hist_tready = 1'b1;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b1;
  logic jtag_tdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rasterizer dut (.*);

  // Settings
  int seed = 1;
  int trials = 120;
  real window_before_ns = 30.0;
  real window_after_ns = 12.0;
  int near_required = 10;

  // Results
  int errors = 0;
  int critical_hits = 0;
  int near_hits = 0;
  int batch_first = 0;
  int batch_after = 0;
  int distance_minimum = 1 << 30;
  int distance_counts[int];
  int request_counts[int];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks: clk and acq_clk free-running from a phase set by the seed
  real clk_phase_ns;
  real acq_phase_ns;
  bit clocks_go = 1'b0;

  initial begin : core_clock
    longint edge_count = 0;
    real target_ns;
    wait (clocks_go);
    forever begin
      target_ns = clk_phase_ns + edge_count * CLK_PERIOD_NS / 2.0;
      if (target_ns > $realtime)
        #(target_ns - $realtime);
      clk = ~clk;
      edge_count++;
    end
  end

  initial begin : acquisition_clock
    longint edge_count = 0;
    real target_ns;
    wait (clocks_go);
    forever begin
      target_ns = acq_phase_ns + edge_count * ACQ_PERIOD_NS / 2.0;
      if (target_ns > $realtime)
        #(target_ns - $realtime);
      acq_clk = ~acq_clk;
      edge_count++;
    end
  end

  // Output monitor: outputs are registered on the rising edge, so the falling edge sees them settled,
  // and with hist_tready high every beat valid there is taken at the next rising edge.
  int clk_cycle = 0;
  int beats = 0;
  int last_beats = 0;
  int beats_after_last = 0;
  int expected_bin;
  bit trial_open = 1'b0;

  always @(negedge clk) begin
    clk_cycle++;
    if (trial_open && rst_n && hist_tvalid === 1'b1) begin
      int group;
      int bin;
      logic [HIST_WIDTH-1:0] expected;
      if (last_beats > 0) begin
        beats_after_last++;
        if (beats_after_last == 1)
          fail("beat after the batch's hist_tlast");
      end else begin
        group = beats / BINS;
        bin = beats % BINS;
        for (int t = 0; t < TILES; t++)
          expected[t*COUNT_WIDTH +: COUNT_WIDTH] = COUNT_WIDTH'(bin == expected_bin);
        if (hist_tdata !== expected)
          fail($sformatf("beat %0d (group %0d bin %0d): %h, expected %h", beats, group, bin, hist_tdata, expected));
        if (hist_tlast !== (beats == BATCH_BEATS - 1))
          fail($sformatf("hist_tlast %b on beat %0d", hist_tlast, beats));
        beats++;
        if (hist_tlast === 1'b1)
          last_beats++;
      end
    end
  end

  // Observer of the internal handshake, for aiming and for the count of alignments reached
  int offer_cycle;
  real offer_time;
  int stopped_cycle;
  int request_cycle;
  real request_time;
  bit trial_critical;

  always @(negedge clk) begin
    if (trial_open && rst_n) begin
      if (dut.ready_valid && dut.reader_idle && offer_cycle < 0) begin
        offer_cycle = clk_cycle;
        offer_time = $realtime;
      end
      if (dut.mbist_request && request_cycle < 0) begin
        request_cycle = clk_cycle;
        request_time = $realtime;
      end
      if (dut.writer_stopped && stopped_cycle < 0)
        stopped_cycle = clk_cycle;
      if (dut.writer_stopped && dut.ready_valid && dut.reader_idle && dut.drain_idle &&
          dut.u_mbist.busy && !dut.mbist_active)
        trial_critical = 1'b1;
    end
  end

  // Acquisition: acq_tready is registered on the rising edge, so its value at the falling edge is the
  // one the next rising edge acts on; the bench drives 0.1 ns after each rising edge
  bit ready_seen;
  always @(negedge acq_clk)
    ready_seen = acq_tready;

  task automatic send_beat(input logic [BEAT_WIDTH-1:0] data, input logic user, input logic last);
    bit accepted;
    acq_tdata = data;
    acq_tuser = user;
    acq_tlast = last;
    acq_tvalid = 1'b1;
    do begin
      @(posedge acq_clk);
      accepted = ready_seen;
      #(0.1);
    end while (!accepted);
    acq_tvalid = 1'b0;
  endtask

  task automatic send_config(input int length, input int offset);
    logic [BEAT_WIDTH-1:0] data = '0;
    data[8:0] = 9'(length);
    data[24:16] = 9'(offset);
    send_beat(data, 1'b1, 1'b1);
  endtask

  task automatic send_waveform(input logic [7:0] value);
    for (int k = 0; k < BEATS_PER_WAVEFORM; k++)
      send_beat({SAMPLES_PER_BEAT{value}}, 1'b0, k == BEATS_PER_WAVEFORM - 1);
  endtask

  // Test access port, jtag_tck driven here at 100 MHz, so that the update edge can be placed freely
  task automatic tap_rise(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
  endtask

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_rise(tms, tdi, tdo);
    #(TCK_HALF_NS);
    jtag_tck = 1'b0;
  endtask

  task automatic tap_idle(input int cycles);
    logic tdo;
    repeat (cycles)
      tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  // Shifts the register and stops with jtag_tck high in Update-DR; the update acts at the next fall
  task automatic tap_dr_to_update(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_rise(1'b1, 1'b0, tdo);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    tap_dr_to_update(length, data_in, data_out);
    #(TCK_HALF_NS);
    jtag_tck = 1'b0;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic read_self_test(output logic busy, output logic done, output logic [15:0] failing);
    logic [63:0] value;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(MBIST_STATUS_LENGTH, 64'h0, value);
    if (^value[17:0] === 1'bx)
      fail($sformatf("MBIST_STATUS has unknown bits: %h", value[17:0]));
    busy = value[0];
    done = value[1];
    failing = value[17:2];
  endtask

  // One trial: the start's update edge at start_ns after the waveform's first beat is offered
  task automatic run_trial(input int index, input real start_ns, input logic [7:0] value, input int offset);
    logic [63:0] captured;
    logic busy;
    logic done;
    logic [15:0] failing;
    logic tdo;
    int polls;
    int start_cycle;
    real wave_time;
    real update_time;
    int errors_before;
    int distance;

    errors_before = errors;

    // Reset, all three pins together
    #(0.3);
    rst_n = 1'b0;
    acq_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    trial_open = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    acq_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    $asserton;
    beats = 0;
    last_beats = 0;
    beats_after_last = 0;
    offer_cycle = -1;
    request_cycle = -1;
    stopped_cycle = -1;
    trial_critical = 1'b0;
    expected_bin = (int'(value) + offset < 0) ? 0 : (int'(value) + offset > 255) ? 255 : int'(value) + offset;
    expected_bin = expected_bin * BINS / 256;
    trial_open = 1'b1;

    // Configuration, then the start shifted in and left waiting at Update-DR
    @(posedge acq_clk);
    #(0.1);
    send_config(1, offset);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_ir(IR_MBIST_CTRL);
    tap_dr_to_update(1, 64'h1, captured);
    if (captured[0] !== 1'b0)
      fail($sformatf("trial %0d: MBIST_CTRL captured %b before the start", index, captured[0]));

    // Waveform, with the update edge placed against it
    @(posedge acq_clk);
    #(0.1);
    wave_time = $realtime;
    fork
      send_waveform(value);
      begin
        #(start_ns);
        jtag_tck = 1'b0;
        update_time = $realtime;
      end
    join
    tap_step(1'b0, 1'b0, tdo);

    // Self-test to done, over the test access port
    polls = 0;
    do begin
      tap_idle(20);
      read_self_test(busy, done, failing);
      if (busy && done)
        fail($sformatf("trial %0d: MBIST_STATUS busy and done together", index));
      if (!done && failing != 0)
        fail($sformatf("trial %0d: fail bits %h before done", index, failing));
      polls++;
    end while (!done && polls < STATUS_POLLS_MAX);
    if (!done)
      fail($sformatf("trial %0d: self-test not done after %0d polls", index, polls));
    else if (failing != 0)
      fail($sformatf("trial %0d: self-test fail bits %h", index, failing));

    // The batch, whole and once
    start_cycle = clk_cycle;
    while (last_beats == 0 && clk_cycle - start_cycle < TRIAL_CYCLES_MAX)
      @(negedge clk);
    repeat (QUIET_CYCLES)
      @(negedge clk);
    if (last_beats != 1 || beats != BATCH_BEATS)
      fail($sformatf("trial %0d: %0d beats and %0d batches out, expected %0d and 1", index, beats, last_beats,
                     BATCH_BEATS));

    // Distance from the first cycle of the offer to the writer's stop, in core cycles
    if (offer_cycle < 0 || stopped_cycle < 0 || request_cycle < 0) begin
      fail($sformatf("trial %0d: offer, request or stop not seen", index));
    end else begin
      if (request_counts.exists(request_cycle - offer_cycle))
        request_counts[request_cycle - offer_cycle]++;
      else
        request_counts[request_cycle - offer_cycle] = 1;
      distance = stopped_cycle - offer_cycle;
      if (distance_counts.exists(distance))
        distance_counts[distance]++;
      else
        distance_counts[distance] = 1;
      if (distance >= 0 && distance < distance_minimum)
        distance_minimum = distance;
      if (distance >= 0 && distance <= 2)
        near_hits++;
      if (distance < 0)
        batch_after++;
      else
        batch_first++;
    end
    if (trial_critical)
      critical_hits++;
    if (index == 0)
      $display("trial 0: offer %0.3f ns and request %0.3f ns after the waveform, request %0.3f ns after the update",
               offer_time - wave_time, request_time - wave_time, request_time - update_time);
    if (errors != errors_before)
      $display("trial %0d failed: start %0.3f ns after the waveform, value %0d", index, start_ns, value);
    trial_open = 1'b0;
  endtask

  initial begin
    real aim_ns;
    real step_ns;
    real start_ns;
    logic [7:0] value;
    int offset;

    // The design's assertions wait for the first reset, since the random power-up state breaks them
    $assertoff;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("near=%d", near_required));
    void'($urandom(seed));
    clk_phase_ns = 0.1 + $urandom_range(800) / 1000.0;
    acq_phase_ns = 0.1 + $urandom_range(1200) / 1000.0;
    clocks_go = 1'b1;
    offset = 7;

    // Calibration: the start well after the batch's offer, which measures where to aim
    run_trial(0, 200.0, 8'd100, offset);
    aim_ns = 200.0 + (offer_time - request_time);
    $display("aim: update %0.3f ns after the waveform makes the request rise with the offer", aim_ns);

    step_ns = (window_before_ns + window_after_ns) / (trials - 1);
    for (int index = 1; index < trials; index++) begin
      start_ns = aim_ns - window_before_ns + (index - 1) * step_ns;
      if (start_ns < 0.5)
        start_ns = 0.5;
      value = 8'(100 + (index * 7) % 50);
      run_trial(index, start_ns, value, offset);
    end

    $display("trials %0d, batch before the self-test %0d, after it %0d", trials, batch_first, batch_after);
    foreach (request_counts[distance])
      $display("  self-test request %0d cycles after the offer: %0d trials", distance, request_counts[distance]);
    foreach (distance_counts[distance])
      $display("  writer stop %0d cycles after the offer: %0d trials", distance, distance_counts[distance]);
    $display("critical alignments (stop, offer and idle reader in one cycle): %0d", critical_hits);
    $display("near alignments (stop within 2 cycles of the offer): %0d, required %0d", near_hits, near_required);
    if (near_hits < near_required)
      fail("the sweep did not reach the offer");
    if (errors == 0)
      $display("PASS self_test_race_tb");
    else
      $display("FAIL self_test_race_tb with %0d errors", errors);
    $finish;
  end

endmodule
