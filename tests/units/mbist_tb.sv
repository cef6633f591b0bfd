// Unit testbench of mbist with a buffer model that lands compares two cycles before MBIST_LATENCY
`timescale 1ns / 1ps

module mbist_tb;
  import rasterizer_pkg::*;

  localparam int WORDS = 1 << ADDRESS_WIDTH;
  localparam int OPERATIONS = 2 * 10 * WORDS;
  localparam int FAIL_LATENCY = MBIST_LATENCY - 2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] RUNNING = 2'b01;
  localparam logic [1:0] FINISHED = 2'b11;
  localparam logic [1:0] LEAVING = 2'b10;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     scan_en = 1'b0;
  logic                     mbist_start = 1'b1;
  logic                     traffic_idle = 1'b0;
  logic                     mbist_request;
  logic                     mbist_active;
  logic [1:0]               mbist_state;
  logic                     mbist_clear;
  logic                     mbist_enable;
  logic                     mbist_write;
  logic [ADDRESS_WIDTH-1:0] mbist_address;
  logic [1:0]               mbist_pattern;
  logic                     mbist_check;
  logic [1:0]               mbist_expect;

  mbist dut (.*);

  always #0.4706 clk = ~clk;

  // Expected operations
  typedef struct packed {
    logic                     write;
    logic [ADDRESS_WIDTH-1:0] address;
    logic [1:0]               pattern;
  } operation_t;

  operation_t expected [$];

  function automatic logic [1:0] word_pattern(int background, int value, int address);
    int even;
    if (background == 0) begin
      return {1'(value), 1'(value)};
    end
    even = value ^ (address & 1);
    return {1'(even ^ 1), 1'(even)};
  endfunction

  function automatic void push_element(int background, bit descending, int first_value, bit with_write);
    int address;
    for (int step = 0; step < WORDS; step++) begin
      address = descending ? WORDS - 1 - step : step;
      if (first_value >= 0) begin
        expected.push_back('{1'b0, ADDRESS_WIDTH'(address), word_pattern(background, first_value, address)});
      end
      if (with_write) begin
        expected.push_back('{1'b1, ADDRESS_WIDTH'(address),
                             word_pattern(background, first_value < 0 ? 0 : 1 - first_value, address)});
      end
    end
  endfunction

  function automatic void build_expected();
    expected.delete();
    for (int background = 0; background < 2; background++) begin
      push_element(background, 1'b0, -1, 1'b1);
      push_element(background, 1'b0, 0, 1'b1);
      push_element(background, 1'b0, 1, 1'b1);
      push_element(background, 1'b1, 0, 1'b1);
      push_element(background, 1'b1, 1, 1'b1);
      push_element(background, 1'b0, 0, 1'b0);
    end
  endfunction

  // Buffer model with one injected fault per chosen macro, whose compares land at the latest edge
  // that leaves the fail bits final two edges before done
  localparam int NONE = 0;
  localparam int STUCK_0 = 1;
  localparam int STUCK_1 = 2;
  localparam int NO_RISE = 3;
  localparam int ALIAS = 4;
  localparam int COUPLING = 5;

  logic [WORD_WIDTH-1:0] memory [MACROS][WORDS];
  int fault_kind [MACROS];
  int fault_address [MACROS];
  int fault_other [MACROS];
  int fault_bit [MACROS];
  logic [MACROS-1:0] fail = '0;
  logic [MACROS-1:0] pending_fail [FAIL_LATENCY-1];
  bit pending_valid [FAIL_LATENCY-1];

  int errors = 0;
  int operations_seen = 0;
  int runs_completed = 0;
  bit checking = 1'b0;
  bit traffic_was_idle = 1'b0;
  bit active_was = 1'b0;
  bit done_was = 1'b0;
  int done_rises = 0;
  int edge_count = 0;
  int last_landing = 0;
  int last_operation = 0;
  logic [1:0] state_was = IDLE;
  bit reset_was = 1'b0;
  bit clear_cause = 1'b0;
  bit clear_known = 1'b0;

  function automatic logic [WORD_WIDTH-1:0] read_word(int macro, int address);
    logic [WORD_WIDTH-1:0] word;
    word = memory[macro][address];
    if (address == fault_address[macro] && fault_kind[macro] == STUCK_0) begin
      word[fault_bit[macro]] = 1'b0;
    end
    if (address == fault_address[macro] && fault_kind[macro] == STUCK_1) begin
      word[fault_bit[macro]] = 1'b1;
    end
    return word;
  endfunction

  function automatic void write_word(int macro, int address, logic [WORD_WIDTH-1:0] word);
    logic [WORD_WIDTH-1:0] old_word;
    int bit_index;
    bit_index = fault_bit[macro];
    old_word = memory[macro][address];
    memory[macro][address] = word;
    if (address == fault_address[macro]) begin
      if (fault_kind[macro] == NO_RISE && !old_word[bit_index]) begin
        memory[macro][address][bit_index] = 1'b0;
      end
      if (fault_kind[macro] == ALIAS) begin
        memory[macro][fault_other[macro]] = word;
      end
      if (fault_kind[macro] == COUPLING && old_word[bit_index] != word[bit_index]) begin
        memory[macro][fault_other[macro]][bit_index] = !memory[macro][fault_other[macro]][bit_index];
      end
    end
  endfunction

  function automatic void choose_faults(int count);
    for (int macro = 0; macro < MACROS; macro++) begin
      fault_kind[macro] = NONE;
    end
    for (int index = 0; index < count; index++) begin
      int macro;
      macro = $urandom_range(MACROS - 1);
      fault_kind[macro] = $urandom_range(COUPLING, STUCK_0);
      fault_address[macro] = $urandom_range(WORDS - 1);
      fault_other[macro] = (fault_address[macro] + $urandom_range(WORDS - 1, 1)) % WORDS;
      fault_bit[macro] = $urandom_range(WORD_WIDTH - 1);
    end
  endfunction

  function automatic logic [MACROS-1:0] faulty_macros();
    logic [MACROS-1:0] faulty;
    for (int macro = 0; macro < MACROS; macro++) begin
      faulty[macro] = fault_kind[macro] != NONE;
    end
    return faulty;
  endfunction

  function automatic bit done();
    return mbist_state == FINISHED;
  endfunction

  function automatic bit busy();
    return mbist_state == RUNNING;
  endfunction

  always @(posedge clk) begin
    logic [MACROS-1:0] mismatch;
    operation_t operation;
    bit legal;
    edge_count = edge_count + 1;

    // Outputs are judged from the first edge after reset has acted
    if (checking) begin
      // The state steps one bit at a time: a start from idle or done, done at the end of a run,
      // and at rst_n idle at once, from done through LEAVING
      if (!reset_was) begin
        legal = mbist_state === (state_was == FINISHED ? LEAVING : IDLE);
      end else begin
        case (state_was)
          IDLE:     legal = mbist_state === IDLE || mbist_state === RUNNING;
          RUNNING:  legal = mbist_state === RUNNING || mbist_state === FINISHED;
          FINISHED: legal = mbist_state === FINISHED || mbist_state === RUNNING;
          default:  legal = mbist_state === IDLE;
        endcase
      end
      if (!legal) begin
        $error("state %b after %b, rst_n %b at the edge", mbist_state, state_was, reset_was);
        errors = errors + 1;
      end

      // mbist_clear is a start or rst_n low, two edges late
      if (clear_known && mbist_clear !== clear_cause) begin
        $error("mbist_clear %b, expected %b from the edge two before", mbist_clear, clear_cause);
        errors = errors + 1;
      end
      clear_cause = !reset_was || (mbist_state == RUNNING && state_was != RUNNING);
      clear_known = 1'b1;

      // The fail bits must be final two edges before the state becomes done, and done comes
      // MBIST_LATENCY edges after the last operation left mbist
      if (done() && !done_was) begin
        done_rises = done_rises + 1;
        for (int stage = 0; stage < FAIL_LATENCY - 1; stage++) begin
          if (pending_valid[stage]) begin
            $error("done before the last compare landed");
            errors = errors + 1;
          end
        end
        if (edge_count - 1 - last_landing < 2) begin
          $error("done %0d edges after the last compare landed, expected 2 or more", edge_count - 1 - last_landing);
          errors = errors + 1;
        end
        if (edge_count - 1 - last_operation != MBIST_LATENCY) begin
          $error("done %0d edges after the last operation, expected %0d", edge_count - 1 - last_operation,
                 MBIST_LATENCY);
          errors = errors + 1;
        end
      end

      // Compares land FAIL_LATENCY cycles after the operation left mbist
      if (pending_valid[FAIL_LATENCY-2]) begin
        fail = fail | pending_fail[FAIL_LATENCY-2];
        last_landing = edge_count;
      end
      for (int stage = FAIL_LATENCY - 2; stage > 0; stage--) begin
        pending_fail[stage] = pending_fail[stage-1];
        pending_valid[stage] = pending_valid[stage-1];
      end
      pending_valid[0] = 1'b0;
      pending_fail[0] = '0;

      if (mbist_clear) begin
        fail = '0;
      end

      if (mbist_enable) begin
        operations_seen = operations_seen + 1;
        last_operation = edge_count - 1;
        if (!mbist_active) begin
          $error("operation while mbist_active is low");
          errors = errors + 1;
        end
        if (expected.size() == 0) begin
          $error("operation beyond the March sequence");
          errors = errors + 1;
        end else begin
          operation = expected.pop_front();
          if (mbist_write !== operation.write || mbist_address !== operation.address ||
              mbist_pattern !== operation.pattern || mbist_check !== !operation.write ||
              (!operation.write && mbist_expect !== operation.pattern)) begin
            $error("operation %0d: write %b address %0d pattern %b check %b expect %b, expected write %b address %0d pattern %b",
                   operations_seen, mbist_write, mbist_address, mbist_pattern, mbist_check, mbist_expect,
                   operation.write, operation.address, operation.pattern);
            errors = errors + 1;
          end
        end
        for (int macro = 0; macro < MACROS; macro++) begin
          if (mbist_write) begin
            write_word(macro, mbist_address, {(WORD_WIDTH / 2){mbist_pattern}});
            mismatch[macro] = 1'b0;
          end else begin
            mismatch[macro] = mbist_check && read_word(macro, mbist_address) != {(WORD_WIDTH / 2){mbist_expect}};
          end
        end
        pending_fail[0] = mismatch;
        pending_valid[0] = 1'b1;
      end else if (mbist_write || mbist_check) begin
        $error("write or check without enable");
        errors = errors + 1;
      end

      // Hand-over rules
      if (mbist_active && !active_was && !traffic_was_idle) begin
        $error("mbist_active rose without traffic_idle");
        errors = errors + 1;
      end
      if (mbist_active && !mbist_request) begin
        $error("mbist_active without mbist_request");
        errors = errors + 1;
      end
      if (busy() !== mbist_request) begin
        $error("busy and request differ");
        errors = errors + 1;
      end
    end
    if (!rst_n) begin
      checking = 1'b1;
    end
    traffic_was_idle = traffic_idle;
    active_was = mbist_active;
    done_was = done();
    state_was = mbist_state;
    reset_was = rst_n;
  end

  task automatic cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic expect_idle(string where);
    if (mbist_request || mbist_active || busy() || mbist_enable) begin
      $error("%s: request %b active %b state %b enable %b", where, mbist_request, mbist_active, mbist_state,
             mbist_enable);
      errors = errors + 1;
    end
  endtask

  task automatic expect_state(string where, logic [1:0] state, logic [MACROS-1:0] fail_expected);
    if (mbist_state !== state || fail !== fail_expected) begin
      $error("%s: state %b fail %h, expected %b %h", where, mbist_state, fail, state, fail_expected);
      errors = errors + 1;
    end
  endtask

  // Start edge from the TAP clock domain
  task automatic pulse_start();
    #3.3;
    mbist_start = 1'b0;
    #23.1;
    mbist_start = 1'b1;
  endtask

  // One complete run with the given faults. The fail bits of the run before stay for two edges
  // after the start edge and clear at the third.
  task automatic full_run(int faults, int idle_delay);
    logic [MACROS-1:0] faulty;
    logic [MACROS-1:0] fail_before;
    int waited;
    choose_faults(faults);
    faulty = faulty_macros();
    build_expected();
    operations_seen = 0;
    traffic_idle = 1'b0;
    fail_before = fail;
    pulse_start();
    waited = 0;
    while (!busy() && waited < 4) begin
      cycles(1);
      waited = waited + 1;
    end
    if (!mbist_request || !busy()) begin
      $error("start: request %b state %b", mbist_request, mbist_state);
      errors = errors + 1;
    end
    expect_state("start edge", RUNNING, fail_before);
    cycles(1);
    expect_state("one edge after start", RUNNING, fail_before);
    cycles(1);
    if (fail != '0) begin
      $error("sticky fails not cleared two edges after start");
      errors = errors + 1;
    end
    cycles(idle_delay);
    if (mbist_active || operations_seen != 0) begin
      $error("MBIST ran while traffic was busy");
      errors = errors + 1;
    end
    traffic_idle = 1'b1;
    wait (mbist_state == FINISHED);
    cycles(2);
    traffic_idle = 1'b0;
    expect_idle("after done");
    if (operations_seen != OPERATIONS || expected.size() != 0) begin
      $error("%0d operations, expected %0d", operations_seen, OPERATIONS);
      errors = errors + 1;
    end
    if (fail !== faulty) begin
      $error("fail %h, faulty macros %h", fail, faulty);
      errors = errors + 1;
    end
    runs_completed = runs_completed + 1;
  endtask

  // rst_n from done: LEAVING at the first low edge and idle at the next, while the fail bits stay
  // for two edges and then clear until two edges after rst_n rises
  task automatic reset_from_done(int length);
    logic [MACROS-1:0] fail_before;
    fail_before = fail;
    if (!done() || fail_before == '0) begin
      $error("reset from done: state %b fail %h before rst_n", mbist_state, fail_before);
      errors = errors + 1;
    end
    rst_n = 1'b0;
    for (int offset = 0; offset < length + 3; offset++) begin
      cycles(1);
      expect_state($sformatf("rst_n of %0d edges, %0d edges in", length, offset + 1),
                   offset == 0 ? LEAVING : IDLE, offset < 2 ? fail_before : '0);
      if (mbist_clear !== (offset >= 1 && offset <= length)) begin
        $error("rst_n of %0d edges, %0d edges in: mbist_clear %b", length, offset + 1, mbist_clear);
        errors = errors + 1;
      end
      if (offset == length - 1) begin
        rst_n = 1'b1;
      end
    end
    expect_idle("after rst_n from done");
  endtask

  initial begin
    int seed;
    int done_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("mbist_tb: seed %0d", seed);
    for (int stage = 0; stage < FAIL_LATENCY - 1; stage++) begin
      pending_valid[stage] = 1'b0;
      pending_fail[stage] = '0;
    end
    foreach (memory[macro, address]) begin
      memory[macro][address] = {8{$urandom}};
    end
    choose_faults(0);

    // A start bit left high through reset never starts a run
    cycles(4);
    rst_n = 1'b1;
    traffic_idle = 1'b1;
    cycles(40);
    expect_idle("start held high after reset");
    if (mbist_state !== IDLE) begin
      $error("state %b after reset", mbist_state);
      errors = errors + 1;
    end

    // Clean run, then runs with faults
    full_run(0, 30);
    cycles(20);
    if (!done()) begin
      $error("done did not stay");
      errors = errors + 1;
    end
    expect_idle("start still high after done");
    full_run(1, 3);
    full_run(3, 0);
    full_run(5, 7);

    // A start edge during a run is ignored
    choose_faults(0);
    build_expected();
    operations_seen = 0;
    traffic_idle = 1'b1;
    done_before = done_rises;
    pulse_start();
    cycles(900);
    pulse_start();
    wait (mbist_state == FINISHED);
    cycles(200);
    if (operations_seen != OPERATIONS || done_rises != done_before + 1 || busy()) begin
      $error("a start during the run was not ignored: %0d operations", operations_seen);
      errors = errors + 1;
    end

    // Reset aborts a run, and the next start runs whole
    build_expected();
    operations_seen = 0;
    pulse_start();
    cycles(1500 + $urandom_range(2000));
    @(negedge clk);
    rst_n = 1'b0;
    cycles(1);
    if (mbist_state !== IDLE || mbist_clear) begin
      $error("first edge of rst_n in a run: state %b clear %b", mbist_state, mbist_clear);
      errors = errors + 1;
    end
    cycles(1);
    expect_idle("during reset");
    if (mbist_state !== IDLE || !mbist_clear) begin
      $error("in reset: state %b clear %b", mbist_state, mbist_clear);
      errors = errors + 1;
    end
    rst_n = 1'b1;
    cycles(10);
    expect_idle("after abort");
    full_run(2, 5);

    // rst_n from done, long and one edge short, each after a run with faults
    reset_from_done(6);
    cycles(10);
    full_run(3, 2);
    reset_from_done(1);
    cycles(10);
    full_run(1, 0);

    if (runs_completed != 7) begin
      $error("%0d runs completed", runs_completed);
      errors = errors + 1;
    end
    $display("mbist_tb: %0d runs, %0d done rises", runs_completed, done_rises);
    if (errors == 0) begin
      $display("PASS mbist_tb");
    end else begin
      $display("FAIL mbist_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $display("FAIL mbist_tb: watchdog");
    $finish;
  end

endmodule
