// Unit testbench of jtag_tap, driven as a 1149.1 host with its own controller model
`timescale 1ns / 1ps

module jtag_tap_tb;
  import rasterizer_pkg::*;

  localparam logic [31:0] IDCODE_VALUE = 32'h15241001;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] STATUS = 4'b1010;
  localparam logic [3:0] STATUS_CLEAR = 4'b1011;
  localparam int STATUS_LENGTH = 1 + 3 * STATUS_COUNT_WIDTH;
  localparam int MBIST_STATUS_LENGTH = 2 + MACROS;
  localparam int MAX_BITS = 128;

  logic                            jtag_tck = 1'b0;
  logic                            jtag_trst_n = 1'b1;
  logic                            jtag_tms = 1'b1;
  logic                            jtag_tdi = 1'b0;
  logic                            jtag_tdo;
  logic                            mbist_start;
  logic [1:0]                      mbist_state = 2'b00;
  logic [MACROS-1:0]               mbist_fail = '0;
  logic                            status_request;
  logic                            status_clear;
  logic                            status_acknowledge = 1'b0;
  logic                            snapshot_valid = 1'b1;
  logic [3*STATUS_COUNT_WIDTH-1:0] status_snapshot = '0;

  jtag_tap dut (.*);

  int errors = 0;
  int scans = 0;

  // Host-side controller model: names the state the TAP is in between rising edges
  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } host_state_t;

  host_state_t host_state = RESET;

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

  // TDO may change only on a falling edge of TCK or at jtag_trst_n, and is 0 outside shifts
  always @(jtag_tdo) begin
    if (jtag_tck !== 1'b0 && jtag_trst_n) begin
      $error("tdo changed while tck is high");
      errors = errors + 1;
    end
  end

  // One TCK period: TMS and TDI set while TCK is low, TDO sampled before the rising edge
  task automatic tick(input bit tms, input bit tdi, output bit tdo_seen);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #2.5;
    tdo_seen = jtag_tdo;
    if (host_state != SHIFT_DR && host_state != SHIFT_IR && jtag_tdo !== 1'b0) begin
      $error("tdo %b outside a shift state", jtag_tdo);
      errors = errors + 1;
    end
    #2.5;
    jtag_tck = 1'b1;
    if (jtag_trst_n) begin
      host_state = next_state(host_state, tms);
    end
    #5;
    jtag_tck = 1'b0;
  endtask

  task automatic step(input bit tms);
    bit unused;
    tick(tms, 1'($urandom), unused);
  endtask

  task automatic reset_by_tms();
    repeat (5) begin
      step(1'b1);
    end
    if (host_state != RESET) begin
      $error("host model out of step");
      errors = errors + 1;
    end
    step(1'b0);
  endtask

  // Shift a register from Run-Test/Idle and back, with an optional pause in the middle
  task automatic scan(input bit instruction, input int length, input logic [MAX_BITS-1:0] data_in,
                      output logic [MAX_BITS-1:0] data_out, input int pause_at = -1);
    bit seen;
    data_out = '0;
    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    for (int index = 0; index < length; index++) begin
      tick(index == length - 1 || index == pause_at, data_in[index], seen);
      data_out[index] = seen;
      if (index == pause_at && index != length - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b1);
    step(1'b0);
    scans = scans + 1;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [MAX_BITS-1:0] captured;
    scan(1'b1, 4, MAX_BITS'(code), captured);
    if (captured[3:0] !== 4'b0101) begin
      $error("instruction capture %b", captured[3:0]);
      errors = errors + 1;
    end
  endtask

  // Check a register's length and capture: the TDI bits come out after exactly length bits
  // The register is left holding its length of bits from leave, which an update writes
  task automatic check_register(string name, int length, logic [MAX_BITS-1:0] capture, int pause_at = -1,
                                logic [MAX_BITS-1:0] leave = '0);
    logic [MAX_BITS-1:0] data_in;
    logic [MAX_BITS-1:0] data_out;
    logic [MAX_BITS-1:0] mask;
    mask = (MAX_BITS'(1) << length) - 1;
    data_in = MAX_BITS'($urandom) | ((leave & mask) << 32);
    scan(1'b0, length + 32, data_in, data_out, pause_at);
    if ((data_out & mask) !== (capture & mask)) begin
      $error("%s: captured %h, expected %h", name, data_out & mask, capture & mask);
      errors = errors + 1;
    end
    if (data_out[length +: 32] !== data_in[31:0]) begin
      $error("%s: not %0d bits long", name, length);
      errors = errors + 1;
    end
  endtask

  // Core inputs other than the acknowledge, driven together
  typedef struct packed {
    logic [1:0]                      state;
    logic [MACROS-1:0]               fail;
    logic                            valid;
    logic [3*STATUS_COUNT_WIDTH-1:0] snapshot;
  } core_t;

  core_t core_now = '{state: 2'b00, fail: '0, valid: 1'b1, snapshot: '0};

  task automatic drive_core(input core_t value);
    core_now = value;
    mbist_state = value.state;
    mbist_fail = value.fail;
    snapshot_valid = value.valid;
    status_snapshot = value.snapshot;
  endtask

  // Core side of the status handshake, with an adjustable answer time. The snapshot is loaded two
  // core cycles before the acknowledge toggles, as status_counters does.
  realtime answer_delay = 30.0;
  logic [3*STATUS_COUNT_WIDTH-1:0] next_snapshot = '0;

  always @(status_request) begin
    logic request_copy;
    core_t answer;
    request_copy = status_request;
    #(answer_delay - 2.0);
    answer = core_now;
    answer.snapshot = next_snapshot;
    drive_core(answer);
    #2.0;
    status_acknowledge = request_copy;
  end

  // status_clear must be settled when the request toggles and may change only with it, apart
  // from jtag_trst_n, because the core reads it once the synchronized toggle arrives
  bit expected_clear = 1'b0;
  realtime request_change = -1.0;

  always @(status_request) begin
    request_change = $realtime;
    #0.01;
    if (jtag_trst_n && status_clear !== expected_clear) begin
      $error("status_clear %b with the request, expected %b", status_clear, expected_clear);
      errors = errors + 1;
    end
  end

  always @(status_clear) begin
    realtime clear_change;
    clear_change = $realtime;
    #0.01;
    if (jtag_trst_n && request_change != clear_change) begin
      $error("status_clear changed to %b without a request", status_clear);
      errors = errors + 1;
    end
  end

  // Every core input passes two synchronizer stages, so a change reaches a capture when it comes
  // before the rising edge two ahead of Capture-DR, and not when it comes after that edge. The scan
  // starts in Run-Test/Idle 5 ns before that edge.
  core_t   core_later;
  realtime core_delay;
  event    core_change;

  always @(core_change) begin
    #(core_delay);
    drive_core(core_later);
  end

  task automatic check_step(input string name, input int length, input core_t from, input core_t to,
                            input logic [MAX_BITS-1:0] from_capture, input logic [MAX_BITS-1:0] to_capture);
    core_later = to;
    drive_core(from);
    repeat (3) begin
      step(1'b0);
    end
    core_delay = 6.0;
    -> core_change;
    check_register({name, ", changed after the edge"}, length, from_capture);
    drive_core(from);
    repeat (3) begin
      step(1'b0);
    end
    core_delay = 4.0;
    -> core_change;
    check_register({name, ", changed before the edge"}, length, to_capture);
  endtask

  // A load of STATUS or STATUS_CLEAR toggles the request and sets status_clear
  task automatic load_status(input logic [3:0] code, inout int toggles);
    expected_clear = code == STATUS_CLEAR;
    load_instruction(code);
    toggles = toggles + 1;
    if (status_request !== 1'(toggles) || status_clear !== expected_clear) begin
      $error("after loading %b: request %b clear %b, expected %b %b", code, status_request, status_clear,
             1'(toggles), expected_clear);
      errors = errors + 1;
    end
  endtask

  initial begin
    int seed;
    int toggles;
    logic [MAX_BITS-1:0] data_out;
    logic [MACROS-1:0] fail_pattern;
    logic [MACROS-1:0] other_pattern;
    core_t idle;
    core_t busy;
    core_t done;
    core_t leaving;
    core_t changed;
    core_t steady;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("jtag_tap_tb: seed %0d", seed);

    // Asynchronous clear with TCK stopped
    #1;
    jtag_trst_n = 1'b0;
    #19;
    if (jtag_tdo !== 1'b0 || mbist_start !== 1'b0 || status_request !== 1'b0 || status_clear !== 1'b0) begin
      $error("trst with tck stopped: tdo %b start %b request %b clear %b", jtag_tdo, mbist_start, status_request,
             status_clear);
      errors = errors + 1;
    end
    jtag_trst_n = 1'b1;
    host_state = RESET;
    #13;
    step(1'b0);

    // IDCODE is selected after reset
    check_register("IDCODE after trst", 32, MAX_BITS'(IDCODE_VALUE));
    check_register("IDCODE with a pause", 32, MAX_BITS'(IDCODE_VALUE), 13);

    // BYPASS and every unused code
    load_instruction(BYPASS);
    check_register("BYPASS", 1, '0);
    for (int code = 0; code < 16; code++) begin
      if (code != IDCODE && code != MBIST_CTRL && code != MBIST_STATUS && code != STATUS
          && code != STATUS_CLEAR) begin
        load_instruction(4'(code));
        check_register($sformatf("code %b", 4'(code)), 1, '0);
      end
    end
    load_instruction(IDCODE);
    check_register("IDCODE loaded", 32, MAX_BITS'(IDCODE_VALUE));

    // MBIST_CTRL: written at Update-DR, read back, kept through a TMS reset, cleared by trst
    load_instruction(MBIST_CTRL);
    check_register("MBIST_CTRL clear", 1, '0);
    if (mbist_start !== 1'b0) begin
      $error("start set by a scan that shifted in a 0 after its length");
      errors = errors + 1;
    end
    scan(1'b0, 1, MAX_BITS'(1), data_out);
    if (mbist_start !== 1'b1) begin
      $error("start not set");
      errors = errors + 1;
    end
    check_register("MBIST_CTRL set", 1, MAX_BITS'(1), -1, MAX_BITS'(1));
    reset_by_tms();
    if (mbist_start !== 1'b1) begin
      $error("start cleared by a TMS reset");
      errors = errors + 1;
    end
    check_register("IDCODE after TMS reset", 32, MAX_BITS'(IDCODE_VALUE));
    load_instruction(BYPASS);
    scan(1'b0, 1, MAX_BITS'(0), data_out);
    if (mbist_start !== 1'b1) begin
      $error("start written under BYPASS");
      errors = errors + 1;
    end

    // MBIST_STATUS: each step of the self-test state, one bit at a time, two edges late; fail
    // reads 0 unless done is seen, also in LEAVING while the fail bits still stand
    load_instruction(MBIST_STATUS);
    fail_pattern = MACROS'($urandom) | MACROS'(1);
    other_pattern = fail_pattern ^ (MACROS'($urandom) | MACROS'(1 << (MACROS - 1)));
    idle = core_now;
    idle.state = 2'b00;
    idle.fail = fail_pattern;
    busy = idle;
    busy.state = 2'b01;
    done = idle;
    done.state = 2'b11;
    leaving = idle;
    leaving.state = 2'b10;
    check_step("MBIST_STATUS idle to busy", MBIST_STATUS_LENGTH, idle, busy, '0, MAX_BITS'(2'b01));
    check_step("MBIST_STATUS busy to done", MBIST_STATUS_LENGTH, busy, done, MAX_BITS'(2'b01),
               MAX_BITS'({fail_pattern, 2'b10}));
    check_step("MBIST_STATUS done to busy", MBIST_STATUS_LENGTH, done, busy, MAX_BITS'({fail_pattern, 2'b10}),
               MAX_BITS'(2'b01));
    check_step("MBIST_STATUS done to leaving", MBIST_STATUS_LENGTH, done, leaving,
               MAX_BITS'({fail_pattern, 2'b10}), '0);
    check_step("MBIST_STATUS leaving to idle", MBIST_STATUS_LENGTH, leaving, idle, '0, '0);

    // The core never changes the fail bits while done; we do it here to time their synchronizers
    changed = done;
    changed.fail = other_pattern;
    check_step("MBIST_STATUS fail while done", MBIST_STATUS_LENGTH, done, changed,
               MAX_BITS'({fail_pattern, 2'b10}), MAX_BITS'({other_pattern, 2'b10}));
    idle.fail = '0;
    drive_core(idle);
    repeat (3) begin
      step(1'b0);
    end
    check_register("MBIST_STATUS idle", MBIST_STATUS_LENGTH, '0);

    // STATUS: each load of the instruction requests a snapshot, with status_clear low
    toggles = 0;
    answer_delay = 30.0;
    next_snapshot = {$urandom, $urandom};
    load_status(STATUS, toggles);
    repeat (4) begin
      step(1'b0);
    end
    check_register("STATUS answered", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}));
    answer_delay = 2000.0;
    next_snapshot = {$urandom, $urandom};
    load_status(STATUS, toggles);
    check_register("STATUS pending", STATUS_LENGTH, '0);
    #2100;
    step(1'b0);
    step(1'b0);
    step(1'b0);
    check_register("STATUS late answer", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}));

    // Four cycles in Run-Test/Idle: an answer 44 ns after the falling edge of Update-IR reaches the
    // capture, one of 46 ns does not (the core answers in under 10 ns)
    answer_delay = 44.0;
    next_snapshot = {$urandom, $urandom};
    load_status(STATUS, toggles);
    repeat (3) begin
      step(1'b0);
    end
    check_register("STATUS after four cycles in Run-Test/Idle", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}));
    answer_delay = 46.0;
    next_snapshot = {$urandom, $urandom};
    load_status(STATUS, toggles);
    repeat (3) begin
      step(1'b0);
    end
    check_register("STATUS answered too late for four cycles", STATUS_LENGTH, '0);
    check_register("STATUS answered too late, captured again", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}));

    // snapshot_valid and the snapshot, each two edges late; valid needs both qualifiers
    steady = core_now;
    changed = steady;
    changed.valid = 1'b0;
    check_step("STATUS snapshot_valid falls", STATUS_LENGTH, steady, changed, MAX_BITS'({steady.snapshot, 1'b1}),
               '0);
    check_step("STATUS snapshot_valid rises", STATUS_LENGTH, changed, steady, '0,
               MAX_BITS'({steady.snapshot, 1'b1}));
    changed = steady;
    changed.snapshot = {$urandom, $urandom};
    check_step("STATUS snapshot", STATUS_LENGTH, steady, changed, MAX_BITS'({steady.snapshot, 1'b1}),
               MAX_BITS'({changed.snapshot, 1'b1}));
    changed.valid = 1'b0;
    next_snapshot = {$urandom, $urandom};
    drive_core(changed);
    answer_delay = 30.0;
    load_status(STATUS, toggles);
    repeat (4) begin
      step(1'b0);
    end
    check_register("STATUS answered while snapshot_valid is low", STATUS_LENGTH, '0);
    changed = core_now;
    changed.valid = 1'b1;
    drive_core(changed);
    repeat (3) begin
      step(1'b0);
    end
    check_register("STATUS once snapshot_valid is high", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}));

    load_instruction(IDCODE);
    load_instruction(MBIST_STATUS);
    if (status_request !== 1'(toggles)) begin
      $error("status_request toggled on another instruction");
      errors = errors + 1;
    end

    // STATUS_CLEAR: the same register as STATUS, requested with status_clear high
    next_snapshot = {$urandom, $urandom};
    load_status(STATUS_CLEAR, toggles);
    repeat (4) begin
      step(1'b0);
    end
    check_register("STATUS_CLEAR answered", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}));
    check_register("STATUS_CLEAR with a pause", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}), 21);
    answer_delay = 2000.0;
    next_snapshot = {$urandom, $urandom};
    load_status(STATUS_CLEAR, toggles);
    check_register("STATUS_CLEAR pending", STATUS_LENGTH, '0);
    #2100;
    step(1'b0);
    step(1'b0);
    step(1'b0);
    check_register("STATUS_CLEAR late answer", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}));
    answer_delay = 30.0;

    // STATUS after STATUS_CLEAR brings status_clear low again
    next_snapshot = {$urandom, $urandom};
    load_status(STATUS, toggles);
    repeat (4) begin
      step(1'b0);
    end
    check_register("STATUS after STATUS_CLEAR", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}));
    next_snapshot = {$urandom, $urandom};
    load_status(STATUS_CLEAR, toggles);
    repeat (4) begin
      step(1'b0);
    end
    check_register("STATUS_CLEAR after STATUS", STATUS_LENGTH, MAX_BITS'({next_snapshot, 1'b1}));

    // trst in the middle of a shift clears the TAP at once
    load_instruction(MBIST_CTRL);
    scan(1'b0, 1, MAX_BITS'(1), data_out);
    if (status_request) begin
      load_status(STATUS, toggles);
    end
    load_status(STATUS_CLEAR, toggles);
    load_instruction(IDCODE);
    if (mbist_start !== 1'b1 || status_request !== 1'b1 || status_clear !== 1'b1) begin
      $error("before trst: start %b request %b clear %b", mbist_start, status_request, status_clear);
      errors = errors + 1;
    end
    step(1'b1);
    step(1'b0);
    step(1'b0);
    #1;
    if (jtag_tdo !== 1'b1) begin
      $error("IDCODE bit 0 not on tdo");
      errors = errors + 1;
    end
    #1;
    jtag_trst_n = 1'b0;
    #1;
    if (jtag_tdo !== 1'b0 || mbist_start !== 1'b0 || status_request !== 1'b0 || status_clear !== 1'b0) begin
      $error("trst mid-shift: tdo %b start %b request %b clear %b", jtag_tdo, mbist_start, status_request,
             status_clear);
      errors = errors + 1;
    end
    #20;
    jtag_trst_n = 1'b1;
    host_state = RESET;
    #7;
    step(1'b0);
    check_register("IDCODE after trst mid-shift", 32, MAX_BITS'(IDCODE_VALUE));

    $display("jtag_tap_tb: %0d scans", scans);
    if (errors == 0) begin
      $display("PASS jtag_tap_tb");
    end else begin
      $display("FAIL jtag_tap_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("FAIL jtag_tap_tb: watchdog");
    $finish;
  end

endmodule
