// Unit testbench of corner_buffer with a behavioural macro
`timescale 1ns / 1ps

module corner_buffer_tb;
  import rasterizer_pkg::*;

  localparam int SLICE_WIDTH = (TILES + 1) * SAMPLE_WIDTH;
  localparam int GROUP_BITS = TILES * SAMPLE_WIDTH;

  // Edges from the read inputs to the local read registers, and from an MBIST operation to its fail
  localparam int READ_LATENCY = 3;
  localparam int COMPARE_LATENCY = 3;
  localparam int MBIST_LIMIT = MBIST_LATENCY;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          scan_en = 1'b0;
  logic                          write_valid = 1'b0;
  logic                          write_half = 1'b0;
  logic [2:0]                    write_macro = '0;
  logic [ADDRESS_WIDTH-1:0]      write_address = '0;
  logic [WORD_WIDTH-1:0]         write_data = '0;
  logic                          read_valid = 1'b0;
  logic                          read_half = 1'b0;
  logic [4:0]                    read_group = '0;
  logic [ADDRESS_WIDTH-1:0]      read_address = '0;
  logic                          mbist_active = 1'b0;
  logic                          mbist_enable = 1'b0;
  logic                          mbist_write = 1'b0;
  logic [ADDRESS_WIDTH-1:0]      mbist_address = '0;
  logic [1:0]                    mbist_pattern = '0;
  logic                          mbist_check = 1'b0;
  logic [1:0]                    mbist_expect = '0;
  logic                          mbist_clear = 1'b0;
  logic [MACROS-1:0]             mbist_fail;
  logic [MACROS*SLICE_WIDTH-1:0] local_data;

  corner_buffer dut (.*);

  always #0.470588 clk = ~clk;

  // Bench state
  logic [WORD_WIDTH-1:0]         contents [MACROS][256];
  logic [MACROS*SLICE_WIDTH-1:0] expected_at [int];
  int                            cycle = 0;
  int                            errors = 0;
  int                            checked_reads = 0;
  int                            boundary_reads = 0;
  int                            accesses [MACROS];
  int                            macro_edges [MACROS];
  int                            most_enabled = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Fault injection: one bit of one macro flipped in place
  logic flip_now = 1'b0;
  int   fault_place [3];

  for (genvar index = 0; index < MACROS; index++) begin : gen_fault
    always @(posedge flip_now) begin
      if (fault_place[0] == index) begin
        dut.gen_macro[index].u_sram.u_ram.memory[fault_place[1]][fault_place[2]] =
          ~dut.gen_macro[index].u_sram.u_ram.memory[fault_place[1]][fault_place[2]];
      end
    end
  end

  for (genvar index = 0; index < MACROS; index++) begin : gen_edges
    always @(posedge dut.gen_macro[index].macro_clk) begin
      macro_edges[index] = macro_edges[index] + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !dut.access_mbist && $countones(dut.access_enable) > most_enabled) begin
      most_enabled = $countones(dut.access_enable);
    end
  end

  function automatic logic [WORD_WIDTH-1:0] random_word();
    logic [WORD_WIDTH-1:0] word;
    for (int part = 0; part < WORD_WIDTH / 32; part++) begin
      word[32 * part +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic logic [MACROS*SLICE_WIDTH-1:0] read_slices(input int half, input int group,
                                                                input int address);
    logic [MACROS*SLICE_WIDTH-1:0] slices;
    logic [WORD_WIDTH-1:0]         word;
    int                            macro;
    int                            select;
    int                            index;
    slices = '0;
    macro = group / GROUPS_PER_MACRO;
    select = group % GROUPS_PER_MACRO;
    index = half * MACROS_PER_HALF + macro;
    word = contents[index][address];
    slices[SLICE_WIDTH * index +: GROUP_BITS] = word[GROUP_BITS * select +: GROUP_BITS];
    if (select < GROUPS_PER_MACRO - 1) begin
      slices[SLICE_WIDTH * index + GROUP_BITS +: SAMPLE_WIDTH] = word[GROUP_BITS * (select + 1) +: SAMPLE_WIDTH];
    end else if (macro < MACROS_PER_HALF - 1) begin
      slices[SLICE_WIDTH * (index + 1) + GROUP_BITS +: SAMPLE_WIDTH] = contents[index + 1][address][SAMPLE_WIDTH-1:0];
    end
    return slices;
  endfunction

  // One cycle: check the local read registers, then leave the inputs idle for the caller to set
  task automatic step();
    @(negedge clk);
    if (expected_at.exists(cycle - READ_LATENCY)) begin
      if (local_data !== expected_at[cycle - READ_LATENCY]) begin
        $error("cycle %0d: local_data differs from the read of cycle %0d", cycle, cycle - READ_LATENCY);
        errors = errors + 1;
      end
      expected_at.delete(cycle - READ_LATENCY);
      checked_reads = checked_reads + 1;
    end else if (rst_n && local_data !== '0) begin
      $error("cycle %0d: local_data not zero without a read", cycle);
      errors = errors + 1;
    end
    write_valid = 1'b0;
    read_valid = 1'b0;
    mbist_enable = 1'b0;
    mbist_write = 1'b0;
    mbist_check = 1'b0;
    mbist_clear = 1'b0;
    write_data = random_word();
    read_group = 5'($urandom);
    read_address = 8'($urandom);
    mbist_address = 8'($urandom);
  endtask

  task automatic write_word(input int half, input int macro, input int address, input logic [WORD_WIDTH-1:0] word);
    write_valid = 1'b1;
    write_half = 1'(half);
    write_macro = 3'(macro);
    write_address = 8'(address);
    write_data = word;
    contents[half * MACROS_PER_HALF + macro][address] = word;
    accesses[half * MACROS_PER_HALF + macro] += 1;
  endtask

  task automatic read_group_at(input int half, input int group, input int address);
    int macro;
    read_valid = 1'b1;
    read_half = 1'(half);
    read_group = 5'(group);
    read_address = 8'(address);
    expected_at[cycle] = read_slices(half, group, address);
    macro = group / GROUPS_PER_MACRO;
    accesses[half * MACROS_PER_HALF + macro] += 1;
    if (group % GROUPS_PER_MACRO == GROUPS_PER_MACRO - 1 && macro < MACROS_PER_HALF - 1) begin
      accesses[half * MACROS_PER_HALF + macro + 1] += 1;
      boundary_reads = boundary_reads + 1;
    end
  endtask

  task automatic mbist_operation(input bit write, input int address, input logic [1:0] pattern,
                                 input bit check, input logic [1:0] expect_word);
    mbist_enable = 1'b1;
    mbist_write = write;
    mbist_address = 8'(address);
    mbist_pattern = pattern;
    mbist_check = check;
    mbist_expect = expect_word;
    for (int index = 0; index < MACROS; index++) begin
      accesses[index] += 1;
      if (write) begin
        contents[index][address] = {(WORD_WIDTH / 2){pattern}};
      end
    end
  endtask

  task automatic expect_fail(input logic [MACROS-1:0] value, input string what);
    if (mbist_fail !== value) begin
      $error("%s: mbist_fail %h, expected %h", what, mbist_fail, value);
      errors = errors + 1;
    end
  endtask

  initial begin
    int read_half_now;
    int fault_macro;
    int fault_address;
    int fault_bit;
    int latency;

    foreach (accesses[index]) begin
      accesses[index] = 0;
      macro_edges[index] = 0;
    end

    // Reset, with the local registers cleared by its first edges
    repeat (4) step();
    rst_n = 1'b1;
    foreach (macro_edges[index]) begin
      macro_edges[index] = 0;
    end
    step();
    if (local_data !== '0) begin
      $error("local_data not cleared by reset");
      errors = errors + 1;
    end

    // Fill both halves
    for (int address = 0; address < 256; address++) begin
      for (int index = 0; index < MACROS; index++) begin
        step();
        write_word(index / MACROS_PER_HALF, index % MACROS_PER_HALF, address, random_word());
      end
    end

    // Reads of one half while the other is written
    read_half_now = 0;
    for (int count = 0; count < 6000; count++) begin
      step();
      if (count % 500 == 499) begin
        read_half_now = 1 - read_half_now;
      end
      if ($urandom_range(99) < 85) begin
        read_group_at(read_half_now, $urandom_range(COLUMN_GROUPS - 1), $urandom_range(255));
      end
      if ($urandom_range(99) < 50) begin
        write_word(1 - read_half_now, $urandom_range(MACROS_PER_HALF - 1), $urandom_range(255), random_word());
      end
    end

    // Every group of one address in a row, both halves
    for (int half = 0; half < 2; half++) begin
      for (int group = 0; group < COLUMN_GROUPS; group++) begin
        step();
        read_group_at(half, group, 17);
      end
    end
    repeat (READ_LATENCY + 1) step();

    if (most_enabled != 3) begin
      $error("at most %0d macros were enabled in one cycle, the traffic should reach 3", most_enabled);
      errors = errors + 1;
    end
    for (int index = 0; index < MACROS; index++) begin
      if (macro_edges[index] != accesses[index]) begin
        $error("macro %0d clocked %0d times for %0d accesses", index, macro_edges[index], accesses[index]);
        errors = errors + 1;
      end
    end

    // MBIST: checkerboard written and read back
    step();
    mbist_active = 1'b1;
    mbist_clear = 1'b1;
    for (int address = 0; address < 256; address++) begin
      step();
      mbist_operation(1'b1, address, 2'b01, 1'b0, 2'b00);
    end
    for (int address = 0; address < 256; address++) begin
      step();
      mbist_operation(1'b0, address, 2'b11, 1'b1, 2'b01);
    end
    repeat (MBIST_LIMIT) step();
    expect_fail('0, "clean read back");

    // One flipped bit: the fail lands in its own macro after COMPARE_LATENCY edges
    fault_macro = $urandom_range(MACROS - 1);
    fault_address = $urandom_range(255);
    fault_bit = $urandom_range(WORD_WIDTH - 1);
    fault_place = '{fault_macro, fault_address, fault_bit};
    flip_now = 1'b1;
    contents[fault_macro][fault_address][fault_bit] = ~contents[fault_macro][fault_address][fault_bit];
    step();
    flip_now = 1'b0;
    mbist_operation(1'b0, fault_address, 2'b00, 1'b1, 2'b01);
    latency = 0;
    while (mbist_fail == '0 && latency <= MBIST_LIMIT) begin
      step();
      latency = latency + 1;
    end
    if (latency != COMPARE_LATENCY) begin
      $error("fail landed %0d edges after the operation, expected %0d", latency, COMPARE_LATENCY);
      errors = errors + 1;
    end
    if (latency + 2 > MBIST_LATENCY) begin
      $error("fail landed %0d edges after the operation, too late for done %0d edges after it", latency,
             MBIST_LATENCY);
      errors = errors + 1;
    end
    expect_fail(MACROS'(1) << fault_macro, "single fault");

    // Sticky through good reads; an unchecked read never fails
    step();
    mbist_operation(1'b0, (fault_address + 1) % 256, 2'b00, 1'b1, 2'b01);
    step();
    mbist_operation(1'b0, fault_address, 2'b00, 1'b0, 2'b10);
    repeat (MBIST_LIMIT) step();
    expect_fail(MACROS'(1) << fault_macro, "sticky fail");

    // Wrong expectation fails every macro; clear empties the fails
    step();
    mbist_operation(1'b0, 3, 2'b00, 1'b1, 2'b10);
    repeat (MBIST_LIMIT) step();
    expect_fail('1, "wrong expectation");
    step();
    mbist_clear = 1'b1;
    step();
    expect_fail('0, "clear");

    // Solid background, then traffic again: the pattern is visible through a group read
    for (int address = 0; address < 4; address++) begin
      step();
      mbist_operation(1'b1, address, 2'b11, 1'b0, 2'b00);
    end
    step();
    mbist_active = 1'b0;
    step();
    read_group_at(0, 0, 200);
    step();
    read_group_at(1, 31, 2);
    step();
    read_group_at(0, 7, 1);
    repeat (READ_LATENCY + 1) step();

    // The fails stay through rst_n, and mbist_clear alone clears them, in reset or out of it
    step();
    mbist_active = 1'b1;
    mbist_operation(1'b0, 0, 2'b00, 1'b1, 2'b10);
    repeat (MBIST_LIMIT) step();
    expect_fail('1, "before reset");
    rst_n = 1'b0;
    mbist_active = 1'b0;
    repeat (4) step();
    expect_fail('1, "in reset");
    mbist_clear = 1'b1;
    step();
    expect_fail('0, "clear in reset");
    rst_n = 1'b1;
    step();
    mbist_active = 1'b1;
    mbist_operation(1'b0, 0, 2'b00, 1'b1, 2'b10);
    repeat (MBIST_LIMIT) step();
    expect_fail('1, "after reset");
    rst_n = 1'b0;
    mbist_active = 1'b0;
    step();
    rst_n = 1'b1;
    repeat (2) step();
    expect_fail('1, "after a reset of one edge");

    if (checked_reads < 5000 || boundary_reads < 500) begin
      $error("too few reads checked: %0d, %0d at a word boundary", checked_reads, boundary_reads);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("corner_buffer_tb: %0d reads checked, %0d across macros, fail latency %0d", checked_reads,
               boundary_reads, COMPARE_LATENCY);
      $display("PASS corner_buffer_tb");
    end else begin
      $display("FAIL corner_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL corner_buffer_tb: watchdog");
    $finish;
  end

endmodule
