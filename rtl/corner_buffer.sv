// Corner-turn buffer of sixteen 256x256 macros (half A is macros 0 to 7, half B is 8 to 15).
// Every macro input is registered at its pin channel behind the MBIST multiplexer, and each macro's
// clock is gated by its registered enable. One edge after a read, the local read register of the macro
// holding the group keeps its eight samples and the ninth, which at a word boundary comes from the
// next macro's register instead. Every other local register is zero, so the broadcast merges all
// sixteen with an OR.
module corner_buffer
  import rasterizer_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  write_valid,
  input  logic                                  write_half,
  input  logic [$clog2(MACROS_PER_HALF)-1:0]    write_macro,
  input  logic [ADDRESS_WIDTH-1:0]              write_address,
  input  logic [WORD_WIDTH-1:0]                 write_data,

  input  logic                                  read_valid,
  input  logic                                  read_half,
  input  logic [$clog2(COLUMN_GROUPS)-1:0]      read_group,
  input  logic [ADDRESS_WIDTH-1:0]              read_address,

  input  logic                                  mbist_active,
  input  logic                                  mbist_enable,
  input  logic                                  mbist_write,
  input  logic [ADDRESS_WIDTH-1:0]              mbist_address,
  input  logic [1:0]                            mbist_pattern,
  input  logic                                  mbist_check,
  input  logic [1:0]                            mbist_expect,
  input  logic                                  mbist_clear,
  output logic [MACROS-1:0]                     mbist_fail,

  output logic [MACROS*(TILES+1)*SAMPLE_WIDTH-1:0] local_data
);

  localparam int SLICE_WIDTH = (TILES + 1) * SAMPLE_WIDTH;
  localparam int GROUP_BITS = TILES * SAMPLE_WIDTH;
  localparam int SELECT_WIDTH = $clog2(GROUPS_PER_MACRO);
  localparam int MACRO_BITS = $clog2(MACROS_PER_HALF);
  localparam int CHANNELS = MACROS / 2;
  localparam int ENABLED_LIMIT = 3;

  // An operation that leaves mbist at edge k is registered at k+1, read at k+2 and compared into
  // mbist_fail at k+3.
  localparam int COMPARE_LATENCY = 3;

  logic [MACRO_BITS-1:0]   read_macro;
  logic [SELECT_WIDTH-1:0] read_select;

  assign read_macro = read_group[$clog2(COLUMN_GROUPS)-1:SELECT_WIDTH];
  assign read_select = read_group[SELECT_WIDTH-1:0];

  // Functional decode
  logic [MACROS-1:0] write_hit;
  logic [MACROS-1:0] read_primary;
  logic [MACROS-1:0] read_provider;

  for (genvar index = 0; index < MACROS; index++) begin : gen_decode
    localparam int HALF = index / MACROS_PER_HALF;
    localparam int MACRO = index % MACROS_PER_HALF;

    logic half_write;
    logic half_read;

    assign half_write = write_valid & (write_half == 1'(HALF));
    assign half_read = read_valid & (read_half == 1'(HALF));

    assign write_hit[index] = half_write & (write_macro == MACRO_BITS'(MACRO));
    assign read_primary[index] = half_read & (read_macro == MACRO_BITS'(MACRO));

    if (MACRO == 0) begin : gen_first
      assign read_provider[index] = 1'b0;
    end else begin : gen_next
      assign read_provider[index] = half_read & (read_macro == MACRO_BITS'(MACRO - 1)) & (&read_select);
    end
  end

  // Enable and write registers, MBIST multiplexer in front
  logic [MACROS-1:0] access_enable;
  logic [MACROS-1:0] access_write;
  logic [MACROS-1:0] access_primary;
  logic [MACROS-1:0] access_provider;
  logic              access_mbist;
  logic              access_check;
  logic [1:0]        access_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_enable <= '0;
      access_write <= '0;
      access_primary <= '0;
      access_provider <= '0;
      access_mbist <= 1'b0;
      access_check <= 1'b0;
    end else if (mbist_active) begin
      access_enable <= {MACROS{mbist_enable}};
      access_write <= {MACROS{mbist_enable & mbist_write}};
      access_primary <= '0;
      access_provider <= '0;
      access_mbist <= 1'b1;
      access_check <= mbist_enable & mbist_check;
    end else begin
      access_enable <= write_hit | read_primary | read_provider;
      access_write <= write_hit;
      access_primary <= read_primary;
      access_provider <= read_provider;
      access_mbist <= 1'b0;
      access_check <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    access_expect <= mbist_expect;
  end

  // Address, data and group select, shared by the two macros of a pin channel
  logic [ADDRESS_WIDTH-1:0] access_address [CHANNELS];
  logic [WORD_WIDTH-1:0]    access_data [CHANNELS];
  logic [SELECT_WIDTH-1:0]  access_select [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    localparam int HALF = (2 * channel) / MACROS_PER_HALF;
    localparam int LEFT = 2 * channel;

    logic half_write;
    logic address_load;
    logic data_load;
    logic data_clk;
    logic [WORD_WIDTH-1:0] data;

    assign half_write = write_valid & (write_half == 1'(HALF));
    assign address_load = mbist_active | (|write_hit[LEFT +: 2]) | (|read_primary[LEFT +: 2])
                        | (|read_provider[LEFT +: 2]);
    assign data_load = mbist_active ? mbist_write : (|write_hit[LEFT +: 2]);

    always_ff @(posedge clk) begin
      if (address_load) begin
        if (mbist_active) begin
          access_address[channel] <= mbist_address;
        end else if (half_write) begin
          access_address[channel] <= write_address;
        end else begin
          access_address[channel] <= read_address;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (|read_primary[LEFT +: 2]) begin
        access_select[channel] <= read_select;
      end
    end

    clock_gate u_data_gate (
      .clk(clk),
      .enable(data_load),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= mbist_active ? {(WORD_WIDTH / 2){mbist_pattern}} : write_data;
    end

    assign access_data[channel] = data;
  end

  // Role of each macro in the read it captures
  logic [MACROS-1:0]       capture_primary;
  logic [MACROS-1:0]       capture_provider;
  logic [MACROS-1:0]       capture_holding;
  logic [SELECT_WIDTH-1:0] capture_select [CHANNELS];
  logic                    capture_check;
  logic [1:0]              capture_expect;

  // The holding flags leave reset set, so that the local read registers are cleared by the first edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_primary <= '0;
      capture_provider <= '0;
      capture_holding <= '1;
      capture_check <= 1'b0;
    end else begin
      capture_primary <= access_primary;
      capture_provider <= access_provider;
      capture_holding <= capture_primary | capture_provider;
      capture_check <= access_check;
    end
  end

  always_ff @(posedge clk) begin
    capture_expect <= access_expect;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_capture_select
    always_ff @(posedge clk) begin
      capture_select[channel] <= access_select[channel];
    end
  end

  // Macros, local read registers and comparators
  for (genvar index = 0; index < MACROS; index++) begin : gen_macro
    localparam int CHANNEL = index / 2;

    logic                    macro_clk;
    logic [WORD_WIDTH-1:0]   read_word;
    logic [SELECT_WIDTH-1:0] select;
    logic [SAMPLE_WIDTH-1:0] ninth_option [GROUPS_PER_MACRO];
    logic [GROUP_BITS-1:0]   group_samples;
    logic [SAMPLE_WIDTH-1:0] ninth_sample;
    logic                    local_enable;
    logic                    local_clk;
    logic [SLICE_WIDTH-1:0]  local_register;
    logic [WORD_WIDTH/2-1:0] even_bits;
    logic [WORD_WIDTH/2-1:0] odd_bits;
    logic                    even_wrong;
    logic                    odd_wrong;
    logic                    mismatch;

    clock_gate u_macro_gate (
      .clk(clk),
      .enable(access_enable[index]),
      .test_enable(scan_en),
      .gated_clk(macro_clk)
    );

    sram_256x256 u_sram (
      .clk(macro_clk),
      .ce_in(access_enable[index]),
      .we_in(access_write[index]),
      .addr_in(access_address[CHANNEL]),
      .wd_in(access_data[CHANNEL]),
      .rd_out(read_word)
    );

    // Four-to-one group select
    // The last group of a word gets its ninth sample from the next macro.
    assign select = capture_select[CHANNEL];

    for (genvar slot = 0; slot < GROUPS_PER_MACRO; slot++) begin : gen_ninth
      if (slot == GROUPS_PER_MACRO - 1) begin : gen_boundary
        assign ninth_option[slot] = '0;
      end else begin : gen_inside
        assign ninth_option[slot] = read_word[GROUP_BITS * (slot + 1) +: SAMPLE_WIDTH];
      end
    end

    always_comb begin
      group_samples = '0;
      ninth_sample = '0;
      if (capture_primary[index]) begin
        group_samples = read_word[GROUP_BITS * select +: GROUP_BITS];
        ninth_sample = ninth_option[select];
      end else if (capture_provider[index]) begin
        ninth_sample = read_word[SAMPLE_WIDTH-1:0];
      end
    end

    assign local_enable = capture_primary[index] | capture_provider[index] | capture_holding[index];

    clock_gate u_local_gate (
      .clk(clk),
      .enable(local_enable),
      .test_enable(scan_en),
      .gated_clk(local_clk)
    );

    always_ff @(posedge local_clk) begin
      local_register <= {ninth_sample, group_samples};
    end

    assign local_data[SLICE_WIDTH * index +: SLICE_WIDTH] = local_register;

    // Comparator with sticky fail
    // The expected word repeats two bits, so the even and the odd bits are each checked for all ones
    // or all zeros, which takes far fewer gates than a compare bit by bit.
    for (genvar pair = 0; pair < WORD_WIDTH / 2; pair++) begin : gen_split
      assign even_bits[pair] = read_word[2 * pair];
      assign odd_bits[pair] = read_word[2 * pair + 1];
    end

    assign even_wrong = capture_expect[0] ? ~&even_bits : |even_bits;
    assign odd_wrong = capture_expect[1] ? ~&odd_bits : |odd_bits;
    assign mismatch = capture_check & (even_wrong | odd_wrong);

    // mbist_clear also follows rst_n, two edges late, so the bits stay while the test access
    // port may still see done
    always_ff @(posedge clk) begin
      if (mbist_clear) begin
        mbist_fail[index] <= 1'b0;
      end else if (mismatch) begin
        mbist_fail[index] <= 1'b1;
      end
    end
  end

  // Checks
  enabled_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !access_mbist |-> $countones(access_enable) <= ENABLED_LIMIT);

  // The last compare lands two edges or more before mbist raises done
  compare_in_time: assert property (@(posedge clk) COMPARE_LATENCY + 2 <= MBIST_LATENCY);

  halves_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !mbist_active |-> !(write_valid & read_valid & (write_half == read_half)));

endmodule
