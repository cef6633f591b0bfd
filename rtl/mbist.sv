// Memory BIST for the corner-turn buffer.
// A rising edge of the synchronized start bit asks the traffic to stop. Once the traffic is idle
// we take over the macros and run March C- on all 16 at once, first on a solid background and
// then on a checkerboard. The buffer compares the reads, so we wait MBIST_LATENCY cycles after
// the last operation before raising done and handing the macros back.
module mbist
  import rasterizer_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     mbist_start,
  input  logic                     traffic_idle,
  output logic                     mbist_request,
  output logic                     mbist_active,
  output logic                     mbist_busy,
  output logic                     mbist_done,
  output logic                     mbist_clear,
  output logic                     mbist_enable,
  output logic                     mbist_write,
  output logic [ADDRESS_WIDTH-1:0] mbist_address,
  output logic [1:0]               mbist_pattern,
  output logic                     mbist_check,
  output logic [1:0]               mbist_expect
);

  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = '1;
  localparam logic [ADDRESS_WIDTH-1:0] FLUSH_END = ADDRESS_WIDTH'(MBIST_LATENCY - 1);

  logic                     start_sync;
  logic                     start_previous;
  logic                     start;
  logic                     busy;
  logic                     active;
  logic                     issuing;
  logic                     done;
  logic                     clear;
  logic                     flushed;
  logic                     sequencer_clk;
  logic                     background;
  logic [2:0]               element;
  logic [ADDRESS_WIDTH-1:0] count;
  logic                     second;
  logic                     paired;
  logic                     descending;
  logic                     writing;
  logic                     value;
  logic                     last_operation;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [1:0]               pattern;
  logic                     operation_enable;
  logic                     operation_write;
  logic                     operation_check;
  logic [ADDRESS_WIDTH-1:0] operation_address;
  logic [1:0]               operation_pattern;

  // Start detection
  sync_bit u_start_sync (
    .clk(clk),
    .data_in(mbist_start),
    .data_out(start_sync)
  );

  // The previous value resets to 1, so a start bit that is high through reset needs a low first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_sync;
    end
  end

  assign start = start_sync & !start_previous & !busy;

  // Run control
  assign flushed = active & !issuing & (count == FLUSH_END);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      active <= 1'b0;
      issuing <= 1'b0;
      done <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= start;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
      end
      if (busy & !active & traffic_idle) begin
        active <= 1'b1;
        issuing <= 1'b1;
      end
      if (issuing & last_operation) begin
        issuing <= 1'b0;
      end
      if (flushed) begin
        busy <= 1'b0;
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // March sequence
  clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(start | busy),
    .test_enable(scan_en),
    .gated_clk(sequencer_clk)
  );

  assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign writing = (element == 3'd0) | second;
  assign value = element[0] ^ !writing;
  assign last_operation = background & (element == LAST_ELEMENT) & (count == LAST_ADDRESS);

  // After the last operation the address count runs on through the flush
  always_ff @(posedge sequencer_clk) begin
    if (start) begin
      background <= 1'b0;
      element <= 3'd0;
      count <= '0;
      second <= 1'b0;
    end else if (issuing) begin
      if (paired & !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 1'b1;
        if (count == LAST_ADDRESS) begin
          if (element == LAST_ELEMENT) begin
            element <= 3'd0;
            background <= 1'b1;
          end else begin
            element <= element + 1'b1;
          end
        end
      end
    end else if (active) begin
      count <= count + 1'b1;
    end
  end

  // Operation register
  // The checkerboard alternates the two halves of the pattern with address bit 0
  assign address = descending ? ~count : count;
  assign pattern[0] = background ? value ^ address[0] : value;
  assign pattern[1] = background ? !(value ^ address[0]) : value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_enable <= 1'b0;
      operation_write <= 1'b0;
      operation_check <= 1'b0;
    end else begin
      operation_enable <= issuing;
      operation_write <= issuing & writing;
      operation_check <= issuing & !writing;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    operation_address <= address;
    operation_pattern <= pattern;
  end

  assign mbist_request = busy;
  assign mbist_busy = busy;
  assign mbist_active = active;
  assign mbist_done = done;
  assign mbist_clear = clear;
  assign mbist_enable = operation_enable;
  assign mbist_write = operation_write;
  assign mbist_check = operation_check;
  assign mbist_address = operation_address;
  assign mbist_pattern = operation_pattern;
  assign mbist_expect = operation_pattern;

endmodule
