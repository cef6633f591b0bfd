// Behavioural histogram tile with the contract's pipeline and drain timing
module read_sequencer_tile
  import rasterizer_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    column_valid,
  input  logic                    column_first,
  input  logic                    column_last,
  input  logic [SAMPLE_WIDTH-1:0] sample_this,
  input  logic [SAMPLE_WIDTH-1:0] sample_next,
  input  logic                    drain_advance,
  output logic [COUNT_WIDTH-1:0]  drain_count
);

  function automatic int bin_of(input logic [SAMPLE_WIDTH-1:0] sample);
    return (int'(sample) * BINS) >> SAMPLE_WIDTH;
  endfunction

  // Input, span and hit registers
  logic                    input_valid;
  logic                    input_first;
  logic                    input_last;
  logic [SAMPLE_WIDTH-1:0] input_this;
  logic [SAMPLE_WIDTH-1:0] input_next;
  logic                    span_valid;
  logic                    span_first;
  logic                    span_last;
  int                      span_low;
  int                      span_high;
  logic                    hit_valid;
  logic                    hit_first;
  logic                    hit_last;
  logic [BINS-1:0]         hit;
  logic                    advance_q;
  int                      count [BINS];
  int                      shadow [BINS];

  always_ff @(posedge clk) begin
    input_valid <= rst_n & column_valid;
    input_first <= column_first;
    input_last <= column_last;
    if (column_valid) begin
      input_this <= sample_this;
      input_next <= sample_next;
    end

    span_valid <= rst_n & input_valid;
    span_first <= input_first;
    span_last <= input_last;
    if (input_valid) begin
      span_low <= bin_of(input_this < input_next ? input_this : input_next);
      span_high <= bin_of(input_this < input_next ? input_next : input_this);
    end

    hit_valid <= rst_n & span_valid;
    hit_first <= span_first;
    hit_last <= span_last;
    if (span_valid) begin
      for (int bin = 0; bin < BINS; bin++) begin
        hit[bin] <= (span_low <= bin) && (bin <= span_high);
      end
    end

    advance_q <= rst_n & drain_advance;
    if (advance_q) begin
      drain_count <= COUNT_WIDTH'(shadow[0]);
    end

    for (int bin = 0; bin < BINS; bin++) begin
      int sum;
      sum = (hit_first ? 0 : count[bin]) + int'(hit[bin]);
      if (hit_valid) begin
        count[bin] <= sum;
      end
      if (hit_valid && hit_last) begin
        shadow[bin] <= sum;
      end else if (advance_q) begin
        shadow[bin] <= (bin + 1 < BINS) ? shadow[bin + 1] : 0;
      end
    end
  end

  // Interlock check: every load finds the previous group's bins all sent, the last one at the
  // latest on the load's own edge
  int sent = BINS;
  int loads = 0;
  int coincident_loads = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent = BINS;
    end else begin
      if (advance_q) begin
        sent = sent + 1;
        if (sent > BINS) begin
          $error("%m: advance with no loaded bin left");
        end
      end
      if (hit_valid && hit_last) begin
        if (sent != BINS) begin
          $error("%m: shadow loaded with %0d bins of the previous group unsent", BINS - sent);
        end
        if (advance_q) begin
          coincident_loads = coincident_loads + 1;
        end
        loads = loads + 1;
        sent = 0;
      end
    end
  end

endmodule
