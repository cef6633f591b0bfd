// Crossing testbench of the test access port against mbist, corner_buffer and status_counters
`timescale 1ns / 1ps

module tap_crossing_tb;
  import rasterizer_pkg::*;

  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] STATUS = 4'b1010;
  localparam logic [3:0] STATUS_CLEAR = 4'b1011;
  localparam int MBIST_STATUS_LENGTH = 2 + MACROS;
  localparam int SNAPSHOT_WIDTH = 3 * STATUS_COUNT_WIDTH;
  localparam int STATUS_LENGTH = 1 + SNAPSHOT_WIDTH;
  localparam int CROSSING_WIDTH = 2 + MACROS + 2 + SNAPSHOT_WIDTH;

  // Times in ps
  localparam longint CORE_PERIOD = 941;
  localparam longint CORE_HIGH = 470;
  localparam longint CORE_LOW = CORE_PERIOD - CORE_HIGH;
  localparam int SKEW_LIMIT = 900;
  localparam int TCK_JITTER = 100;
  localparam longint HISTORY_SPAN = 2000000;

  // Self-tests per seed (+runs=N) and snapshots per status block
  localparam int RUNS_DEFAULT = 150;
  localparam int TAKES_PER_BLOCK = 6;

  typedef enum int {
    KIND_A, KIND_B_RESET, KIND_B_START, KIND_C_TAKE, KIND_C_RESET, KINDS
  } kind_t;

  // Readings each kind of trial must land while crossing bits are in flight
  localparam int FLIGHT_MINIMUM [KINDS] = '{90, 30, 20, 200, 25};
  localparam string KIND_NAME [KINDS] = '{"A self-test", "B reset after done", "B start after done",
                                         "C take", "C reset"};

  // Core
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          scan_en = 1'b0;
  logic                          traffic_idle = 1'b1;
  logic                          config_dropped = 1'b0;
  logic                          waveform_dropped = 1'b0;
  logic                          half_discarded = 1'b0;
  logic                          core_start = 1'b0;
  logic                          core_request = 1'b0;
  logic                          core_clear = 1'b0;
  logic                          mbist_request;
  logic                          mbist_active;
  logic [1:0]                    mbist_state;
  logic                          mbist_clear;
  logic                          mbist_enable;
  logic                          mbist_write;
  logic [ADDRESS_WIDTH-1:0]      mbist_address;
  logic [1:0]                    mbist_pattern;
  logic                          mbist_check;
  logic [1:0]                    mbist_expect;
  logic [MACROS-1:0]             mbist_fail;
  logic [MACROS*(TILES+1)*SAMPLE_WIDTH-1:0] local_data;
  logic [SNAPSHOT_WIDTH-1:0]     status_snapshot;
  logic                          status_acknowledge;
  logic                          snapshot_valid;

  // Test access port
  logic                          jtag_tck = 1'b0;
  logic                          jtag_trst_n = 1'b1;
  logic                          jtag_tms = 1'b1;
  logic                          jtag_tdi = 1'b0;
  logic                          jtag_tdo;
  logic                          mbist_start;
  logic                          status_request;
  logic                          status_clear;
  logic [1:0]                    tap_state;
  logic [MACROS-1:0]             tap_fail;
  logic                          tap_acknowledge;
  logic                          tap_snapshot_valid;
  logic [SNAPSHOT_WIDTH-1:0]     tap_snapshot;

  mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .mbist_start(core_start),
    .traffic_idle(traffic_idle),
    .mbist_request(mbist_request),
    .mbist_active(mbist_active),
    .mbist_state(mbist_state),
    .mbist_clear(mbist_clear),
    .mbist_enable(mbist_enable),
    .mbist_write(mbist_write),
    .mbist_address(mbist_address),
    .mbist_pattern(mbist_pattern),
    .mbist_check(mbist_check),
    .mbist_expect(mbist_expect)
  );

  corner_buffer u_corner_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(1'b0),
    .write_half(1'b0),
    .write_macro('0),
    .write_address('0),
    .write_data('0),
    .read_valid(1'b0),
    .read_half(1'b0),
    .read_group('0),
    .read_address('0),
    .mbist_active(mbist_active),
    .mbist_enable(mbist_enable),
    .mbist_write(mbist_write),
    .mbist_address(mbist_address),
    .mbist_pattern(mbist_pattern),
    .mbist_check(mbist_check),
    .mbist_expect(mbist_expect),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail),
    .local_data(local_data)
  );

  status_counters u_status_counters (
    .clk(clk),
    .rst_n(rst_n),
    .config_dropped(config_dropped),
    .waveform_dropped(waveform_dropped),
    .half_discarded(half_discarded),
    .status_request(core_request),
    .status_clear(core_clear),
    .status_snapshot(status_snapshot),
    .status_acknowledge(status_acknowledge),
    .snapshot_valid(snapshot_valid)
  );

  jtag_tap u_jtag_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .mbist_start(mbist_start),
    .mbist_state(tap_state),
    .mbist_fail(tap_fail),
    .status_request(status_request),
    .status_clear(status_clear),
    .status_acknowledge(tap_acknowledge),
    .snapshot_valid(tap_snapshot_valid),
    .status_snapshot(tap_snapshot)
  );

  int errors = 0;
  int aperture_ps = 25;

  // Through a variable, because the simulator scales $realtime * 1000.0 wrongly
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > now_ps()) begin
      #((time_ps - now_ps()) * 1ps);
    end
  endtask

  function automatic void report(input string message);
    $display("ERROR %0d ps: %s", now_ps(), message);
    errors = errors + 1;
  endfunction

  // Wrong readings, and breaks of the core's own ordering, are also counted apart; only the first
  // few of the latter are printed
  int reading_errors = 0;
  int order_errors = 0;

  function automatic void reading_report(input string message);
    report(message);
    reading_errors = reading_errors + 1;
  endfunction

  function automatic void order_report(input string message);
    if (order_errors < 5) begin
      $display("ERROR %0d ps: order: %s", now_ps(), message);
    end
    order_errors = order_errors + 1;
    errors = errors + 1;
  endfunction

  // Core clock, 1.0625 GHz: rising edges at 471 ps + n * 941 ps, falling edges at n * 941 ps
  initial begin
    forever begin
      #(CORE_LOW * 1ps);
      clk = 1'b1;
      #(CORE_HIGH * 1ps);
      clk = 1'b0;
    end
  end

  function automatic longint core_edge_after(input longint time_ps);
    if (time_ps <= CORE_LOW) begin
      return CORE_LOW;
    end
    return CORE_LOW + ((time_ps - CORE_LOW + CORE_PERIOD - 1) / CORE_PERIOD) * CORE_PERIOD;
  endfunction

  // Core to TAP: every bit on its own transport delay, drawn again at each change
  logic [CROSSING_WIDTH-1:0] crossing_core;
  logic [CROSSING_WIDTH-1:0] crossing_tap;
  int                        skews_drawn = 0;

  assign crossing_core = {status_snapshot, snapshot_valid, status_acknowledge, mbist_fail, mbist_state};
  assign {tap_snapshot, tap_snapshot_valid, tap_acknowledge, tap_fail, tap_state} = crossing_tap;

  // Delays near both ends are drawn more often, where one bit is most likely to overtake another
  function automatic int skew();
    int pick;
    skews_drawn = skews_drawn + 1;
    pick = $urandom_range(99);
    if (pick < 20) begin
      return $urandom_range(40);
    end else if (pick < 40) begin
      return SKEW_LIMIT - $urandom_range(40);
    end
    return $urandom_range(SKEW_LIMIT);
  endfunction

  initial begin
    #0.1;
    crossing_tap = crossing_core;
  end

  for (genvar index = 0; index < CROSSING_WIDTH; index++) begin : gen_crossing
    always @(crossing_core[index]) begin
      crossing_tap[index] <= #(skew() * 1ps) crossing_core[index];
    end
  end

  // TAP to core: straight, except that the host can hold the three bits and let them go at a core
  // edge of its choosing, which times the start and the snapshot request against its own edges
  bit hold_core = 1'b0;

  always @(mbist_start or status_request or status_clear or hold_core) begin
    if (!hold_core) begin
      core_start = mbist_start;
      core_request = status_request;
      core_clear = status_clear;
    end
  end

  // Counter events
  int event_percent [3] = '{0, 0, 0};

  always @(posedge clk) begin
    config_dropped <= $urandom_range(99) < event_percent[0];
    waveform_dropped <= $urandom_range(99) < event_percent[1];
    half_discarded <= $urandom_range(99) < event_percent[2];
  end

  // Stuck bits in the macros, one per faulty macro, applied after every edge
  logic [MACROS-1:0] fault_on = '0;
  int                fault_address [MACROS];
  int                fault_bit [MACROS];
  logic              fault_value [MACROS];

  for (genvar index = 0; index < MACROS; index++) begin : gen_fault
    always @(negedge clk) begin
      if (fault_on[index]) begin
        u_corner_buffer.gen_macro[index].u_sram.u_ram.memory[fault_address[index]][fault_bit[index]] =
          fault_value[index];
      end
    end
  end

  // What the core holds after each edge
  // busy is mbist_request, and done follows its own rule (set by the end of a run, cleared by a
  // start or rst_n), so the history does not depend on the state encoding.
  typedef struct {
    longint                         time_ps;
    logic [MBIST_STATUS_LENGTH-1:0] view;
  } mbist_entry_t;

  typedef struct {
    longint                    time_ps;
    logic [SNAPSHOT_WIDTH-1:0] value;
  } snapshot_entry_t;

  mbist_entry_t    mbist_history [$];
  snapshot_entry_t snapshot_history [$];
  longint          mbist_changes [$];
  longint          state_changes [$];
  longint          status_changes [$];
  longint          last_core_edge = 0;
  logic            rst_at_edge = 1'b0;
  logic            busy_before = 1'b0;
  logic            done_core = 1'b0;
  longint          busy_rise = -1;
  longint          busy_fall = -1;
  logic [1+MACROS:0] mbist_crossing_before = '0;
  logic [SNAPSHOT_WIDTH+1:0] status_crossing_before = '0;

  // Core-side order behind the crossing: the fail bits change only at an edge with done low after
  // the two edges before it and the edge after it, and the snapshot likewise with its qualifier
  // (snapshot_valid and the acknowledge equal to the TAP's request). Bits 0 to 3 are the last four
  // edges, newest first, and the change at the edge before the last is judged.
  bit         order_checking = 1'b0;
  logic       request_at_edge = 1'b0;
  logic [3:0] done_edges = '0;
  logic [3:0] fail_edges = '0;
  logic [3:0] qualifier_edges = '0;
  logic [3:0] snapshot_edges = '0;
  logic [MACROS-1:0] fail_before = '0;
  logic [SNAPSHOT_WIDTH-1:0] snapshot_before = '0;

  always @(posedge clk) begin
    request_at_edge <= status_request;
  end

  function automatic void check_order();
    done_edges = {done_edges[2:0], done_core};
    fail_edges = {fail_edges[2:0], mbist_fail != fail_before};
    qualifier_edges = {qualifier_edges[2:0], snapshot_valid && status_acknowledge == request_at_edge};
    snapshot_edges = {snapshot_edges[2:0], status_snapshot != snapshot_before};
    fail_before = mbist_fail;
    snapshot_before = status_snapshot;
    if (order_checking && fail_edges[1] && done_edges != '0) begin
      order_report($sformatf("mbist_fail changed at the edge at %0d ps with done %b at the edges around it",
                             last_core_edge - CORE_PERIOD, done_edges));
    end
    if (order_checking && snapshot_edges[1] && qualifier_edges != '0) begin
      order_report($sformatf("status_snapshot changed at the edge at %0d ps with its qualifier %b at the edges around it",
                             last_core_edge - CORE_PERIOD, qualifier_edges));
    end
  endfunction

  always @(posedge clk) begin
    last_core_edge = now_ps();
    rst_at_edge <= rst_n;
  end

  always @(negedge clk) begin
    logic [MBIST_STATUS_LENGTH-1:0] view;
    longint                         oldest;
    if (!rst_at_edge) begin
      done_core = 1'b0;
    end else if (busy_before && !mbist_request) begin
      done_core = 1'b1;
    end else if (mbist_request) begin
      done_core = 1'b0;
    end
    if (mbist_request && !busy_before) begin
      busy_rise = last_core_edge;
    end
    if (!mbist_request && busy_before) begin
      busy_fall = last_core_edge;
    end
    busy_before = mbist_request;

    view = {done_core ? mbist_fail : MACROS'(0), done_core, mbist_request};
    if (mbist_history.size() == 0 || view != mbist_history[$].view) begin
      mbist_history.push_back('{last_core_edge, view});
    end
    if (snapshot_history.size() == 0 || status_snapshot != snapshot_history[$].value) begin
      snapshot_history.push_back('{last_core_edge, status_snapshot});
    end
    if ({mbist_fail, mbist_state} != mbist_crossing_before) begin
      mbist_changes.push_back(last_core_edge);
    end
    if (mbist_state != mbist_crossing_before[1:0]) begin
      state_changes.push_back(last_core_edge);
    end
    if ({status_snapshot, snapshot_valid, status_acknowledge} != status_crossing_before) begin
      status_changes.push_back(last_core_edge);
    end
    check_order();
    mbist_crossing_before = {mbist_fail, mbist_state};
    status_crossing_before = {status_snapshot, snapshot_valid, status_acknowledge};

    oldest = last_core_edge - HISTORY_SPAN;
    while (mbist_history.size() > 1 && mbist_history[1].time_ps < oldest) begin
      void'(mbist_history.pop_front());
    end
    while (snapshot_history.size() > 1 && snapshot_history[1].time_ps < oldest) begin
      void'(snapshot_history.pop_front());
    end
    while (mbist_changes.size() > 0 && mbist_changes[0] < oldest) begin
      void'(mbist_changes.pop_front());
    end
    while (state_changes.size() > 0 && state_changes[0] < oldest) begin
      void'(state_changes.pop_front());
    end
    while (status_changes.size() > 0 && status_changes[0] < oldest) begin
      void'(status_changes.pop_front());
    end
  end

  // A value was held in a window if it was set no later than its end and replaced no earlier than
  // its start
  function automatic bit mbist_held(input logic [MBIST_STATUS_LENGTH-1:0] view, input longint from_ps,
                                    input longint to_ps);
    for (int index = 0; index < mbist_history.size(); index++) begin
      if (mbist_history[index].time_ps <= to_ps && mbist_history[index].view == view
          && (index + 1 == mbist_history.size() || mbist_history[index+1].time_ps >= from_ps)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit snapshot_held(input logic [SNAPSHOT_WIDTH-1:0] value, input longint from_ps,
                                       input longint to_ps);
    for (int index = 0; index < snapshot_history.size(); index++) begin
      if (snapshot_history[index].time_ps <= to_ps && snapshot_history[index].value == value
          && (index + 1 == snapshot_history.size() || snapshot_history[index+1].time_ps >= from_ps)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string mbist_held_list(input longint from_ps, input longint to_ps);
    string text;
    text = "";
    for (int index = 0; index < mbist_history.size(); index++) begin
      if (mbist_history[index].time_ps <= to_ps
          && (index + 1 == mbist_history.size() || mbist_history[index+1].time_ps >= from_ps)) begin
        text = {text, $sformatf(" %h from %0d", mbist_history[index].view, mbist_history[index].time_ps)};
      end
    end
    return text;
  endfunction

  // Host-side controller model: names the state the TAP is in between rising edges
  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } host_state_t;

  function automatic host_state_t next_state(host_state_t state, bit tms);
    case (state)
      RESET:      return tms ? RESET : IDLE;
      IDLE:       return tms ? SELECT_DR : IDLE;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : IDLE;
      SELECT_IR:  return tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : IDLE;
    endcase
  endfunction

  host_state_t              host_state = RESET;
  logic [3:0]               instruction = 4'b0001;
  longint                   tck_low = 5000;
  longint                   tck_high = 5000;
  longint                   rise_times [3] = '{0, 0, 0};
  logic [STATUS_LENGTH-1:0] reading = '0;
  kind_t                    kind = KIND_A;
  int                       readings [KINDS] = '{0, 0, 0, 0, 0};
  int                       flight_readings [KINDS] = '{0, 0, 0, 0, 0};
  int                       near_readings [KINDS] = '{0, 0, 0, 0, 0};

  function automatic bit changed_within(ref longint changes [$], input longint from_ps, input longint to_ps);
    for (int index = changes.size() - 1; index >= 0; index--) begin
      if (changes[index] < from_ps) begin
        return 1'b0;
      end
      if (changes[index] <= to_ps) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A capture reads the synchronizers' second stages, which took the core's bits at the rising
  // edge two before it, and each bit left the core at most the skew limit and aperture before that.
  // The reading is counted in flight when a bit of its group changed in that window (for a
  // self-test, a bit of the state).
  function automatic void judge(input logic [STATUS_LENGTH-1:0] captured, input longint sample_ps,
                                input longint capture_ps);
    longint from_ps;
    longint near_ps;
    bit     flight;
    bit     near;
    from_ps = sample_ps - SKEW_LIMIT - aperture_ps;
    near_ps = capture_ps - 3 * (tck_low + tck_high);
    if (instruction == MBIST_STATUS) begin
      if (kind == KIND_A) begin
        flight = changed_within(state_changes, from_ps, sample_ps);
        near = changed_within(state_changes, near_ps, capture_ps);
      end else begin
        flight = changed_within(mbist_changes, from_ps, sample_ps);
        near = changed_within(mbist_changes, near_ps, capture_ps);
      end
      if ($isunknown(captured[MBIST_STATUS_LENGTH-1:0])) begin
        reading_report($sformatf("MBIST_STATUS read %b", captured[MBIST_STATUS_LENGTH-1:0]));
      end else if (!mbist_held(captured[MBIST_STATUS_LENGTH-1:0], from_ps, sample_ps)) begin
        reading_report($sformatf("MBIST_STATUS read busy %b done %b fail %h (sampled at %0d ps), which the core never held from %0d ps; held:%s",
                                 captured[0], captured[1], captured[MBIST_STATUS_LENGTH-1:2], sample_ps, from_ps,
                                 mbist_held_list(near_ps, sample_ps)));
      end
    end else if (instruction == STATUS || instruction == STATUS_CLEAR) begin
      flight = changed_within(status_changes, from_ps, sample_ps);
      near = changed_within(status_changes, near_ps, capture_ps);
      if ($isunknown(captured)) begin
        reading_report($sformatf("STATUS read %b", captured));
      end else if (!captured[0] && captured[STATUS_LENGTH-1:1] != '0) begin
        reading_report($sformatf("STATUS read valid 0 with snapshot %h", captured[STATUS_LENGTH-1:1]));
      end else if (captured[0] && !snapshot_held(captured[STATUS_LENGTH-1:1], from_ps, sample_ps)) begin
        reading_report($sformatf("STATUS read valid 1 with snapshot %h (sampled at %0d ps), which the core never held from %0d ps",
                                 captured[STATUS_LENGTH-1:1], sample_ps, from_ps));
      end
    end else begin
      return;
    end
    readings[kind] = readings[kind] + 1;
    if (flight) begin
      flight_readings[kind] = flight_readings[kind] + 1;
    end
    if (near) begin
      near_readings[kind] = near_readings[kind] + 1;
    end
  endfunction

  // TCK driver: plays the queued periods, each with TMS and TDI set while TCK is low, TDO sampled
  // just before the rising edge and the rising edge held back to a given time if later. Host tasks
  // queue their periods and wait for the driver, so that the period lives in one place.
  // Most passes shift nothing, so every capture is read from the TAP's shift register, and the
  // passes that do shift check TDO against it.
  bit     queued_tms [$];
  bit     queued_tdi [$];
  longint queued_rise [$];
  bit     tdo_seen [$];
  event   play_start;
  event   play_done;

  initial begin
    longint rise;
    bit     tms;
    bit     capturing;
    forever begin
      @(play_start);
      while (queued_tms.size() != 0) begin
        tms = queued_tms.pop_front();
        jtag_tms = tms;
        jtag_tdi = queued_tdi.pop_front();
        rise = now_ps() + tck_low + $urandom_range(TCK_JITTER);
        if (queued_rise[0] > rise) begin
          rise = queued_rise[0];
        end
        void'(queued_rise.pop_front());
        wait_until(rise);
        tdo_seen.push_back(jtag_tdo);
        jtag_tck = 1'b1;
        // Element by element, because the simulator gives every element the new value when an
        // assignment pattern reads the array it writes
        rise_times[2] = rise_times[1];
        rise_times[1] = rise_times[0];
        rise_times[0] = rise;
        capturing = jtag_trst_n && host_state == CAPTURE_DR;
        if (jtag_trst_n) begin
          host_state = next_state(host_state, tms);
        end
        wait_until(rise + tck_high);
        jtag_tck = 1'b0;
        if (capturing) begin
          reading = u_jtag_tap.data_shift;
          judge(reading, rise_times[2], rise_times[0]);
        end
      end
      ->play_done;
    end
  end

  function automatic void queue(input bit tms, input bit tdi = 1'($urandom), input longint rise_at = 0);
    queued_tms.push_back(tms);
    queued_tdi.push_back(tdi);
    queued_rise.push_back(rise_at);
  endfunction

  task automatic play();
    tdo_seen.delete();
    ->play_start;
    @(play_done);
  endtask

  // Every task below starts and ends in Select-DR-Scan
  // One pass round the data column without a shift: its capture reads the register, and its last
  // edge is the sample edge of the next pass's capture
  task automatic ring_pass(input longint target = 0);
    queue(1'b0);
    queue(1'b1);
    queue(1'b1);
    queue(1'b1, 1'b0, target);
    play();
  endtask

  // A pass that shifts the capture out on TDO, which must match the reading
  task automatic shift_pass(input int length, output logic [STATUS_LENGTH-1:0] shifted);
    shifted = '0;
    queue(1'b0);
    queue(1'b0);
    for (int index = 0; index < length; index++) begin
      queue(index == length - 1);
    end
    queue(1'b1);
    queue(1'b1);
    play();
    for (int index = 0; index < length; index++) begin
      shifted[index] = tdo_seen[index + 2];
    end
    for (int index = 0; index < length; index++) begin
      if (shifted[index] !== reading[index]) begin
        report($sformatf("TDO gave %h, the capture was %h", shifted, reading));
        break;
      end
    end
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    queue(1'b1);
    queue(1'b0);
    queue(1'b0);
    for (int index = 0; index < 4; index++) begin
      queue(index == 3, code[index]);
    end
    queue(1'b1);
    queue(1'b1);
    play();
    for (int index = 0; index < 4; index++) begin
      captured[index] = tdo_seen[index + 3];
    end
    instruction = code;
    if (captured !== 4'b0101) begin
      report($sformatf("instruction capture %b", captured));
    end
  endtask

  task automatic write_start(input bit value);
    queue(1'b0);
    queue(1'b0);
    queue(1'b1, value);
    queue(1'b1);
    queue(1'b1);
    play();
  endtask

  // Planned core events
  // The host picks a core edge that its action causes and an offset u from the skew range, lets the
  // action go at the falling core edge before, and holds back the pass's last edge to that core
  // edge plus u, so that its sample lands while the bits of that edge are in flight.
  typedef enum int {
    ACTION_RELEASE, ACTION_RESET
  } action_t;

  action_t action_kind = ACTION_RELEASE;
  longint  action_time = 0;
  int      reset_cycles = 1;
  event    action_armed;
  int      targets_missed = 0;

  logic [MACROS-1:0] next_fault_on = '0;
  int                next_fault_address [MACROS];
  int                next_fault_bit [MACROS];
  logic              next_fault_value [MACROS];
  logic [MACROS-1:0] run_fail = '0;

  initial begin
    forever begin
      @(action_armed);
      wait_until(action_time);
      if (action_kind == ACTION_RESET) begin
        rst_n = 1'b0;
        wait_until(action_time + reset_cycles * CORE_PERIOD);
        rst_n = 1'b1;
      end else begin
        fault_on = next_fault_on;
        fault_address = next_fault_address;
        fault_bit = next_fault_bit;
        fault_value = next_fault_value;
        hold_core = 1'b0;
      end
    end
  end

  function automatic longint natural_last_edge();
    return now_ps() + 3 * (tck_low + tck_high) + tck_low + 4 * TCK_JITTER;
  endfunction

  function automatic int offset_u();
    return $urandom_range(SKEW_LIMIT + aperture_ps + 60) - 30;
  endfunction

  // offset: core edges from the first edge after the action to the chosen edge
  task automatic planned_pass(input action_t action, input int offset);
    longint chosen_edge;
    int     u;
    u = offset_u();
    chosen_edge = core_edge_after(natural_last_edge() + $urandom_range(2 * (tck_low + tck_high)) - u);
    while (chosen_edge - offset * CORE_PERIOD - CORE_LOW < now_ps() + 100) begin
      chosen_edge = chosen_edge + CORE_PERIOD;
    end
    action_kind = action;
    action_time = chosen_edge - offset * CORE_PERIOD - CORE_LOW;
    ->action_armed;
    ring_pass(chosen_edge + u);
  endtask

  // A pass that aims at the end of the running self-test, if the end falls in its reach
  longint end_target = -1;

  task automatic end_pass();
    longint natural;
    longint target;
    natural = natural_last_edge();
    target = 0;
    if (end_target >= 0 && end_target < natural) begin
      targets_missed = targets_missed + 1;
      end_target = -1;
    end else if (end_target >= 0 && end_target < natural + 4 * (tck_low + tck_high) + 2000) begin
      target = end_target;
      end_target = -1;
    end
    ring_pass(target);
  endtask

  function automatic void choose_faults();
    next_fault_on = '0;
    if ($urandom_range(3) != 0) begin
      repeat ($urandom_range(3, 1)) begin
        next_fault_on[$urandom_range(MACROS - 1)] = 1'b1;
      end
    end
    for (int index = 0; index < MACROS; index++) begin
      next_fault_address[index] = $urandom_range(255);
      next_fault_bit[index] = $urandom_range(WORD_WIDTH - 1);
      next_fault_value[index] = 1'($urandom);
    end
  endfunction

  // Per run: TCK period from 10.0 to 10.5 ns, counter event rates and a random phase
  task automatic new_timing();
    longint period;
    period = 10000 + $urandom_range(500);
    tck_low = period / 2;
    tck_high = period - tck_low;
    for (int index = 0; index < 3; index++) begin
      event_percent[index] = $urandom_range(60);
    end
    wait_until(now_ps() + $urandom_range(int'(period)));
  endtask

  // Start with the host in Select-DR-Scan and MBIST_STATUS loaded, from idle or done
  task automatic planned_start(input kind_t start_kind, input int offset);
    load_instruction(MBIST_CTRL);
    write_start(1'b0);
    hold_core = 1'b1;
    write_start(1'b1);
    load_instruction(MBIST_STATUS);
    choose_faults();
    kind = start_kind;
    planned_pass(ACTION_RELEASE, offset);
  endtask

  int run_cycles = 0;
  int runs_done = 0;

  // A: poll MBIST_STATUS through the end of the test; the last reading goes out on TDO
  task automatic poll_to_end(input bit calibrating);
    logic [STATUS_LENGTH-1:0] shifted;
    longint                   started;
    int                       passes;
    int                       after_done;
    kind = KIND_A;
    started = -1;
    passes = 0;
    after_done = -1;
    end_target = -1;
    while (after_done < 3) begin
      if (started < 0 && busy_rise >= 0 && mbist_request) begin
        started = busy_rise;
        run_fail = fault_on;
        if (!calibrating) begin
          end_target = started + run_cycles * CORE_PERIOD + offset_u();
        end
      end
      end_pass();
      passes = passes + 1;
      if (after_done >= 0) begin
        after_done = after_done + 1;
      end else if (started >= 0 && busy_fall > started && reading[1]) begin
        after_done = 0;
      end
      // A self-test lasts about 120 passes
      if (passes > 400) begin
        reading_report("self-test never read done");
        return;
      end
    end
    if (calibrating) begin
      run_cycles = int'((busy_fall - busy_rise) / CORE_PERIOD);
      $display("tap_crossing_tb: self-test of %0d core cycles", run_cycles);
    end else if (busy_fall - busy_rise != run_cycles * CORE_PERIOD) begin
      report($sformatf("self-test took %0d ps, calibrated %0d cycles", busy_fall - busy_rise, run_cycles));
    end
    shift_pass(MBIST_STATUS_LENGTH, shifted);
    if (shifted[MBIST_STATUS_LENGTH-1:0] !== {run_fail, 2'b10}) begin
      reading_report($sformatf("after the test MBIST_STATUS read %h, expected fail %h",
                               shifted[MBIST_STATUS_LENGTH-1:0], run_fail));
    end
    runs_done = runs_done + 1;
  endtask

  // B: rst_n after done, while polling
  task automatic reset_after_done();
    int pick;
    int offset;
    kind = KIND_B_RESET;
    reset_cycles = $urandom_range(10, 1);
    pick = $urandom_range(9);
    offset = pick < 4 ? 0 : pick < 6 ? 1 : 2;
    planned_pass(ACTION_RESET, offset);
    repeat (6) begin
      ring_pass();
    end
    if (reading[MBIST_STATUS_LENGTH-1:0] !== '0) begin
      reading_report($sformatf("after rst_n MBIST_STATUS read %h", reading[MBIST_STATUS_LENGTH-1:0]));
    end
  endtask

  // B: a new start after done, while polling; the run goes on into the next A
  task automatic start_after_done();
    int pick;
    pick = $urandom_range(9);
    planned_start(KIND_B_START, pick < 4 ? 2 : pick < 6 ? 3 : 4);
    repeat (5) begin
      ring_pass();
    end
    if (reading[MBIST_STATUS_LENGTH-1:0] !== MBIST_STATUS_LENGTH'(1)) begin
      reading_report($sformatf("after a new start MBIST_STATUS read %h", reading[MBIST_STATUS_LENGTH-1:0]));
    end
  endtask

  // C: snapshots taken while polling STATUS, then rst_n while polling on
  task automatic status_block();
    logic [STATUS_LENGTH-1:0] shifted;
    int                       pick;
    int                       offset;
    int                       passes;
    logic [3:0]               code;
    kind = KIND_C_TAKE;
    repeat (TAKES_PER_BLOCK) begin
      code = $urandom_range(1) ? STATUS_CLEAR : STATUS;
      hold_core = 1'b1;
      load_instruction(code);
      pick = $urandom_range(9);
      offset = pick < 4 ? 2 : pick < 6 ? 3 : 5;
      planned_pass(ACTION_RELEASE, offset);
      passes = 0;
      while (!reading[0]) begin
        ring_pass();
        passes = passes + 1;
        if (passes > 8) begin
          reading_report("STATUS never read valid");
          break;
        end
      end
      ring_pass();
      if ($urandom_range(2) == 0) begin
        shift_pass(STATUS_LENGTH, shifted);
      end
    end

    kind = KIND_C_RESET;
    reset_cycles = $urandom_range(10, 1);
    pick = $urandom_range(9);
    offset = pick < 3 ? 0 : pick < 6 ? 2 : pick < 7 ? reset_cycles + 2 : pick < 9 ? reset_cycles + 4
             : reset_cycles + 5;
    planned_pass(ACTION_RESET, offset);
    repeat (5) begin
      ring_pass();
    end
  endtask

  initial begin
    int seed;
    int runs;
    bit running;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = RUNS_DEFAULT;
    end
    void'($value$plusargs("aperture=%d", aperture_ps));
    void'($urandom(seed));
    $display("tap_crossing_tb: seed %0d, %0d runs, aperture %0d ps", seed, runs, aperture_ps);

    // Both resets, then the host into Select-DR-Scan
    #1;
    jtag_trst_n = 1'b0;
    #20;
    jtag_trst_n = 1'b1;
    host_state = RESET;
    wait_until(core_edge_after(now_ps()) + 10 * CORE_PERIOD - CORE_LOW);
    rst_n = 1'b1;
    wait_until(now_ps() + 10 * CORE_PERIOD);
    order_checking = 1'b1;
    queue(1'b0);
    queue(1'b1);
    play();

    // Calibration run: the length of a self-test
    new_timing();
    planned_start(KIND_A, 2);
    poll_to_end(1'b1);

    running = 1'b0;
    for (int run = 0; run < runs && reading_errors < 10; run++) begin
      new_timing();
      if (!running) begin
        planned_start(KIND_A, $urandom_range(1) ? 2 : 4);
      end
      poll_to_end(1'b0);
      if ($urandom_range(1)) begin
        reset_after_done();
        running = 1'b0;
        status_block();
      end else begin
        start_after_done();
        running = 1'b1;
      end
    end

    $display("tap_crossing_tb: %0d self-tests in %0d ns, %0d skews drawn, %0d metastable samples, %0d targets missed",
             runs_done, now_ps() / 1000, skews_drawn, sync_bit_meta_pkg::metastable_samples, targets_missed);
    for (int index = 0; index < KINDS; index++) begin
      $display("tap_crossing_tb: %-20s %6d readings, %5d within 3 TCK of a core change, %5d with bits in flight",
               KIND_NAME[index], readings[index], near_readings[index], flight_readings[index]);
      if (flight_readings[index] < FLIGHT_MINIMUM[index]) begin
        report($sformatf("%s: %0d readings with bits in flight, fewer than %0d", KIND_NAME[index],
                         flight_readings[index], FLIGHT_MINIMUM[index]));
      end
    end
    $display("tap_crossing_tb: %0d reading errors, %0d order errors, %0d others", reading_errors, order_errors,
             errors - reading_errors - order_errors);
    if (errors == 0) begin
      $display("PASS tap_crossing_tb");
    end else begin
      $display("FAIL tap_crossing_tb: %0d errors", errors);
    end
    $finish;
  end

  // About 7 us a run
  initial begin
    int runs;
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = RUNS_DEFAULT;
    end
    #((100 + 20 * runs) * 1us);
    $display("FAIL tap_crossing_tb: watchdog");
    $finish;
  end

endmodule
