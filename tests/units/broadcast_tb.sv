// Unit testbench of broadcast against a reference of merge, offset and column pairs
`timescale 1ns / 1ps

module broadcast_tb;
  import rasterizer_pkg::*;

  localparam int SLICE_WIDTH = (TILES + 1) * SAMPLE_WIDTH;

  // Edges from the read tags to the local read registers and to the repeater registers
  localparam int DATA_DELAY = 3;
  localparam int OUTPUT_DELAY = 5;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          read_valid = 1'b0;
  logic                          read_first = 1'b0;
  logic                          read_last = 1'b0;
  logic [4:0]                    read_group = '0;
  logic [8:0]                    read_offset = '0;
  logic [MACROS*SLICE_WIDTH-1:0] local_data = '0;
  logic [TILES-1:0]              column_valid;
  logic [TILES-1:0]              column_first;
  logic [TILES-1:0]              column_last;
  logic [TILES*SAMPLE_WIDTH-1:0] sample_this;
  logic [TILES*SAMPLE_WIDTH-1:0] sample_next;

  broadcast dut (.*);

  always #0.470588 clk = ~clk;

  typedef struct {
    bit                     valid;
    bit                     first;
    bit                     last;
    int                     group;
    int                     offset;
    logic [SLICE_WIDTH-1:0] samples;
  } read_t;

  read_t reads [int];
  int    cycle = 0;
  int    errors = 0;
  int    checked = 0;
  int    clamped_low = 0;
  int    clamped_high = 0;
  int    edge_reads = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int adjust(input int sample, input int offset);
    int sum;
    sum = sample + offset;
    return sum < 0 ? 0 : (sum > 255 ? 255 : sum);
  endfunction

  function automatic int signed_offset(input logic [8:0] offset);
    return offset[8] ? int'(offset) - 512 : int'(offset);
  endfunction

  task automatic check_outputs(input read_t read);
    for (int tile = 0; tile < TILES; tile++) begin
      int this_sample;
      int next_sample;
      if (column_valid[tile] !== read.valid) begin
        $error("cycle %0d: column_valid[%0d] is %b", cycle, tile, column_valid[tile]);
        errors = errors + 1;
      end
      if (read.valid) begin
        this_sample = adjust(int'(read.samples[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH]), read.offset);
        if (tile == TILES - 1 && read.group == COLUMN_GROUPS - 1) begin
          next_sample = this_sample;
        end else begin
          next_sample = adjust(int'(read.samples[SAMPLE_WIDTH * (tile + 1) +: SAMPLE_WIDTH]), read.offset);
        end
        if (column_first[tile] !== read.first || column_last[tile] !== read.last
            || int'(sample_this[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH]) != this_sample
            || int'(sample_next[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH]) != next_sample) begin
          $error("cycle %0d tile %0d: %b %b %0d %0d, expected %b %b %0d %0d", cycle, tile, column_first[tile],
                 column_last[tile], sample_this[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH],
                 sample_next[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH], read.first, read.last, this_sample, next_sample);
          errors = errors + 1;
        end
        if (this_sample == 0) begin
          clamped_low = clamped_low + 1;
        end
        if (this_sample == 255) begin
          clamped_high = clamped_high + 1;
        end
      end
    end
    if (read.valid) begin
      checked = checked + 1;
      if (read.group == COLUMN_GROUPS - 1) begin
        edge_reads = edge_reads + 1;
      end
    end
  endtask

  function automatic logic [7:0] pick_sample();
    case ($urandom_range(5))
      0: return 8'd0;
      1: return 8'd255;
      default: return 8'($urandom);
    endcase
  endfunction

  initial begin
    read_t read;
    int    primary;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int count = 0; count < 4000; count++) begin
      @(negedge clk);

      // Outputs of the read tagged OUTPUT_DELAY cycles ago
      if (reads.exists(cycle - OUTPUT_DELAY)) begin
        check_outputs(reads[cycle - OUTPUT_DELAY]);
        reads.delete(cycle - OUTPUT_DELAY);
      end

      // Local read registers of the read tagged DATA_DELAY cycles ago, split over two macros
      local_data = '0;
      if (reads.exists(cycle - DATA_DELAY) && reads[cycle - DATA_DELAY].valid) begin
        primary = $urandom_range(MACROS - 2);
        local_data[SLICE_WIDTH * primary +: SLICE_WIDTH - SAMPLE_WIDTH] =
          reads[cycle - DATA_DELAY].samples[SLICE_WIDTH - SAMPLE_WIDTH - 1:0];
        local_data[SLICE_WIDTH * (primary + $urandom_range(1)) + SLICE_WIDTH - SAMPLE_WIDTH +: SAMPLE_WIDTH] =
          reads[cycle - DATA_DELAY].samples[SLICE_WIDTH - SAMPLE_WIDTH +: SAMPLE_WIDTH];
      end

      // New read tags
      read.valid = $urandom_range(99) < 80;
      read.first = 1'($urandom);
      read.last = 1'($urandom);
      read.group = $urandom_range(99) < 20 ? COLUMN_GROUPS - 1 : $urandom_range(COLUMN_GROUPS - 1);
      case ($urandom_range(4))
        0: read.offset = -256;
        1: read.offset = 255;
        2: read.offset = 0;
        default: read.offset = $urandom_range(511) - 256;
      endcase
      for (int column = 0; column <= TILES; column++) begin
        read.samples[SAMPLE_WIDTH * column +: SAMPLE_WIDTH] = pick_sample();
      end
      reads[cycle] = read;
      read_valid = read.valid;
      read_first = read.valid ? read.first : 1'($urandom);
      read_last = read.valid ? read.last : 1'($urandom);
      read_group = 5'(read.group);
      read_offset = 9'(read.offset);
      if (signed_offset(read_offset) != read.offset) begin
        $error("offset encoding");
        errors = errors + 1;
      end
    end

    if (checked < 3000 || clamped_low == 0 || clamped_high == 0 || edge_reads < 300) begin
      $error("weak run: %0d reads, %0d clamped low, %0d high, %0d of group 31", checked, clamped_low,
             clamped_high, edge_reads);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("broadcast_tb: %0d reads checked, %0d of group 31", checked, edge_reads);
      $display("PASS broadcast_tb");
    end else begin
      $display("FAIL broadcast_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
