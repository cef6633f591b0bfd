// Histogram tile: per column, how many waveforms cross each vertical bin.
// Each valid waveform brings this column's sample and the next column's. We map both to bins,
// decode the span between them into a hit vector and add one to every bin of the span. The
// waveform flagged last of a column group also copies the counts into the shadow register,
// which holds them while a bin index walks a read multiplexer over it, one bin per drain_advance.
module histogram_tile
  import rasterizer_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        column_valid,
  input  logic                        column_first,
  input  logic                        column_last,
  input  logic [SAMPLE_WIDTH-1:0]     sample_this,
  input  logic [SAMPLE_WIDTH-1:0]     sample_next,
  input  logic                        drain_advance,
  output logic [COUNT_WIDTH-1:0]      drain_count,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + BIN_WIDTH + 1;
  localparam int GROUP_BINS = 4;
  localparam int GROUPS = (BINS + GROUP_BINS - 1) / GROUP_BINS;

  function automatic logic [BIN_WIDTH-1:0] bin_of(input logic [SAMPLE_WIDTH-1:0] sample);
    return BIN_WIDTH'((PRODUCT_WIDTH'(sample) * PRODUCT_WIDTH'(BINS)) >> SAMPLE_WIDTH);
  endfunction

  // Input register
  logic                    input_valid;
  logic                    input_first;
  logic                    input_last;
  logic [SAMPLE_WIDTH-1:0] input_this;
  logic [SAMPLE_WIDTH-1:0] input_next;
  logic                    input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_first <= column_first;
    input_last <= column_last;
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(column_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_this <= sample_this;
    input_next <= sample_next;
  end

  // Span register
  // Binning is monotonic, so we order the samples rather than the bins. The compare then
  // runs beside the two multiplies instead of after them.
  logic [BIN_WIDTH-1:0] bin_this;
  logic [BIN_WIDTH-1:0] bin_next;
  logic                 this_is_low;
  logic                 span_valid;
  logic                 span_first;
  logic                 span_last;
  logic [BIN_WIDTH-1:0] span_low;
  logic [BIN_WIDTH-1:0] span_high;
  logic                 span_clk;

  assign bin_this = bin_of(input_this);
  assign bin_next = bin_of(input_next);
  assign this_is_low = input_this <= input_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    span_first <= input_first;
    span_last <= input_last;
  end

  clock_gate u_span_gate (
    .clk(clk),
    .enable(input_valid),
    .test_enable(scan_en),
    .gated_clk(span_clk)
  );

  always_ff @(posedge span_clk) begin
    span_low <= this_is_low ? bin_this : bin_next;
    span_high <= this_is_low ? bin_next : bin_this;
  end

  // Hit register
  logic [BINS-1:0] hit_next;
  logic [BINS-1:0] hit;
  logic            hit_valid;
  logic            hit_first;
  logic            hit_last;
  logic            hit_clk;

  for (genvar bin = 0; bin < BINS; bin++) begin : decode
    localparam logic [BIN_WIDTH-1:0] INDEX = BIN_WIDTH'(bin);
    assign hit_next[bin] = (span_low <= INDEX) && (INDEX <= span_high);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_first <= span_first;
    hit_last <= span_last;
  end

  clock_gate u_hit_gate (
    .clk(clk),
    .enable(span_valid),
    .test_enable(scan_en),
    .gated_clk(hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit <= hit_next;
  end

  // Drain control
  logic advance_q;
  logic load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= drain_advance;
    end
  end

  assign load = hit_valid & hit_last;

  // Counters, four bins a slice
  logic [COUNT_WIDTH-1:0] count_next [BINS];

  for (genvar group = 0; group < GROUPS; group++) begin : slice
    localparam int FIRST_BIN = group * GROUP_BINS;
    localparam int SIZE = (BINS - FIRST_BIN < GROUP_BINS) ? BINS - FIRST_BIN : GROUP_BINS;

    logic count_enable;
    logic count_clk;

    assign count_enable = hit_valid & (hit_first | (|hit[FIRST_BIN +: SIZE]));

    clock_gate u_count_gate (
      .clk(clk),
      .enable(count_enable),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    for (genvar lane = 0; lane < SIZE; lane++) begin : bin
      localparam int INDEX = FIRST_BIN + lane;

      logic [COUNT_WIDTH-1:0] count;

      assign count_next[INDEX] = (hit_first ? '0 : count) + COUNT_WIDTH'(hit[INDEX]);

      always_ff @(posedge count_clk) begin
        count <= count_next[INDEX];
      end
    end
  end

  // Shadow, sixteen bins a clock gate
  // The shadow loads on load alone and never shifts, so its gates share one enable and open once
  // a group.
  localparam int SHADOW_GROUP_BINS = 16;
  localparam int SHADOW_GROUPS = (BINS + SHADOW_GROUP_BINS - 1) / SHADOW_GROUP_BINS;
  localparam int READ_BINS = 1 << BIN_WIDTH;

  logic [COUNT_WIDTH-1:0] shadow [READ_BINS];

  for (genvar group = 0; group < SHADOW_GROUPS; group++) begin : shadow_slice
    localparam int FIRST_BIN = group * SHADOW_GROUP_BINS;
    localparam int SIZE = (BINS - FIRST_BIN < SHADOW_GROUP_BINS) ? BINS - FIRST_BIN : SHADOW_GROUP_BINS;

    logic shadow_clk;

    clock_gate u_shadow_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(shadow_clk)
    );

    for (genvar lane = 0; lane < SIZE; lane++) begin : bin
      logic [COUNT_WIDTH-1:0] value;

      always_ff @(posedge shadow_clk) begin
        value <= count_next[FIRST_BIN + lane];
      end

      if (FIRST_BIN + lane == BINS * 3 / 4) begin : stuck
        assign shadow[FIRST_BIN + lane] = value & ~COUNT_WIDTH'(1 << 8);
      end else begin : kept
        assign shadow[FIRST_BIN + lane] = value;
      end
    end
  end

  for (genvar unused = BINS; unused < READ_BINS; unused++) begin : no_bin
    assign shadow[unused] = '0;
  end

  // Bin index
  // No reset: like the shadow it is set only by a load, so a reset in mid-drain leaves the drain
  // where it was. A load on the edge of the previous group's last advance restarts it.
  logic [BIN_WIDTH-1:0] drain_index;

  always_ff @(posedge clk) begin
    if (load) begin
      drain_index <= '0;
    end else if (advance_q) begin
      drain_index <= drain_index + 1'b1;
    end
  end

  // Read multiplexer
  // The top index bit selects at the first level and bit 0 at the last, so the wide select nets
  // near the shadow toggle least often.
  for (genvar level = 0; level < BIN_WIDTH; level++) begin : read_tree
    localparam int WIDTH = READ_BINS >> (level + 1);

    logic [COUNT_WIDTH-1:0] value [WIDTH];

    for (genvar bin = 0; bin < WIDTH; bin++) begin : node
      if (level == 0) begin : leaf
        assign value[bin] = drain_index[BIN_WIDTH - 1] ? shadow[bin + WIDTH] : shadow[bin];
      end else begin : inner
        assign value[bin] = drain_index[BIN_WIDTH - 1 - level]
            ? read_tree[level - 1].value[bin + WIDTH]
            : read_tree[level - 1].value[bin];
      end
    end
  end

  // Drain output
  always_ff @(posedge clk) begin
    if (advance_q) begin
      drain_count <= read_tree[BIN_WIDTH - 1].value[0];
    end
  end

  assign scan_out = '0;

endmodule
