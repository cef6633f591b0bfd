// Memory BIST for the corner-turn buffer.
// A rising edge of the synchronized start bit asks the traffic to stop. Once the traffic is idle
// we take over the macros and run March C- on all 16 at once, first on a solid background and
// then on a checkerboard. The buffer compares the reads, so we wait MBIST_LATENCY cycles after
// the last operation before raising done and handing the macros back.
// The test access port brings busy, done and the fail bits across through synchronizers of its
// own. busy and done leave as one Gray-coded state, so that every change alters one bit, and the
// fail bits are final two edges or more before the state becomes done and clear two edges after
// it leaves done (at a start or rst_n), so that no jtag_tck edge can see them change while the
// synchronized state reads done.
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
  output logic [1:0]               mbist_state,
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

  // Self-test state; LEAVING is idle, taken from FINISHED at rst_n and left for IDLE at the next
  // edge, so that each step changes one bit
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] RUNNING = 2'b01;
  localparam logic [1:0] FINISHED = 2'b11;
  localparam logic [1:0] LEAVING = 2'b10;

  logic                     start_sync;
  logic                     start_previous;
  logic                     start;
  logic [1:0]               state;
  logic                     busy;
  logic                     active;
  logic                     issuing;
  logic                     clear_request;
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
  assign busy = state == RUNNING;

  // A start can't come at the edge after a reset of one edge, since start_previous is still 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= (state == FINISHED) ? LEAVING : IDLE;
    end else begin
      case (state)
        IDLE, FINISHED: begin
          if (start) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (flushed) begin
            state <= FINISHED;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
    end else begin
      if (busy & !active & traffic_idle) begin
        active <= 1'b1;
        issuing <= 1'b1;
      end
      if (issuing & last_operation) begin
        issuing <= 1'b0;
      end
      if (flushed) begin
        active <= 1'b0;
      end
    end
  end

  // The fail bits clear two edges after a start or after rst_n falls, and so on while it is low
  always_ff @(posedge clk) begin
    clear_request <= start | !rst_n;
    clear <= clear_request;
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
  assign mbist_state = state;
  assign mbist_active = active;
  assign mbist_clear = clear;
  assign mbist_enable = operation_enable;
  assign mbist_write = operation_write;
  assign mbist_check = operation_check;
  assign mbist_address = operation_address;
  assign mbist_pattern = operation_pattern;
  assign mbist_expect = operation_pattern;

endmodule
