// The broadcast merges the sixteen local read registers, adds the half's vertical offset to the nine
// samples and sends every tile its pair of columns through a repeater register of its own. The read
// tags travel beside the read through a short delay line and meet its data at the merge.
module broadcast
  import rasterizer_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     read_valid,
  input  logic                                     read_first,
  input  logic                                     read_last,
  input  logic [$clog2(COLUMN_GROUPS)-1:0]         read_group,
  input  logic [SAMPLE_WIDTH:0]                    read_offset,

  input  logic [MACROS*(TILES+1)*SAMPLE_WIDTH-1:0] local_data,

  output logic [TILES-1:0]                         column_valid,
  output logic [TILES-1:0]                         column_first,
  output logic [TILES-1:0]                         column_last,
  output logic [TILES*SAMPLE_WIDTH-1:0]            sample_this,
  output logic [TILES*SAMPLE_WIDTH-1:0]            sample_next
);

  localparam int SLICE_WIDTH = (TILES + 1) * SAMPLE_WIDTH;

  // Register stages between the read register and the local read register
  localparam int BUFFER_STAGES = 3;

  // Saturating offset
  // The offset is prepared while the read is still in the buffer, as its low byte for a modular add
  // and a bound that the sample is compared with beside the add. A sample above the bound saturates
  // at 255 for a raising offset, and one below it at 0 for a lowering offset.
  function automatic logic [SAMPLE_WIDTH-1:0] offset_sample(input logic [SAMPLE_WIDTH-1:0] sample,
                                                            input logic [SAMPLE_WIDTH-1:0] addend,
                                                            input logic [SAMPLE_WIDTH-1:0] bound,
                                                            input logic raise,
                                                            input logic floor);
    logic [SAMPLE_WIDTH-1:0] sum;
    sum = sample + addend;
    if (raise && sample > bound) begin
      return '1;
    end else if (!raise && (floor || sample < bound)) begin
      return '0;
    end
    return sum;
  endfunction

  // Tag delay line
  logic                    tag_valid [BUFFER_STAGES+1];
  logic                    tag_first [BUFFER_STAGES+1];
  logic                    tag_last [BUFFER_STAGES+1];
  logic                    tag_end [BUFFER_STAGES+1];
  logic [SAMPLE_WIDTH-1:0] tag_addend [BUFFER_STAGES+1];
  logic [SAMPLE_WIDTH-1:0] tag_bound [BUFFER_STAGES+1];
  logic                    tag_raise [BUFFER_STAGES+1];
  logic                    tag_floor [BUFFER_STAGES+1];
  logic [SAMPLE_WIDTH:0]   lowering;

  // The bound is 255-k for a raise by k and k for a lowering by k. Lowering by 256 clears every sample.
  assign lowering = -read_offset;

  assign tag_valid[0] = read_valid;
  assign tag_first[0] = read_first;
  assign tag_last[0] = read_last;
  assign tag_end[0] = &read_group;
  assign tag_addend[0] = read_offset[SAMPLE_WIDTH-1:0];
  assign tag_raise[0] = !read_offset[SAMPLE_WIDTH];
  assign tag_bound[0] = read_offset[SAMPLE_WIDTH] ? lowering[SAMPLE_WIDTH-1:0] : ~read_offset[SAMPLE_WIDTH-1:0];
  assign tag_floor[0] = lowering[SAMPLE_WIDTH];

  for (genvar stage = 1; stage <= BUFFER_STAGES; stage++) begin : gen_tag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid[stage] <= 1'b0;
      end else begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (tag_valid[stage-1]) begin
        tag_first[stage] <= tag_first[stage-1];
        tag_last[stage] <= tag_last[stage-1];
        tag_end[stage] <= tag_end[stage-1];
        tag_addend[stage] <= tag_addend[stage-1];
        tag_bound[stage] <= tag_bound[stage-1];
        tag_raise[stage] <= tag_raise[stage-1];
        tag_floor[stage] <= tag_floor[stage-1];
      end
    end
  end

  // Half merge and offset
  logic [SLICE_WIDTH-1:0]  merged;
  logic [SLICE_WIDTH-1:0]  adjusted;
  logic                    merge_valid;
  logic                    merge_first;
  logic                    merge_last;
  logic                    merge_end;
  logic [SLICE_WIDTH-1:0]  merge_samples;

  always_comb begin
    merged = '0;
    for (int index = 0; index < MACROS; index++) begin
      merged = merged | local_data[SLICE_WIDTH * index +: SLICE_WIDTH];
    end
  end

  for (genvar column = 0; column <= TILES; column++) begin : gen_offset
    assign adjusted[SAMPLE_WIDTH * column +: SAMPLE_WIDTH] =
      offset_sample(merged[SAMPLE_WIDTH * column +: SAMPLE_WIDTH], tag_addend[BUFFER_STAGES],
                    tag_bound[BUFFER_STAGES], tag_raise[BUFFER_STAGES], tag_floor[BUFFER_STAGES]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= tag_valid[BUFFER_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[BUFFER_STAGES]) begin
      merge_first <= tag_first[BUFFER_STAGES];
      merge_last <= tag_last[BUFFER_STAGES];
      merge_end <= tag_end[BUFFER_STAGES];
      merge_samples <= adjusted;
    end
  end

  // Repeater registers, one copy per tile column
  // The eight copies are equal and must stay apart, because each is placed below its own tile column.
  // Column 255 has no next sample, so the last tile of the last group gets its own sample twice.
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_repeater
    logic [SAMPLE_WIDTH-1:0] next;

    if (tile == TILES - 1) begin : gen_edge
      assign next = merge_end ? merge_samples[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH]
                              : merge_samples[SAMPLE_WIDTH * (tile + 1) +: SAMPLE_WIDTH];
    end else begin : gen_inner
      assign next = merge_samples[SAMPLE_WIDTH * (tile + 1) +: SAMPLE_WIDTH];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[tile] <= 1'b0;
      end else begin
        column_valid[tile] <= merge_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (merge_valid) begin
        column_first[tile] <= merge_first;
        column_last[tile] <= merge_last;
        sample_this[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH] <= merge_samples[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH];
        sample_next[SAMPLE_WIDTH * tile +: SAMPLE_WIDTH] <= next;
      end
    end
  end

endmodule
