// Self-checking top-level testbench of the rasterizer
module rasterizer_tb;

  import rasterizer_pkg::*;
  import rasterizer_model_pkg::*;

  // Test access port
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_STATUS = 4'b1010;
  localparam logic [3:0] IR_STATUS_CLEAR = 4'b1011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h15241001;
  localparam int IDCODE_LENGTH = 32;
  localparam int MBIST_STATUS_LENGTH = 18;
  localparam int STATUS_LENGTH = 49;

  // Clocks and resets
  localparam real DEFAULT_CLK_PERIOD_NS = 0.941176;
  localparam real ACQ_PERIOD_NS = 1.28;
  localparam real TCK_PERIOD_NS = 10.0;
  localparam real RESET_MINIMUM_NS = 10.24;
  localparam real TRST_MINIMUM_NS = 10.0;

  // A reset pin reaches its logic through two synchronizer stages, and the register behind them
  // acts on the third edge. A beat may be taken on those first edges and is then lost, and none
  // may be taken on the first edges after release.
  localparam int RESET_ENTRY_EDGES = 3;
  localparam int RESET_EXIT_EDGES = 2;

  // The FIFO's read side leaves reset on the seventh clk edge with both pins high: two synchronizer
  // stages and five delay stages. Its running flag then crosses two acq_clk stages, and acq_tready
  // is registered behind it, so acq_tready is seen high at the third acq_clk edge after that at the
  // earliest (the fourth unless the first coincides with the clk edge).
  localparam int READ_SIDE_EXIT_EDGES = 7;
  localparam int RUNNING_EDGES_MIN = 3;

  // Input FIFO: eight entries, plus the pin register and the beat the parser holds
  localparam int FIFO_DEPTH = 8;
  localparam int HELD_BEATS_MAX = FIFO_DEPTH + 2;

  // Self-test: 5,120 operations in about 5,200 cycles, plus the round trip through the synchronizers
  localparam int SELF_TEST_OPERATIONS = 5120;
  localparam int SELF_TEST_CYCLES_MAX = 6500;
  localparam int SELF_TEST_START_CYCLES = 400;

  // A counted packet reaches its counter 5.0 to 6.0 ns after the pins take its last beat while the
  // parser is not held. The bounds allow one core period more on each side for the netlist.
  localparam real COUNT_LATENCY_MIN_NS = 4.0;
  localparam real COUNT_LATENCY_MAX_NS = 7.0;

  // Output timing limits
  localparam int MID_BATCH_GAP_MAX = 300;
  localparam int QUIET_CYCLES = 1000;
  localparam int PROGRESS_CYCLES_MAX = 14000;
  localparam int BATCH_CYCLES = COLUMN_GROUPS * BINS;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // Ports
  logic clk;
  logic rst_n;
  logic acq_clk;
  logic acq_rst_n;
  logic [BEAT_WIDTH-1:0] acq_tdata;
  logic acq_tuser;
  logic acq_tlast;
  logic acq_tvalid;
  logic acq_tready;
  logic [HIST_WIDTH-1:0] hist_tdata;
  logic hist_tlast;
  logic hist_tvalid;
  logic hist_tready;
  logic jtag_tck;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_trst_n;
  logic jtag_tdo;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rasterizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .acq_clk(acq_clk),
    .acq_rst_n(acq_rst_n),
    .acq_tdata(acq_tdata),
    .acq_tuser(acq_tuser),
    .acq_tlast(acq_tlast),
    .acq_tvalid(acq_tvalid),
    .acq_tready(acq_tready),
    .hist_tdata(hist_tdata),
    .hist_tlast(hist_tlast),
    .hist_tvalid(hist_tvalid),
    .hist_tready(hist_tready),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real clk_period_ns;
  real clk_phase_ns;
  real acq_phase_ns;
  real tck_phase_ns;
  bit tck_running;
  real watchdog_ns;

  rasterizer_scoreboard scoreboard;

  // Acquisition side
  rasterizer_packet acq_packets[$];
  int acq_beat;
  int acq_gap_percent;
  bit acq_hold;
  bit acq_resync;
  bit input_resetting;
  rasterizer_packet accepted_packet;
  longint beats_accepted;
  longint packets_accepted;
  int acq_edges_in_reset;
  int acq_edges_released;
  int acq_ready_low_edges;
  int acq_ready_high_edges;
  int acq_edges_since_accept;
  bit entry_watched;

  // Histogram side
  int hist_ready_percent;
  longint clk_cycle;
  int core_edges_in_reset;
  int core_edges_released;
  int link_edges_released;
  realtime read_side_exit_time;
  int acq_edges_running;
  bit held_valid;
  logic [HIST_WIDTH-1:0] held_data;
  logic held_last;
  longint beats_taken;
  longint last_tlast_cycle;
  realtime last_tlast_time;
  realtime last_valid_time;
  int tlast_count;
  int batch_beat;
  int gap_in_batch;
  int batch_cycles[$];

  // Test access port, as the bench expects it
  tap_state_t tap_state;
  realtime tap_negedge_time;
  realtime tap_capture_time;
  realtime tap_update_time;
  bit start_bit;
  bit start_seen_low;
  bit self_test_running;
  bit self_test_done;
  realtime self_test_start_time;
  int self_tests_passed;
  logic [15:0] fail_allowed[$];
  logic [STATUS_LENGTH-1:0] status_read;
  real status_load_ns;

  // Status counts as the ports show them, with the time each counted packet was accepted and the
  // STATUS_CLEAR readings added up since rst_n
  bit counts_followed;
  real counted_times[$];
  int counted_kinds[$];
  int counted_total[STATUS_KINDS];
  int cleared_total[STATUS_KINDS];

  // The request toggle and the clear qualifier that the TAP holds, followed from its pins
  logic [3:0] instruction_loading;
  bit request_toggle;
  bit request_clears;

  // Failure and success
  function automatic void fail_now(string message);
    $display("%0.3f ns: ERROR [%s] %s", $realtime / 1ns, test_name, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void check_scoreboard();
    if (scoreboard.failure != "")
      fail_now(scoreboard.failure);
  endfunction

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Clocks at their exact mean periods, from unrelated phases
  bit clocks_set = 1'b0;

  initial begin : core_clock
    longint edge_count;
    real target_ns;
    wait (clocks_set);
    edge_count = 0;
    forever begin
      target_ns = clk_phase_ns + edge_count * clk_period_ns / 2.0;
      if (target_ns > now_ns())
        #((target_ns - now_ns()) * 1ns);
      clk = ~clk;
      edge_count++;
    end
  end

  initial begin : acquisition_clock
    longint edge_count;
    real target_ns;
    wait (clocks_set);
    edge_count = 0;
    forever begin
      target_ns = acq_phase_ns + edge_count * ACQ_PERIOD_NS / 2.0;
      if (target_ns > now_ns())
        #((target_ns - now_ns()) * 1ns);
      acq_clk = ~acq_clk;
      edge_count++;
    end
  end

  // jtag_tck stops low when tck_running falls
  initial begin : test_clock
    longint edge_count;
    real target_ns;
    wait (clocks_set);
    edge_count = 0;
    forever begin
      target_ns = tck_phase_ns + edge_count * TCK_PERIOD_NS / 2.0;
      if (target_ns > now_ns())
        #((target_ns - now_ns()) * 1ns);
      if (tck_running || jtag_tck)
        jtag_tck = ~jtag_tck;
      edge_count++;
    end
  end

  // Reset pins change at least 4 ps away from every clock edge
  function automatic real edge_distance_ns(real period_ns, real phase_ns, real at_ns);
    real half;
    real position;
    half = period_ns / 2.0;
    position = (at_ns - phase_ns) / half;
    position = position - $floor(position);
    return ((position < 0.5) ? position : 1.0 - position) * half;
  endfunction

  task automatic avoid_edges();
    while (edge_distance_ns(clk_period_ns, clk_phase_ns, now_ns()) < 0.004 ||
           edge_distance_ns(ACQ_PERIOD_NS, acq_phase_ns, now_ns()) < 0.004)
      #(0.005ns);
  endtask

  // Acquisition driver and monitor
  function automatic logic [BEAT_WIDTH-1:0] random_bits();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge acq_clk) begin
    int counts_before[STATUS_KINDS];
    if (!rst_n || !acq_rst_n) begin
      if (acq_edges_in_reset == 0)
        entry_watched = acq_ready_high_edges >= 2 && acq_edges_since_accept >= 4;
      acq_edges_in_reset++;
      acq_edges_released = 0;
    end else begin
      acq_edges_in_reset = 0;
      if (acq_edges_released < 1000)
        acq_edges_released++;
    end

    if (acq_tvalid === 1'b1 && acq_tready !== 1'b0 && acq_tready !== 1'b1)
      fail_now("acq_tready unknown while a beat is offered");

    if (acq_tvalid === 1'b1 && acq_tready === 1'b0)
      acq_ready_low_edges++;
    else
      acq_ready_low_edges = 0;

    // Reset exit: acq_tready waits for the read side of the FIFO to run
    if (!rst_n || !acq_rst_n)
      acq_edges_running = 0;
    else if (link_edges_released >= READ_SIDE_EXIT_EDGES && $realtime > read_side_exit_time && acq_edges_running < 1000)
      acq_edges_running++;
    if (rst_n && acq_rst_n && acq_tready === 1'b1 && acq_edges_running < RUNNING_EDGES_MIN)
      fail_now($sformatf("acq_tready rose %0d acq_clk edges after the FIFO's read side left reset, before its running flag could cross",
                         acq_edges_running));

    // Reset entry
    // A reset pin reaches acq_tready through two synchronizer stages, so acq_tready holds for the
    // first three edges of a reset. This is checked only where nothing else could lower it: it was
    // high at the last two edges and no beat has been taken since four edges before the reset.
    if (entry_watched && acq_edges_in_reset <= RESET_ENTRY_EDGES && acq_tready !== 1'b1)
      fail_now($sformatf("acq_tready is %b %0d acq_clk edges into a reset, before the synchronizers could pass it",
                         acq_tready, acq_edges_in_reset));
    if (acq_edges_in_reset > RESET_ENTRY_EDGES || (acq_tvalid === 1'b1 && acq_tready === 1'b1))
      entry_watched = 0;
    acq_ready_high_edges = (acq_tready === 1'b1) ? acq_ready_high_edges + 1 : 0;
    if (acq_tvalid === 1'b1 && acq_tready === 1'b1)
      acq_edges_since_accept = 0;
    else if (acq_edges_since_accept < 1000)
      acq_edges_since_accept++;

    // Handshake
    if (acq_tvalid === 1'b1 && acq_tready === 1'b1) begin
      if (acq_edges_in_reset > RESET_ENTRY_EDGES)
        fail_now($sformatf("beat accepted %0d acq_clk edges into a reset", acq_edges_in_reset));
      if (acq_edges_released > 0 && acq_edges_released <= RESET_EXIT_EDGES)
        fail_now($sformatf("beat accepted %0d acq_clk edges after the reset pins rose", acq_edges_released));
      if (acq_packets.size() == 0)
        fail_now("bench error: a beat accepted with none offered");
      if (!input_resetting) begin
        if (accepted_packet.beats.size() == 0)
          accepted_packet.first_beat = beats_accepted;
        accepted_packet.last_beat = beats_accepted;
        accepted_packet.beats.push_back('{user: acq_tuser, last: acq_tlast, data: acq_tdata});
        if (acq_tlast) begin
          packets_accepted++;
          if (counts_followed)
            agreed_counts(counts_before);
          scoreboard.packet(accepted_packet);
          check_scoreboard();
          if (counts_followed)
            note_counted(counts_before);
          accepted_packet = new();
        end
      end
      beats_accepted++;
      acq_beat++;
      if (acq_beat >= acq_packets[0].beats.size()) begin
        void'(acq_packets.pop_front());
        acq_beat = 0;
      end
    end

    // Next beat, once the offered one is gone; after a reset the rest of a started packet is dropped
    if (acq_resync && rst_n && acq_rst_n) begin
      if (acq_beat != 0) begin
        void'(acq_packets.pop_front());
        acq_beat = 0;
      end
      acq_resync = 0;
      input_resetting = 0;
      accepted_packet = new();
      if (acq_packets.size() > 0 && !acq_hold)
        offer_beat();
      else
        offer_idle();
    end else if (acq_tvalid !== 1'b1 || acq_tready === 1'b1) begin
      if (acq_packets.size() > 0 && !acq_hold && $urandom_range(99) >= acq_gap_percent)
        offer_beat();
      else
        offer_idle();
    end
  end

  task automatic offer_beat();
    beat_t beat;
    beat = acq_packets[0].beats[acq_beat];
    acq_tvalid <= 1'b1;
    acq_tdata <= beat.data;
    acq_tuser <= beat.user;
    acq_tlast <= beat.last;
  endtask

  task automatic offer_idle();
    acq_tvalid <= 1'b0;
    acq_tdata <= random_bits();
    acq_tuser <= 1'($urandom);
    acq_tlast <= 1'($urandom);
  endtask

  // Histogram monitor
  always @(posedge clk) begin
    clk_cycle++;
    if (!rst_n) begin
      core_edges_in_reset++;
      core_edges_released = 0;
    end else begin
      core_edges_in_reset = 0;
      if (core_edges_released < 1000)
        core_edges_released++;
    end
    if (!rst_n || !acq_rst_n) begin
      link_edges_released = 0;
    end else if (link_edges_released < 1000) begin
      link_edges_released++;
      if (link_edges_released == READ_SIDE_EXIT_EDGES)
        read_side_exit_time = $realtime;
    end

    if (!rst_n && core_edges_in_reset > RESET_ENTRY_EDGES && hist_tvalid !== 1'b0)
      fail_now($sformatf("hist_tvalid is %b %0d clk edges into rst_n", hist_tvalid, core_edges_in_reset));
    if (rst_n && (^{hist_tvalid, acq_tready}) === 1'bx && core_edges_released > 8)
      fail_now("hist_tvalid or acq_tready unknown after reset");

    // Stream rules
    if (rst_n && held_valid) begin
      if (hist_tvalid !== 1'b1)
        fail_now("hist_tvalid fell before the beat was taken");
      if (hist_tdata !== held_data || hist_tlast !== held_last)
        fail_now($sformatf("beat changed before it was taken: %h/%b to %h/%b", held_data, held_last, hist_tdata, hist_tlast));
    end

    if (hist_tvalid === 1'b1) begin
      last_valid_time = $realtime;
    end

    // Beat taken; one taken while rst_n is low is lost with the rest of the core state
    if (rst_n && hist_tvalid === 1'b1 && hist_tready === 1'b1) begin
      if (^hist_tdata === 1'bx || ^hist_tlast === 1'bx)
        fail_now("unknown bits in a beat taken");
      if (!scoreboard.beat(hist_tdata, hist_tlast))
        fail_now(scoreboard.failure);
      beats_taken++;
      batch_beat++;
      if (hist_tlast) begin
        if (tlast_count > 0)
          batch_cycles.push_back(int'(clk_cycle - last_tlast_cycle));
        tlast_count++;
        last_tlast_cycle = clk_cycle;
        last_tlast_time = $realtime;
        batch_beat = 0;
      end
    end

    // A batch, once begun, comes without long gaps while the output is taken
    if (rst_n && batch_beat > 0 && hist_tvalid !== 1'b1 && hist_tready === 1'b1) begin
      gap_in_batch++;
      if (gap_in_batch > MID_BATCH_GAP_MAX)
        fail_now($sformatf("output stopped for %0d cycles at beat %0d of a batch", gap_in_batch, batch_beat));
    end else begin
      gap_in_batch = 0;
    end

    held_valid = rst_n && hist_tvalid === 1'b1 && hist_tready !== 1'b1;
    held_data = hist_tdata;
    held_last = hist_tlast;
    hist_tready <= ($urandom_range(99) < hist_ready_percent);
  end

  // Test access port state, and TDO outside the shift states
  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && jtag_tdo !== 1'b0)
        fail_now($sformatf("jtag_tdo is %b in TAP state %s", jtag_tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, jtag_tms);
    end
  end

  always @(negedge jtag_tck)
    tap_negedge_time = $realtime;

  always @(negedge jtag_tck)
    if (jtag_trst_n === 1'b1 && tap_state == UPDATE_IR &&
        (instruction_loading == IR_STATUS || instruction_loading == IR_STATUS_CLEAR)) begin
      request_toggle = !request_toggle;
      request_clears = instruction_loading == IR_STATUS_CLEAR;
    end

  // TAP operations: driven on the falling edge, sampled on the rising edge, and returning once the
  // state tracker has moved
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
    #(0.001ns);
  endtask

  task automatic tap_idle(input int cycles);
    logic tdo;
    repeat (cycles)
      tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    logic tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic tdo;
    logic [3:0] captured;
    if (tap_state != RUN_TEST_IDLE)
      fail_now($sformatf("bench error: IR scan from TAP state %s", tap_state.name()));
    instruction_loading = code;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_update_time = tap_negedge_time;
    if (captured !== IR_CAPTURE)
      fail_now($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    if (tap_state != RUN_TEST_IDLE)
      fail_now($sformatf("bench error: DR scan from TAP state %s", tap_state.name()));
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_capture_time = $realtime;
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_update_time = tap_negedge_time;
  endtask

  task automatic check_idcode();
    logic [63:0] value;
    tap_dr(IDCODE_LENGTH, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail_now($sformatf("IDCODE reads %h, expected %h", value[31:0], IDCODE_VALUE));
  endtask

  function automatic string status_name(logic [3:0] code);
    return (code == IR_STATUS_CLEAR) ? "STATUS_CLEAR" : "STATUS";
  endfunction

  // A load of STATUS or STATUS_CLEAR and a scan of the snapshot that it takes
  task automatic read_status(input logic [3:0] code, output int counts[STATUS_KINDS]);
    logic [63:0] value;
    tap_ir(code);
    status_load_ns = tap_update_time / 1ns;
    tap_idle(4);
    tap_dr(STATUS_LENGTH, 64'h0, value);
    if (value[0] !== 1'b1)
      fail_now($sformatf("%s valid is %b four cycles after Update-IR", status_name(code), value[0]));
    if (^value[48:0] === 1'bx)
      fail_now($sformatf("%s has unknown bits: %h", status_name(code), value[48:0]));
    counts[KIND_CONFIG] = int'(value[16:1]);
    counts[KIND_WAVEFORM] = int'(value[32:17]);
    counts[KIND_DISCARD] = int'(value[48:33]);
    status_read = value[STATUS_LENGTH-1:0];
    $display("%0.3f ns: %s %0d dropped configurations, %0d dropped waveforms, %0d discarded batches",
             now_ns(), status_name(code), counts[KIND_CONFIG], counts[KIND_WAVEFORM], counts[KIND_DISCARD]);
  endtask

  // STATUS, compared with every open account of the traffic
  task automatic check_status();
    int counts[STATUS_KINDS];
    read_status(IR_STATUS, counts);
    if (!scoreboard.status(counts[KIND_CONFIG], counts[KIND_WAVEFORM], counts[KIND_DISCARD]))
      fail_now(scoreboard.failure);
  endtask

  // STATUS_CLEAR with no packet in flight, after which every account counts from zero
  task automatic check_status_clear();
    int counts[STATUS_KINDS];
    read_status(IR_STATUS_CLEAR, counts);
    if (!scoreboard.status(counts[KIND_CONFIG], counts[KIND_WAVEFORM], counts[KIND_DISCARD]))
      fail_now(scoreboard.failure);
    scoreboard.counts_cleared();
  endtask

  // Counted packets, noted at the acceptance of their last beat
  function automatic void agreed_counts(output int counts[STATUS_KINDS]);
    if (!scoreboard.agreed_counts(counts))
      fail_now("bench error: the open accounts of the traffic differ in their counts");
  endfunction

  function automatic void note_counted(int earlier[STATUS_KINDS]);
    int after[STATUS_KINDS];
    agreed_counts(after);
    for (int kind = 0; kind < STATUS_KINDS; kind++)
      repeat (after[kind] - earlier[kind]) begin
        counted_times.push_back(now_ns());
        counted_kinds.push_back(kind);
        counted_total[kind]++;
      end
  endfunction

  function automatic void forget_counted();
    counted_times.delete();
    counted_kinds.delete();
    counted_total = '{default: 0};
    cleared_total = '{default: 0};
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_CONFIG: return "dropped configurations";
      KIND_WAVEFORM: return "dropped waveforms";
      default: return "discarded batches";
    endcase
  endfunction

  // Packets of one kind that have surely, or possibly, reached their counter before the given time
  function automatic int counted_before(int kind, real time_ns, bit surely);
    int count;
    count = 0;
    foreach (counted_times[i])
      if (counted_kinds[i] == kind &&
          counted_times[i] + (surely ? COUNT_LATENCY_MAX_NS : COUNT_LATENCY_MIN_NS) < time_ns)
        count++;
    return count;
  endfunction

  // Every counted packet has reached its counter
  function automatic bit counts_settled();
    for (int kind = 0; kind < STATUS_KINDS; kind++)
      if (counted_before(kind, now_ns(), 1) != counted_total[kind])
        return 0;
    return 1;
  endfunction

  // The STATUS_CLEAR readings so far and this reading together hold exactly the packets counted
  // before the snapshot edge. That edge is the third core edge after Update-IR for STATUS and the
  // fourth for STATUS_CLEAR, or one later on the netlist.
  function automatic void check_counted(logic [3:0] code, real load_ns, int counts[STATUS_KINDS]);
    real early_ns;
    real late_ns;
    int low;
    int high;
    early_ns = load_ns + ((code == IR_STATUS_CLEAR) ? 3.0 : 2.0) * clk_period_ns;
    late_ns = early_ns + 2.0 * clk_period_ns;
    for (int kind = 0; kind < STATUS_KINDS; kind++) begin
      low = counted_before(kind, early_ns, 1) - cleared_total[kind];
      high = counted_before(kind, late_ns, 0) - cleared_total[kind];
      if (counts[kind] < low || counts[kind] > high)
        fail_now($sformatf("%s reads %0d %s, expected %0d to %0d from the packets counted since the last clear",
                           status_name(code), counts[kind], kind_name(kind), low, high));
      if (code == IR_STATUS_CLEAR)
        cleared_total[kind] += counts[kind];
    end
  endfunction

  task automatic check_followed(input logic [3:0] code);
    int counts[STATUS_KINDS];
    read_status(code, counts);
    check_counted(code, status_load_ns, counts);
  endtask

  // A load whose snapshot is never scanned, with no packet in flight
  task automatic load_unread(input logic [3:0] code);
    if (!counts_settled())
      fail_now("bench error: counted packets in flight at an unread load");
    tap_ir(code);
    if (code == IR_STATUS_CLEAR)
      for (int kind = 0; kind < STATUS_KINDS; kind++)
        cleared_total[kind] = counted_total[kind];
  endtask

  // Self-test control, with the start rule of MBIST_CTRL
  task automatic write_start(input logic value);
    logic [63:0] captured;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, {63'b0, value}, captured);
    if (captured[0] !== start_bit)
      fail_now($sformatf("MBIST_CTRL captured %b, expected %b", captured[0], start_bit));
    if (value && !start_bit && start_seen_low && rst_n && !self_test_running) begin
      self_test_running = 1;
      self_test_done = 0;
      self_test_start_time = tap_update_time;
      scoreboard.self_test_start(beats_accepted);
      check_scoreboard();
    end
    start_bit = value;
    if (!value && rst_n)
      start_seen_low = 1;
  endtask

  task automatic read_self_test(output logic busy, output logic done);
    logic [63:0] value;
    logic [15:0] failing;
    realtime reference;
    real elapsed;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(MBIST_STATUS_LENGTH, 64'h0, value);
    busy = value[0];
    done = value[1];
    failing = value[17:2];
    if (^value[17:0] === 1'bx)
      fail_now($sformatf("MBIST_STATUS has unknown bits: %h", value[17:0]));
    if (busy && done)
      fail_now("MBIST_STATUS shows busy and done together");
    if (!done && failing != 0)
      fail_now($sformatf("MBIST_STATUS fail bits %h while done is 0", failing));
    if (done && !(failing inside {fail_allowed}))
      fail_now($sformatf("self-test reports failing macros %h, expected one of %p", failing, fail_allowed));

    reference = (last_tlast_time > self_test_start_time) ? last_tlast_time : self_test_start_time;
    elapsed = (tap_capture_time - reference) / 1ns / clk_period_ns;
    if (self_test_running) begin
      if (done) begin
        if (elapsed < SELF_TEST_OPERATIONS)
          fail_now($sformatf("self-test done %0.0f cycles after its start or the last hist_tlast, fewer than %0d",
                             elapsed, SELF_TEST_OPERATIONS));
        self_test_running = 0;
        self_test_done = 1;
        self_tests_passed++;
        scoreboard.self_test_stopped();
        check_scoreboard();
        $display("%0.3f ns: self-test done, failing macros %h", now_ns(), failing);
      end else if (!busy) begin
        fail_now("MBIST_STATUS busy is 0 while the self-test runs");
      end else if (last_valid_time < reference &&
                   elapsed > SELF_TEST_CYCLES_MAX + SELF_TEST_START_CYCLES) begin
        fail_now($sformatf("self-test not done %0.0f cycles after the output emptied", elapsed));
      end
    end else begin
      if (busy)
        fail_now("MBIST_STATUS busy with no self-test started");
      if (done !== self_test_done)
        fail_now($sformatf("MBIST_STATUS done is %b, expected %b", done, self_test_done));
    end
  endtask

  task automatic run_self_test_to_done();
    logic busy;
    logic done;
    int polls;
    polls = 0;
    do begin
      tap_idle(20);
      read_self_test(busy, done);
      polls++;
      if (polls > 400)
        fail_now("self-test never finished");
    end while (self_test_running);
  endtask

  // Reset pins with the bench's own account of what they do
  task automatic set_core_reset(input bit active);
    avoid_edges();
    if (active) begin
      rst_n = 1'b0;
      input_resetting = 1;
      accepted_packet = new();
      self_test_running = 0;
      self_test_done = 0;
      start_seen_low = 0;
    end else begin
      rst_n = 1'b1;
      forget_counted();
      // The design's own assertions are off from power-up until the first release, because from
      // a random start they see state that the reset has not yet reached.
      $asserton;
      scoreboard.reset_core();
      batch_beat = 0;
      if (!start_bit)
        start_seen_low = 1;
      acq_resync = 1;
    end
  endtask

  task automatic set_input_reset(input bit active);
    avoid_edges();
    if (active) begin
      acq_rst_n = 1'b0;
      if (!input_resetting && rst_n) begin
        scoreboard.reset_input(beats_accepted);
        check_scoreboard();
      end
      input_resetting = 1;
      accepted_packet = new();
    end else begin
      acq_rst_n = 1'b1;
      acq_resync = 1;
    end
  endtask

  task automatic set_test_reset(input bit active);
    if (active) begin
      jtag_trst_n = 1'b0;
      request_toggle = 0;
      request_clears = 0;
      start_bit = 0;
      if (rst_n)
        start_seen_low = 1;
    end else begin
      jtag_trst_n = 1'b1;
    end
  endtask

  // Each reset pin low for the given time, starting together or apart
  task automatic pulse_resets(input bit core, input bit input_side, input bit test,
                              input real length_ns, input real stagger_ns);
    if (core)
      set_core_reset(1);
    if (stagger_ns > 0.0)
      #(stagger_ns * 1ns);
    if (input_side)
      set_input_reset(1);
    if (test)
      set_test_reset(1);
    #(length_ns * 1ns);
    if (core)
      set_core_reset(0);
    if (stagger_ns > 0.0)
      #(stagger_ns * 1ns);
    if (input_side)
      set_input_reset(0);
    if (test)
      set_test_reset(0);
  endtask

  task automatic at_phase(input bit of_core_clock, input real fraction);
    if (of_core_clock) begin
      @(posedge clk);
      #(fraction * clk_period_ns * 1ns);
    end else begin
      @(posedge acq_clk);
      #(fraction * ACQ_PERIOD_NS * 1ns);
    end
  endtask

  // Stimulus
  function automatic rasterizer_packet waveform_packet(waveform_t samples, int beats);
    rasterizer_packet packet;
    beat_t beat;
    packet = new();
    for (int k = 0; k < beats; k++) begin
      beat.data = (k < BEATS_PER_WAVEFORM) ? samples[k*BEAT_WIDTH +: BEAT_WIDTH] : random_bits();
      beat.user = (k == 0) ? 1'b0 : 1'($urandom);
      beat.last = (k == beats - 1);
      packet.beats.push_back(beat);
    end
    return packet;
  endfunction

  function automatic rasterizer_packet config_packet(int length, int offset, bit clear, int beats);
    rasterizer_packet packet;
    beat_t beat;
    packet = new();
    for (int k = 0; k < beats; k++) begin
      beat.data = random_bits();
      beat.user = (k == 0) ? 1'b1 : 1'($urandom);
      beat.last = (k == beats - 1);
      if (k == 0) begin
        beat.data[8:0] = 9'(length);
        beat.data[24:16] = 9'(offset);
        beat.data[32] = clear;
      end
      packet.beats.push_back(beat);
    end
    return packet;
  endfunction

  // A waveform packet of one beat, which is dropped and counted
  function automatic rasterizer_packet one_beat_waveform();
    rasterizer_packet packet;
    packet = new();
    packet.beats.push_back('{user: 1'b0, last: 1'b1, data: random_bits()});
    return packet;
  endfunction

  // The first beats of a waveform, with no tlast
  function automatic rasterizer_packet partial_waveform(int beats);
    rasterizer_packet packet;
    packet = waveform_packet(random_waveform(), BEATS_PER_WAVEFORM);
    while (packet.beats.size() > beats)
      void'(packet.beats.pop_back());
    return packet;
  endfunction

  function automatic waveform_t virus_waveform();
    waveform_t samples;
    for (int c = 0; c < SAMPLES_PER_WAVEFORM; c++)
      samples[c*SAMPLE_WIDTH +: SAMPLE_WIDTH] = (c % 2 == 1) ? 8'd255 : 8'd0;
    return samples;
  endfunction

  function automatic waveform_t random_waveform();
    waveform_t samples;
    int level;
    int step;
    int shape;
    shape = $urandom_range(5);
    level = $urandom_range(255);
    step = $urandom_range(1, 48);
    for (int c = 0; c < SAMPLES_PER_WAVEFORM; c++) begin
      case (shape)
        0: level = level + $urandom_range(2 * step) - step;
        1: level = level;
        2: level = (c % 2 == 1) ? 255 - level : level;
        3: level = $urandom_range(255);
        4: level = level + ((c % 64 < 32) ? step / 8 + 1 : -(step / 8 + 1));
        default: level = (c % 7 < 3) ? $urandom_range(8) : 247 + $urandom_range(8);
      endcase
      if (level < 0)
        level = 0;
      if (level > 255)
        level = 255;
      samples[c*SAMPLE_WIDTH +: SAMPLE_WIDTH] = 8'(level);
    end
    return samples;
  endfunction

  function automatic int random_offset();
    case ($urandom_range(3))
      0: return 0;
      1: return $urandom_range(64) - 32;
      2: return $urandom_range(255) - 128;
      default: return $urandom_range(511) - 256;
    endcase
  endfunction

  function automatic void send(rasterizer_packet packet);
    acq_packets.push_back(packet);
  endfunction

  function automatic void send_waveforms(int count);
    repeat (count)
      send(waveform_packet(random_waveform(), BEATS_PER_WAVEFORM));
  endfunction

  function automatic void send_batch(int length, int offset);
    send(config_packet(length, offset, 0, 1));
    send_waveforms(length);
  endfunction

  // Waiting
  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_sent();
    longint progress;
    longint accepted;
    progress = clk_cycle;
    accepted = beats_accepted;
    while (acq_packets.size() > 0 || acq_tvalid === 1'b1) begin
      @(posedge clk);
      if (beats_accepted != accepted || hist_tvalid === 1'b1 || self_test_running) begin
        progress = clk_cycle;
        accepted = beats_accepted;
      end
      if (clk_cycle - progress > PROGRESS_CYCLES_MAX)
        fail_now($sformatf("input stuck: %0d packets not taken, acq_tready %b", acq_packets.size(), acq_tready));
    end
  endtask

  task automatic wait_tlast_count(input int count);
    longint progress;
    progress = clk_cycle;
    while (tlast_count < count) begin
      @(posedge clk);
      if (hist_tvalid === 1'b1 || self_test_running)
        progress = clk_cycle;
      if (clk_cycle - progress > PROGRESS_CYCLES_MAX)
        fail_now($sformatf("no output for %0d cycles while %0d more batches are due",
                           PROGRESS_CYCLES_MAX, count - tlast_count));
    end
  endtask

  // Everything sent has come out, and the output has stayed quiet
  task automatic wait_quiet();
    longint idle_since;
    longint progress;
    wait_sent();
    idle_since = clk_cycle;
    progress = clk_cycle;
    forever begin
      @(posedge clk);
      if (hist_tvalid === 1'b1 || self_test_running)
        progress = clk_cycle;
      if (hist_tvalid === 1'b1 || scoreboard.fewest_pending() > 0)
        idle_since = clk_cycle;
      if (clk_cycle - idle_since >= QUIET_CYCLES)
        break;
      if (clk_cycle - progress > PROGRESS_CYCLES_MAX)
        fail_now($sformatf("no output for %0d cycles while the model expects %0d batches (%s)",
                           PROGRESS_CYCLES_MAX, scoreboard.fewest_pending(), scoreboard.outcomes[0].describe()));
    end
    if (!scoreboard.settle())
      fail_now(scoreboard.failure);
  endtask

  task automatic finish_pass();
    wait_quiet();
    $display("%0.3f ns: %0d beats in %0d batches checked, %0d packets accepted, %0d self-tests passed",
             now_ns(), scoreboard.beats_checked, scoreboard.batches_checked, packets_accepted, self_tests_passed);
    $display("BENCH PASS");
    $finish;
  endtask

  // Power-up: every reset low, clocks running, then released in turn
  task automatic start_up();
    #(20ns);
    set_test_reset(0);
    set_core_reset(0);
    set_input_reset(0);
    wait_cycles(20);
    if (tck_running)
      tap_reset_by_tms();
  endtask

  // Until a batch that begins after the given number of hist_tlast has had this many beats taken
  task automatic wait_output(input int tlasts_before, input int beats);
    longint progress;
    progress = clk_cycle;
    while (tlast_count < tlasts_before || (tlast_count == tlasts_before && batch_beat < beats)) begin
      @(posedge clk);
      if (hist_tvalid === 1'b1 || self_test_running)
        progress = clk_cycle;
      if (clk_cycle - progress > PROGRESS_CYCLES_MAX)
        fail_now($sformatf("no output for %0d cycles while waiting for beat %0d of batch %0d",
                           PROGRESS_CYCLES_MAX, beats, tlasts_before + 1));
    end
  endtask

  // Power-virus workload: every span covers every bin, input always waiting, output always taken
  task automatic test_workload();
    int batches;
    batches = 3;
    hist_ready_percent = 100;
    acq_gap_percent = 0;
    start_up();
    send(config_packet(MAX_BATCH, 0, 0, 1));
    repeat (batches * MAX_BATCH)
      send(waveform_packet(virus_waveform(), BEATS_PER_WAVEFORM));
    wait_tlast_count(batches);
    foreach (batch_cycles[i])
      if (batch_cycles[i] != BATCH_CYCLES)
        fail_now($sformatf("batch %0d took %0d cycles from hist_tlast to hist_tlast, expected %0d",
                           i + 2, batch_cycles[i], BATCH_CYCLES));
    $display("FIGURE batch_cycles %0d", batch_cycles[batch_cycles.size() - 1]);
    finish_pass();
  endtask

  // Random traffic with lengths 1, 200 and 256 under back-pressure, and changes while the writer is ahead
  task automatic test_random();
    start_up();
    hist_ready_percent = $urandom_range(60, 95);
    acq_gap_percent = $urandom_range(0, 50);
    send(config_packet(1, random_offset(), 0, 1));
    send_waveforms(1);
    send(config_packet(200, random_offset(), 0, 1));
    send_waveforms(120);
    send(config_packet(MAX_BATCH, random_offset(), 0, 1));
    send_waveforms(80);
    send_waveforms(130);
    send(config_packet($urandom_range(1, MAX_BATCH), random_offset(), 0, 1));
    send_waveforms(MAX_BATCH - 130);
    wait_output(1, 1000);
    hist_ready_percent = $urandom_range(60, 95);
    acq_gap_percent = $urandom_range(0, 50);
    wait_output(2, 1000);
    hist_ready_percent = $urandom_range(60, 95);
    wait_quiet();
    check_status();
    finish_pass();
  endtask

  // Both halves busy: a batch of one waveform being read and another complete
  task automatic fill_both_halves(input int waveforms, input int offset);
    send(config_packet(1, offset, 0, 1));
    send_waveforms(waveforms);
    wait_sent();
    wait_cycles(64);
  endtask

  // Offers beats of a waveform while the parser waits for a free half
  task automatic hold_in_fifo(input int beats, input bit last);
    longint earlier;
    rasterizer_packet packet;
    earlier = beats_accepted;
    if (beats > FIFO_DEPTH) begin
      send(waveform_packet(random_waveform(), BEATS_PER_WAVEFORM));
      while (acq_ready_low_edges < 24) begin
        @(posedge acq_clk);
        if (beats_accepted - earlier > HELD_BEATS_MAX)
          fail_now($sformatf("%0d beats accepted while the parser waits, more than %0d",
                             beats_accepted - earlier, HELD_BEATS_MAX));
        if (beats_accepted - earlier >= BEATS_PER_WAVEFORM)
          fail_now("acq_tready never fell with both halves busy");
      end
      if (beats_accepted - earlier < FIFO_DEPTH)
        fail_now($sformatf("acq_tready fell after %0d beats, before the FIFO was full", beats_accepted - earlier));
    end else if (beats > 0) begin
      packet = waveform_packet(random_waveform(), beats);
      packet.beats[beats - 1].last = last;
      send(packet);
      repeat (4 * beats + 16)
        @(posedge acq_clk);
      if (beats_accepted - earlier != beats)
        fail_now($sformatf("%0d of %0d beats accepted with room in the FIFO", beats_accepted - earlier, beats));
    end
  endtask

  // The fraction of a clock period at which a reset starts, spread over the period
  function automatic real sweep(int index, real step);
    return index * step + 0.03 - $floor(index * step + 0.03);
  endfunction

  // rst_n alone at every FIFO occupancy, with an access on each port in the first cycle after it
  task automatic test_reset_core();
    int offset;
    start_up();
    hist_ready_percent = 100;
    acq_gap_percent = 0;
    offset = random_offset();
    fill_both_halves(2, offset);
    for (int occupancy = 0; occupancy <= FIFO_DEPTH + 1; occupancy++) begin
      hist_ready_percent = (occupancy % 3 == 2) ? 0 : 100;
      hold_in_fifo(occupancy, 0);

      // Copies of the configuration, one more than the reset can catch
      acq_hold = 1;
      offset = random_offset();
      repeat (RESET_ENTRY_EDGES + 1)
        send(config_packet(1, offset, 0, 1));
      send_waveforms(1);
      at_phase(occupancy % 2 == 1, sweep(occupancy, 0.137));
      set_core_reset(1);
      acq_hold = 0;
      hist_ready_percent = 100;
      #(((occupancy % 3 == 0) ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + $urandom_range(40)) * 1ns);
      set_core_reset(0);
      wait_output(tlast_count, 100 + $urandom_range(200));
      if (occupancy % 4 == 1)
        check_status();
      if (occupancy <= FIFO_DEPTH)
        fill_both_halves(1, offset);
    end
    wait_quiet();
    check_status();
    finish_pass();
  endtask

  // acq_rst_n alone: in a collecting batch, at every FIFO occupancy, and just after whole waveforms
  task automatic test_reset_input();
    start_up();
    hist_ready_percent = 100;
    acq_gap_percent = 0;

    // The collecting batch goes on with the next waveform after the reset
    send(config_packet(3, random_offset(), 0, 1));
    send_waveforms(5);
    wait_sent();
    wait_cycles(40);
    hold_in_fifo(7, 0);
    at_phase(0, 0.5);
    set_input_reset(1);
    #(RESET_MINIMUM_NS * 1ns);
    set_input_reset(0);
    send_waveforms(1);
    wait_sent();
    wait_cycles(64);

    // Both halves busy now, so the beats wait in the FIFO
    for (int occupancy = 0; occupancy <= FIFO_DEPTH + 1; occupancy++) begin
      hold_in_fifo(occupancy, 0);
      acq_hold = 1;
      send(partial_waveform($urandom_range(1, FIFO_DEPTH)));
      at_phase(occupancy % 2 == 1, sweep(occupancy, 0.191));
      set_input_reset(1);
      acq_hold = 0;
      #(((occupancy % 3 == 0) ? RESET_MINIMUM_NS : RESET_MINIMUM_NS + $urandom_range(40)) * 1ns);
      set_input_reset(0);
      repeat (40)
        @(posedge acq_clk);

      // The beats taken after the reset start a packet that the next reset drops
      set_input_reset(1);
      #(RESET_MINIMUM_NS * 1ns);
      set_input_reset(0);
      repeat (8)
        @(posedge acq_clk);
    end
    wait_quiet();

    // A reset just after whole waveforms were accepted may lose the latest of them
    send(config_packet(2, random_offset(), 0, 1));
    send_waveforms(2);
    wait_sent();
    repeat ($urandom_range(0, 3))
      @(posedge acq_clk);
    set_input_reset(1);
    #((RESET_MINIMUM_NS + 3.0) * 1ns);
    set_input_reset(0);
    send_waveforms(2);
    wait_quiet();
    check_status();
    finish_pass();
  endtask

  task automatic test_step();
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // jtag_trst_n in mid-traffic, during a scan and during a self-test; the registers of the TAP
  task automatic test_reset_test();
    logic [63:0] value;
    logic [3:0] codes[5];
    logic busy;
    logic done;
    start_up();
    hist_ready_percent = 100;
    acq_gap_percent = 0;

    // Registers and their lengths: the bits shifted in come out after exactly the register
    check_idcode();
    tap_dr(IDCODE_LENGTH + 8, 64'hA5, value);
    if (value[31:0] !== IDCODE_VALUE || value[39:32] !== 8'hA5)
      fail_now($sformatf("IDCODE scan of 40 bits reads %h", value[39:0]));
    tap_ir(IR_IDCODE);
    tap_dr(IDCODE_LENGTH + 8, 64'h5A, value);
    if (value[31:0] !== IDCODE_VALUE || value[39:32] !== 8'h5A)
      fail_now($sformatf("IDCODE after an IR scan reads %h", value[39:0]));
    codes = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b0111, 4'b0011};
    foreach (codes[i]) begin
      tap_ir(codes[i]);
      tap_dr(9, 64'h1B5, value);
      if (value[0] !== 1'b0 || value[8:1] !== 8'hB5)
        fail_now($sformatf("instruction %b: 9-bit scan reads %h, expected BYPASS", codes[i], value[8:0]));
    end
    tap_ir(IR_MBIST_CTRL);
    tap_dr(9, 64'h0FE, value);
    if (value[0] !== 1'b0 || value[8:1] !== 8'hFE)
      fail_now($sformatf("MBIST_CTRL 9-bit scan reads %h", value[8:0]));
    tap_ir(IR_MBIST_STATUS);
    tap_dr(MBIST_STATUS_LENGTH + 8, 64'h96, value);
    if (value[17:0] !== 18'h0 || value[25:18] !== 8'h96)
      fail_now($sformatf("MBIST_STATUS 26-bit scan reads %h", value[25:0]));
    tap_ir(IR_STATUS);
    tap_idle(4);
    tap_dr(STATUS_LENGTH + 8, 64'hC3, value);
    if (value[0] !== 1'b1 || value[48:1] !== 48'h0 || value[56:49] !== 8'hC3)
      fail_now($sformatf("STATUS 57-bit scan reads %h", value[56:0]));
    tap_ir(IR_STATUS_CLEAR);
    tap_idle(4);
    tap_dr(STATUS_LENGTH + 8, 64'h3C, value);
    if (value[0] !== 1'b1 || value[48:1] !== 48'h0 || value[56:49] !== 8'h3C)
      fail_now($sformatf("STATUS_CLEAR 57-bit scan reads %h", value[56:0]));
    scoreboard.counts_cleared();

    // Eight beats of a waveform wait in the FIFO, one more before each reset
    fill_both_halves(2, random_offset());
    for (int occupancy = 0; occupancy <= FIFO_DEPTH; occupancy++) begin
      if (occupancy > 0)
        hold_in_fifo(1, 0);
      tap_ir((occupancy % 2 == 1) ? IR_STATUS : IR_BYPASS);
      at_phase(occupancy % 2 == 1, sweep(occupancy, 0.11));
      pulse_resets(0, 0, 1, (occupancy % 2 == 1) ? TRST_MINIMUM_NS : TRST_MINIMUM_NS + 7.0, 0.0);
      test_step();
      check_idcode();
    end

    // jtag_trst_n during a self-test, which waits for the batches in the buffer, then runs on
    write_start(1);
    tap_idle(30);
    read_self_test(busy, done);
    pulse_resets(0, 0, 1, TRST_MINIMUM_NS, 0.0);
    test_step();
    read_self_test(busy, done);
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail_now("MBIST_CTRL not cleared by jtag_trst_n");

    // jtag_trst_n in the middle of a DR scan
    tap_ir(IR_STATUS);
    tap_idle(4);
    fork
      begin
        logic tdo;
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        repeat (20)
          tap_step(1'b0, 1'b1, tdo);
      end
      begin
        #(TCK_PERIOD_NS * 12.3 * 1ns);
        set_test_reset(1);
      end
    join
    #(TRST_MINIMUM_NS * 1ns);
    set_test_reset(0);
    test_step();
    check_idcode();

    // The rest of the waveform held in the FIFO, taken after the self-test
    send(waveform_packet(random_waveform(), BEATS_PER_WAVEFORM - FIFO_DEPTH));
    run_self_test_to_done();
    wait_quiet();
    check_status();
    finish_pass();
  endtask

  // Resets at their minimum length, alone and together, at every phase of both clocks
  task automatic keep_traffic_going(input longint until_cycle);
    while (clk_cycle < until_cycle) begin
      if (acq_packets.size() < 3) begin
        if ($urandom_range(3) == 0)
          send(config_packet($urandom_range(1, 3), random_offset(), 0, 1));
        else
          send_waveforms(1);
      end
      @(posedge acq_clk);
    end
  endtask

  task automatic test_reset_minimum();
    bit core;
    bit input_side;
    bit test;
    real stagger;
    start_up();
    hist_ready_percent = 80;
    acq_gap_percent = 20;
    send(config_packet(2, random_offset(), 0, 1));
    for (int round = 0; round < 40; round++) begin
      keep_traffic_going(clk_cycle + 100 + $urandom_range(300));
      case (round % 5)
        0: {core, input_side, test} = 3'b100;
        1: {core, input_side, test} = 3'b010;
        2: {core, input_side, test} = 3'b110;
        3: {core, input_side, test} = 3'b111;
        default: {core, input_side, test} = 3'b001;
      endcase
      stagger = (round % 10 >= 5 && core && input_side) ? $urandom_range(1, 6000) / 1000.0 : 0.0;
      at_phase(round % 2 == 1, ((round / 2) % 8) / 8.0 + $urandom_range(100) / 1000.0);
      pulse_resets(core, input_side, test, (test && !core && !input_side) ? TRST_MINIMUM_NS : RESET_MINIMUM_NS,
                   stagger);
      if (test) begin
        test_step();
        check_idcode();
      end
      if (core)
        send(config_packet(2, random_offset(), 0, 1));
    end
    keep_traffic_going(clk_cycle + 500);
    wait_quiet();
    check_status();
    finish_pass();
  endtask

  // Malformed packets, with the STATUS counters read back
  task automatic test_malformed();
    start_up();
    hist_ready_percent = 90;
    acq_gap_percent = 15;
    send(config_packet(4, 7, 0, 1));
    send_waveforms(1);
    send(waveform_packet(random_waveform(), 5));
    send_waveforms(1);
    send(waveform_packet(random_waveform(), 20));
    send(config_packet(10, -50, 1, 2));
    send_waveforms(1);
    send(config_packet(0, 30, 0, 1));
    send(config_packet(MAX_BATCH + 1, 30, 1, 1));
    send(config_packet(511, -30, 0, 1));
    send(waveform_packet(random_waveform(), 1));
    send(waveform_packet(random_waveform(), 15));
    send(waveform_packet(random_waveform(), 17));
    send(waveform_packet(random_waveform(), 32));
    send(config_packet(3, -20, 1, 3));
    send_waveforms(1);
    wait_sent();
    wait_cycles(200);
    check_status();

    send(config_packet(MAX_BATCH + 3, 0, 0, 1));
    send(config_packet(5, 100, 0, 2));
    send(config_packet(2, -256, 0, 1));
    send_waveforms(1);
    send(waveform_packet(random_waveform(), 17));
    send_waveforms(1);
    wait_quiet();
    check_status();
    finish_pass();
  endtask

  // Clear while collecting, with a full batch waiting, while reading, and at the reader's start
  task automatic test_clear();
    int tlasts;
    start_up();
    hist_ready_percent = 100;
    acq_gap_percent = 5;

    // Collecting
    send(config_packet(20, 3, 0, 1));
    send_waveforms(7);
    send(config_packet(64, -5, 1, 1));
    wait_sent();
    wait_cycles(200);

    // A full batch waiting behind the one being read
    tlasts = tlast_count;
    send_waveforms(128);
    wait_output(tlasts, 300);
    wait_sent();
    send(config_packet(64, -5, 1, 1));
    wait_sent();

    // Reading only
    wait_cycles(200);
    send(config_packet(64, 12, 1, 1));
    wait_sent();

    // A full batch waiting while the output is held
    hist_ready_percent = 0;
    send_waveforms(64);
    wait_sent();
    wait_cycles(300);
    send(config_packet(64, 12, 1, 1));
    wait_sent();
    wait_cycles(300);
    hist_ready_percent = 70;
    wait_quiet();
    check_status();

    // Right after a batch completes, with the reader idle
    send_waveforms(64);
    send(config_packet(8, 40, 1, 1));
    wait_quiet();
    check_status();
    finish_pass();
  endtask

  // Self-test at each phase of traffic
  task automatic test_self_test();
    logic busy;
    logic done;
    int tlasts;
    start_up();
    hist_ready_percent = 100;
    acq_gap_percent = 10;
    read_self_test(busy, done);

    // Collecting
    send(config_packet(30, 4, 0, 1));
    send_waveforms(12);
    wait_sent();
    wait_cycles(100);
    write_start(1);
    run_self_test_to_done();
    write_start(0);

    // A full batch waiting behind the one being read
    tlasts = tlast_count;
    send(config_packet(40, -6, 0, 1));
    send_waveforms(80);
    wait_output(tlasts, 200);
    wait_sent();
    wait_cycles(100);
    write_start(1);
    read_self_test(busy, done);
    run_self_test_to_done();
    write_start(0);

    // Draining with hist_tready low and traffic still arriving; a second rising edge is ignored
    tlasts = tlast_count;
    send(config_packet(40, 9, 1, 1));
    send_waveforms(40);
    wait_output(tlasts, 100);
    acq_gap_percent = 40;
    hist_ready_percent = 0;
    send_waveforms(9);
    write_start(1);
    send_waveforms(3);
    write_start(0);
    write_start(1);
    repeat (2) begin
      tap_idle(40);
      read_self_test(busy, done);
      if (!busy || done)
        fail_now("self-test did not wait for the held output");
    end
    hist_ready_percent = 60;
    run_self_test_to_done();
    hist_ready_percent = 100;
    wait_quiet();
    check_status();
    finish_pass();
  endtask

  // A waveform whose words for the given macros carry a fault marker
  function automatic rasterizer_packet marked_waveform(int macro_even, int macro_odd);
    waveform_t samples;
    samples = random_waveform();
    samples[macro_even*WORD_WIDTH +: WORD_WIDTH] = fakeram_fault_pkg::MARKER_EVEN;
    samples[macro_odd*WORD_WIDTH +: WORD_WIDTH] = fakeram_fault_pkg::MARKER_ODD;
    return waveform_packet(samples, BEATS_PER_WAVEFORM);
  endfunction

  // A waveform cut short after word 3, with a fault marker in each of words 0 to 3
  function automatic rasterizer_packet cut_marked_waveform();
    waveform_t samples;
    samples = random_waveform();
    for (int macro = 0; macro < 4; macro++)
      samples[macro*WORD_WIDTH +: WORD_WIDTH] = (macro % 2 == 0) ? fakeram_fault_pkg::MARKER_EVEN
                                                                  : fakeram_fault_pkg::MARKER_ODD;
    return waveform_packet(samples, 8);
  endfunction

  // Self-test and resets: jtag_tck stopped through rst_n, faulty macros found, a start bit left at 1
  task automatic test_self_test_reset();
    logic busy;
    logic done;
    logic [63:0] value;
    hist_ready_percent = 100;
    acq_gap_percent = 5;

    // Power-up with jtag_tck stopped and jtag_trst_n low: nothing starts on its own. The first
    // waveform of each half marks macros 0 and 5, then 6 and 0, for a fault that only the
    // self-test sees.
    tck_running = 0;
    #(20ns);
    set_core_reset(0);
    set_input_reset(0);
    send(config_packet(1, random_offset(), 0, 1));
    send(marked_waveform(0, 5));
    send(config_packet(2, random_offset(), 0, 1));
    send(marked_waveform(6, 0));
    wait_output(0, 2000);
    set_test_reset(0);
    tck_running = 1;
    tap_reset_by_tms();
    read_self_test(busy, done);
    wait_quiet();

    // Collecting, with the faults on: exactly the marked macros fail, whichever half came first
    fakeram_fault_pkg::faults_on = 1'b1;
    fail_allowed = '{16'h4121, 16'h2141};
    write_start(1);
    run_self_test_to_done();
    read_self_test(busy, done);
    fakeram_fault_pkg::faults_on = 1'b0;

    // Idle, faults off: the next start clears the fail bits
    fail_allowed = '{16'h0000};
    write_start(0);
    write_start(1);
    run_self_test_to_done();

    // A start bit left at 1 through rst_n with jtag_tck stopped
    tck_running = 0;
    #(30ns);
    at_phase(1, 0.4);
    pulse_resets(1, 0, 0, RESET_MINIMUM_NS, 0.0);
    wait_cycles(2000);
    tck_running = 1;
    tap_idle(2);
    read_self_test(busy, done);
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, value);
    if (value[0] !== 1'b1)
      fail_now("MBIST_CTRL lost its start bit with jtag_tck stopped");

    // Start after a 0, then rst_n in the middle of the run
    write_start(0);
    write_start(1);
    tap_idle(60);
    read_self_test(busy, done);
    at_phase(0, 0.7);
    pulse_resets(1, 0, 0, RESET_MINIMUM_NS + 2.0, 0.0);
    tap_idle(4);
    read_self_test(busy, done);

    // A start bit still at 1 after rst_n starts nothing, and traffic finds the buffer empty
    write_start(1);
    send_batch(3, random_offset());
    tap_idle(100);
    read_self_test(busy, done);
    wait_quiet();
    check_status();

    // Words 0 to 3 of a waveform cut short reach macros 0 to 3 of its half and no others. Half B gets
    // one behind a batch of one in half A, and half A one after rst_n, so that no later word at
    // address 0 covers them. Every other macro last took a word without a marker, so the self-test
    // with faults on finds exactly macros 0 to 3 of each half.
    at_phase(1, 0.6);
    pulse_resets(1, 0, 0, RESET_MINIMUM_NS, 0.0);
    send_batch(1, random_offset());
    send(cut_marked_waveform());
    wait_sent();
    wait_cycles(100);
    at_phase(1, 0.2);
    pulse_resets(1, 0, 0, RESET_MINIMUM_NS, 0.0);
    send(cut_marked_waveform());
    wait_sent();
    wait_cycles(100);
    fakeram_fault_pkg::faults_on = 1'b1;
    fail_allowed = '{16'h0F0F};
    write_start(0);
    write_start(1);
    run_self_test_to_done();
    fakeram_fault_pkg::faults_on = 1'b0;
    fail_allowed = '{16'h0000};
    wait_quiet();
    check_status();
    finish_pass();
  endtask

  // The dropped-waveform count driven to its limit and beyond within one interval, cleared by
  // STATUS_CLEAR and counted again from zero, then cleared by rst_n
  task automatic check_dropped_waveforms(input int expected);
    check_status();
    if (int'(status_read[32:17]) != expected)
      fail_now($sformatf("STATUS reads %0d dropped waveforms, expected %0d", status_read[32:17], expected));
  endtask

  task automatic test_saturation();
    start_up();
    hist_ready_percent = 100;
    acq_gap_percent = 0;

    // The interval begins with a clear
    repeat (3)
      send(one_beat_waveform());
    send(config_packet(0, 0, 0, 1));
    wait_sent();
    wait_cycles(40);
    check_status_clear();

    repeat (COUNT_LIMIT - 4)
      send(one_beat_waveform());
    wait_sent();
    wait_cycles(40);
    check_dropped_waveforms(COUNT_LIMIT - 4);

    // Eight more, of which four find the count at its limit
    repeat (8)
      send(one_beat_waveform());
    wait_sent();
    wait_cycles(40);
    check_dropped_waveforms(COUNT_LIMIT);

    // Cleared at the limit, then counted from zero
    check_status_clear();
    repeat (5)
      send(one_beat_waveform());
    send(config_packet(MAX_BATCH + 1, 0, 0, 1));
    send(config_packet(4, 0, 0, 1));
    send_waveforms(1);
    send(config_packet(4, 0, 1, 1));
    wait_sent();
    wait_cycles(40);
    check_status();

    at_phase(1, 0.3);
    pulse_resets(1, 0, 0, RESET_MINIMUM_NS, 0.0);
    wait_cycles(20);
    check_dropped_waveforms(0);
    finish_pass();
  endtask

  // A batch discarded by a clear after its first waveform, a dropped configuration and a dropped
  // waveform, 19 beats in all, of which the last three are counted
  localparam int GROUP_BEATS = BEATS_PER_WAVEFORM + 3;

  function automatic void send_counted_group();
    send_waveforms(1);
    send(config_packet(MAX_BATCH, random_offset(), 1, 1));
    send(config_packet(0, random_offset(), 0, 1));
    send(one_beat_waveform());
  endfunction

  function automatic int group_beat(int kind);
    case (kind)
      KIND_DISCARD: return BEATS_PER_WAVEFORM;
      KIND_CONFIG: return BEATS_PER_WAVEFORM + 1;
      default: return BEATS_PER_WAVEFORM + 2;
    endcase
  endfunction

  task automatic wait_counted();
    wait_sent();
    while (!counts_settled())
      @(posedge clk);
  endtask

  // The given rising edge of clk after a time, from the bench's own clock
  function automatic real clk_edge_after(real time_ns, int edge_number);
    real first;
    first = $floor((time_ns - clk_phase_ns) / clk_period_ns) + 1.0;
    return clk_phase_ns + (first + edge_number - 1) * clk_period_ns;
  endfunction

  // The snapshot of a load is taken at the third core edge after Update-IR, and a counted packet
  // reaches its counter at the fifth core edge after the FIFO takes its last beat, one acq_clk
  // period after the pins do. These hold in zero-delay simulation and serve only to place packets.
  function automatic real counted_edge(real accepted_ns);
    return clk_edge_after(accepted_ns + ACQ_PERIOD_NS, 5);
  endfunction

  // A load with one packet of the given kind reaching its counter at the given core edge from the
  // snapshot edge, in a stream of three groups. The stream is placed by the bench's own clocks,
  // so the check does not depend on where it lands.
  task automatic placed_load(input logic [3:0] code, input int kind, input int offset);
    real update_ns;
    real target_ns;
    real accepted_ns;
    real queue_ns;
    int waits;
    bit found;
    if (acq_packets.size() != 0 || acq_tvalid === 1'b1)
      fail_now("bench error: traffic left over before a placed load");
    @(negedge jtag_tck);
    found = 0;
    for (waits = 0; waits < 16 && !found; waits++) begin
      update_ns = now_ns() + (10 + waits) * TCK_PERIOD_NS;
      target_ns = clk_edge_after(update_ns, 3) + offset * clk_period_ns;
      accepted_ns = acq_phase_ns + $ceil((target_ns - 8.0 - acq_phase_ns) / ACQ_PERIOD_NS) * ACQ_PERIOD_NS;
      while (!found && accepted_ns < target_ns - 3.0) begin
        if (counted_edge(accepted_ns) > target_ns - clk_period_ns / 4.0 &&
            counted_edge(accepted_ns) < target_ns + clk_period_ns / 4.0)
          found = 1;
        else
          accepted_ns += ACQ_PERIOD_NS;
      end
    end
    waits--;
    if (!found)
      fail_now("bench error: no acq_clk edge places the packet");
    queue_ns = accepted_ns - (GROUP_BEATS + group_beat(kind) + 1) * ACQ_PERIOD_NS - ACQ_PERIOD_NS / 4.0;
    fork
      begin
        #((queue_ns - now_ns()) * 1ns);
        repeat (3)
          send_counted_group();
      end
    join_none
    tap_idle(waits);
    check_followed(code);
    if (status_load_ns < update_ns - 0.001 || status_load_ns > update_ns + 0.001)
      fail_now("bench error: Update-IR not where the stream expects it");
    found = 0;
    foreach (counted_times[i])
      if (counted_kinds[i] == kind && counted_times[i] > accepted_ns - 0.01 && counted_times[i] < accepted_ns + 0.01)
        found = 1;
    if (!found)
      fail_now($sformatf("bench error: no packet of kind %0d accepted at %0.3f ns", kind, accepted_ns));
  endtask

  // Each kind at the snapshot edge of STATUS_CLEAR and at the two edges after it, then one kind
  // after another over a whole group from six edges before, with STATUS between
  task automatic sweep_status_loads();
    for (int offset = 0; offset <= 2; offset++)
      for (int kind = 0; kind < STATUS_KINDS; kind++)
        placed_load(IR_STATUS_CLEAR, kind, offset);
    for (int step = 0; step < GROUP_BEATS * ACQ_PERIOD_NS / clk_period_ns + 1; step++) begin
      placed_load(IR_STATUS_CLEAR, step % STATUS_KINDS, step - 6);
      if (step % 3 == 1)
        placed_load(IR_STATUS, $urandom_range(STATUS_KINDS - 1), $urandom_range(8) - 3);
    end
  endtask

  // The request toggle and the clear qualifier brought to the given state by loads never scanned
  task automatic set_request(input bit toggle, input bit clears);
    if (request_toggle == toggle && request_clears == clears)
      return;
    if (request_toggle == toggle)
      load_unread(($urandom_range(1) == 0) ? IR_STATUS : IR_STATUS_CLEAR);
    load_unread(clears ? IR_STATUS_CLEAR : IR_STATUS);
  endtask

  // rst_n, jtag_trst_n or both at their minimum length, starting at the given time after the
  // Update-IR of a STATUS_CLEAR, from random counts and the given request toggle and clear qualifier
  task automatic reset_in_clear(input bit core, input bit test, input real offset_ns, input int start);
    int pending[STATUS_KINDS];
    int counts[STATUS_KINDS];
    logic [3:0] code;
    bit kept;
    bit cleared;

    // Start state, then random counts of each kind
    wait_counted();
    set_request(start[1], start[0]);
    repeat ($urandom_range(1, 3))
      send(config_packet(($urandom_range(1) == 0) ? 0 : $urandom_range(MAX_BATCH + 1, 511), random_offset(), 0, 1));
    repeat ($urandom_range(1, 3))
      send(one_beat_waveform());
    repeat ($urandom_range(1, 2)) begin
      send_waveforms(1);
      send(config_packet(MAX_BATCH, random_offset(), 1, 1));
    end
    wait_counted();
    for (int kind = 0; kind < STATUS_KINDS; kind++)
      pending[kind] = counted_total[kind] - cleared_total[kind];

    fork
      tap_ir(IR_STATUS_CLEAR);
      begin
        wait (tap_state == EXIT1_IR);
        #((1.5 * TCK_PERIOD_NS + offset_ns) * 1ns);
        pulse_resets(core, 0, test, core ? RESET_MINIMUM_NS : TRST_MINIMUM_NS, 0.0);
      end
    join

    // An access in the first cycle after the reset, and after rst_n packets from its first cycle
    if (core)
      send_counted_group();
    if (test)
      test_step();
    code = ($urandom_range(1) == 0) ? IR_STATUS : IR_STATUS_CLEAR;
    read_status(code, counts);
    if (core) begin
      check_counted(code, status_load_ns, counts);
      if (test)
        $display("%0.3f ns: rst_n and jtag_trst_n %0.2f ns from Update-IR of STATUS_CLEAR", now_ns(), offset_ns);
      else
        $display("%0.3f ns: rst_n %0.2f ns from Update-IR of STATUS_CLEAR", now_ns(), offset_ns);
      return;
    end

    // After jtag_trst_n alone the three counts were either cleared or kept, and that is fixed once
    // the reset comes before Update-IR or after the clearing edge
    kept = 1;
    cleared = 1;
    for (int kind = 0; kind < STATUS_KINDS; kind++) begin
      kept &= counts[kind] == pending[kind];
      cleared &= counts[kind] == 0;
    end
    if (!kept && !cleared)
      fail_now($sformatf("%s after jtag_trst_n reads %0d/%0d/%0d, expected %0d/%0d/%0d or all cleared",
                         status_name(code), counts[KIND_CONFIG], counts[KIND_WAVEFORM], counts[KIND_DISCARD],
                         pending[KIND_CONFIG], pending[KIND_WAVEFORM], pending[KIND_DISCARD]));
    if (offset_ns < 0.0 && !kept)
      fail_now("counters cleared although jtag_trst_n came before Update-IR of STATUS_CLEAR");
    if (offset_ns > 5.0 * clk_period_ns && !cleared)
      fail_now("counters not cleared although jtag_trst_n came after the clearing edge");
    if (cleared)
      $display("%0.3f ns: jtag_trst_n %0.2f ns from Update-IR of STATUS_CLEAR, counts cleared", now_ns(), offset_ns);
    else
      $display("%0.3f ns: jtag_trst_n %0.2f ns from Update-IR of STATUS_CLEAR, counts kept", now_ns(), offset_ns);
    if (cleared)
      for (int kind = 0; kind < STATUS_KINDS; kind++)
        cleared_total[kind] += pending[kind];
    if (code == IR_STATUS_CLEAR)
      for (int kind = 0; kind < STATUS_KINDS; kind++)
        cleared_total[kind] += counts[kind];
  endtask

  // STATUS_CLEAR against the packets counted at the ports: loads swept over a stream of counted
  // packets, mixed with STATUS, then minimum resets in each cycle of a clearing handshake
  task automatic test_status_clear();
    int steps;
    int first_state;
    start_up();
    hist_ready_percent = 100;
    acq_gap_percent = 0;
    counts_followed = 1;

    // With no packet in flight the last reading makes the sum exact
    sweep_status_loads();
    wait_counted();
    check_followed(IR_STATUS_CLEAR);
    $display("%0.3f ns: STATUS_CLEAR readings add up to the %0d/%0d/%0d counted packets", now_ns(),
             cleared_total[KIND_CONFIG], cleared_total[KIND_WAVEFORM], cleared_total[KIND_DISCARD]);

    // From one core cycle before Update-IR to six after it, and one to four jtag_tck cycles after it.
    // rst_n alone starts from twelve core cycles before, so that Update-IR falls inside the reset.
    // The start states of toggle and qualifier take turns, and jtag_trst_n alone before Update-IR
    // sees all four.
    steps = 0;
    first_state = $urandom_range(3);
    for (int cycle = -12; cycle <= 10; cycle++)
      for (int resets = 1; resets <= 3; resets++) begin
        bit core;
        bit test;
        real offset_ns;
        core = resets[0];
        test = resets[1];
        if (cycle < -1 && test)
          continue;
        repeat ((cycle == -1 && !core) ? 4 : 1) begin
          if (cycle <= 6)
            offset_ns = (cycle + 0.1 + $urandom_range(80) / 100.0) * clk_period_ns;
          else
            offset_ns = (cycle - 6) * TCK_PERIOD_NS + $urandom_range(80) / 100.0 * clk_period_ns;
          reset_in_clear(core, test, offset_ns, (first_state + steps) % 4);
          steps++;
        end
      end
    $display("%0.3f ns: %0d resets in a clearing handshake", now_ns(), steps);

    wait_counted();
    check_followed(IR_STATUS_CLEAR);
    counts_followed = 0;
    finish_pass();
  endtask

  // Watchdog
  task automatic watchdog();
    #(watchdog_ns * 1ns);
    fail_now($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_input": test_reset_input();
      "reset_test": test_reset_test();
      "reset_minimum": test_reset_minimum();
      "malformed": test_malformed();
      "clear": test_clear();
      "self_test": test_self_test();
      "self_test_reset": test_self_test_reset();
      "saturation": test_saturation();
      "status_clear": test_status_clear();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = DEFAULT_CLK_PERIOD_NS;
    void'($urandom(seed));
    watchdog_ns = 150000.0;

    clk_phase_ns = $urandom_range(999) / 1000.0 * clk_period_ns;
    acq_phase_ns = $urandom_range(999) / 1000.0 * ACQ_PERIOD_NS;
    tck_phase_ns = $urandom_range(999) / 1000.0 * TCK_PERIOD_NS;
    tck_running = 1;
    $display("test %s seed %0d: clk %0.6f ns, phases %0.3f/%0.3f/%0.3f ns",
             test_name, seed, clk_period_ns, clk_phase_ns, acq_phase_ns, tck_phase_ns);

    scoreboard = new();
    accepted_packet = new();
    acq_beat = 0;
    acq_gap_percent = 0;
    acq_hold = 0;
    acq_resync = 0;
    input_resetting = 1;
    beats_accepted = 0;
    packets_accepted = 0;
    acq_edges_in_reset = 0;
    acq_edges_released = 0;
    acq_ready_low_edges = 0;
    acq_ready_high_edges = 0;
    acq_edges_since_accept = 0;
    entry_watched = 0;
    hist_ready_percent = 100;
    clk_cycle = 0;
    core_edges_in_reset = 0;
    core_edges_released = 0;
    link_edges_released = 0;
    read_side_exit_time = 0;
    acq_edges_running = 0;
    held_valid = 0;
    held_data = '0;
    held_last = 0;
    beats_taken = 0;
    last_tlast_cycle = 0;
    last_tlast_time = 0;
    last_valid_time = 0;
    tlast_count = 0;
    batch_beat = 0;
    gap_in_batch = 0;
    start_bit = 0;
    start_seen_low = 0;
    self_test_running = 0;
    self_test_done = 0;
    self_test_start_time = 0;
    self_tests_passed = 0;
    fail_allowed = '{16'h0000};
    tap_state = TEST_LOGIC_RESET;
    tap_negedge_time = 0;
    tap_capture_time = 0;
    tap_update_time = 0;
    status_load_ns = 0.0;
    instruction_loading = IR_IDCODE;
    request_toggle = 0;
    request_clears = 0;
    counts_followed = 0;
    counted_total = '{default: 0};
    cleared_total = '{default: 0};

    clk = 1'b0;
    acq_clk = 1'b0;
    jtag_tck = 1'b0;
    rst_n = 1'b1;
    acq_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    acq_tvalid = 1'b0;
    acq_tdata = '0;
    acq_tuser = 1'b0;
    acq_tlast = 1'b0;
    hist_tready = 1'b1;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Power-up: every reset pin falls before the first clock edge
    $assertoff;
    #(0.001ns);
    rst_n = 1'b0;
    acq_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    clocks_set = 1;
    fork
      watchdog();
      run_test();
    join_none
  end

endmodule
