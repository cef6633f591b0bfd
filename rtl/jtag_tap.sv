// IEEE 1149.1 test access port with the MBIST and status registers.
// The controller, the instruction register, the MBIST start bit and the TDO register clear
// asynchronously on jtag_trst_n, so they hold a known value even while jtag_tck is stopped.
// Capture and shift act on the rising edge of jtag_tck, updates and TDO on the falling edge.
// All data registers share one shift register, whose length follows the instruction.
// STATUS and STATUS_CLEAR both ask the core for a snapshot by a toggle of status_request; beside
// it, status_clear tells the core whether the snapshot also restarts the counters.
// Every signal read from the core passes through a two-stage synchronizer of its own, so all of
// them are sampled at the same jtag_tck edges. The core orders its changes so that readings stay
// coherent: the self-test state is Gray coded, the fail bits and the snapshot change only two
// core edges or more after their qualifier has fallen and before it rises, and the crossing
// bound keeps those edges apart (see mbist and status_counters).
module jtag_tap
  import rasterizer_pkg::*;
(
  input  logic                            jtag_tck,
  input  logic                            jtag_trst_n,
  input  logic                            jtag_tms,
  input  logic                            jtag_tdi,
  output logic                            jtag_tdo,
  output logic                            mbist_start,
  input  logic [1:0]                      mbist_state,
  input  logic [MACROS-1:0]               mbist_fail,
  output logic                            status_request,
  output logic                            status_clear,
  input  logic                            status_acknowledge,
  input  logic                            snapshot_valid,
  input  logic [3*STATUS_COUNT_WIDTH-1:0] status_snapshot
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } state_t;

  // Instructions; every other code selects BYPASS
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] STATUS = 4'b1010;
  localparam logic [3:0] STATUS_CLEAR = 4'b1011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE = 32'h15241001;
  localparam int IDCODE_LENGTH = 32;
  localparam int MBIST_STATUS_LENGTH = 2 + MACROS;
  localparam int STATUS_LENGTH = 1 + 3 * STATUS_COUNT_WIDTH;

  state_t                   state;
  state_t                   state_next;
  logic [3:0]               instruction_shift;
  logic [3:0]               instruction;
  logic [STATUS_LENGTH-1:0] data_shift;
  logic [STATUS_LENGTH-1:0] data_capture;
  logic [STATUS_LENGTH-1:0] data_shift_next;
  logic                     start;
  logic [1:0]               state_sync;
  logic                     busy_sync;
  logic                     done_sync;
  logic [MACROS-1:0]        fail_sync;
  logic                     acknowledge_sync;
  logic                     snapshot_valid_sync;
  logic [3*STATUS_COUNT_WIDTH-1:0] snapshot_sync;
  logic                     status_valid;
  logic                     tdo;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Every load of STATUS or STATUS_CLEAR asks the core for a fresh snapshot. The clear
  // qualifier changes with the toggle and is read by the core only once the synchronized
  // toggle differs from the acknowledge, two core cycles or more later (bundled data).
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      status_request <= 1'b0;
    end else if (state == UPDATE_IR && (instruction_shift == STATUS || instruction_shift == STATUS_CLEAR)) begin
      status_request <= !status_request;
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      status_clear <= 1'b0;
    end else if (state == UPDATE_IR && (instruction_shift == STATUS || instruction_shift == STATUS_CLEAR)) begin
      status_clear <= instruction_shift == STATUS_CLEAR;
    end
  end

  // Core-side status, each bit through its own synchronizer
  for (genvar index = 0; index < 2; index++) begin : gen_state_sync
    sync_bit u_sync (
      .clk(jtag_tck),
      .data_in(mbist_state[index]),
      .data_out(state_sync[index])
    );
  end

  for (genvar index = 0; index < MACROS; index++) begin : gen_fail_sync
    sync_bit u_sync (
      .clk(jtag_tck),
      .data_in(mbist_fail[index]),
      .data_out(fail_sync[index])
    );
  end

  sync_bit u_acknowledge_sync (
    .clk(jtag_tck),
    .data_in(status_acknowledge),
    .data_out(acknowledge_sync)
  );

  sync_bit u_snapshot_valid_sync (
    .clk(jtag_tck),
    .data_in(snapshot_valid),
    .data_out(snapshot_valid_sync)
  );

  for (genvar index = 0; index < 3 * STATUS_COUNT_WIDTH; index++) begin : gen_snapshot_sync
    sync_bit u_sync (
      .clk(jtag_tck),
      .data_in(status_snapshot[index]),
      .data_out(snapshot_sync[index])
    );
  end

  // Self-test state: 00 idle, 01 busy, 11 done, 10 idle
  assign busy_sync = state_sync == 2'b01;
  assign done_sync = state_sync == 2'b11;
  assign status_valid = acknowledge_sync == status_request && snapshot_valid_sync;

  // Data registers
  // The fail bits read as zeros while done is not set, and the snapshot while valid is not.
  always_comb begin
    data_capture = '0;
    case (instruction)
      IDCODE: begin
        data_capture[IDCODE_LENGTH-1:0] = IDCODE_VALUE;
      end
      MBIST_CTRL: begin
        data_capture[0] = start;
      end
      MBIST_STATUS: begin
        data_capture[0] = busy_sync;
        data_capture[1] = done_sync;
        data_capture[MBIST_STATUS_LENGTH-1:2] = done_sync ? fail_sync : '0;
      end
      STATUS, STATUS_CLEAR: begin
        data_capture[0] = status_valid;
        data_capture[STATUS_LENGTH-1:1] = status_valid ? snapshot_sync : '0;
      end
      default: begin
      end
    endcase
  end

  // TDI enters at the top bit of the selected register
  always_comb begin
    data_shift_next = {jtag_tdi, data_shift[STATUS_LENGTH-1:1]};
    case (instruction)
      IDCODE: begin
        data_shift_next[IDCODE_LENGTH-1] = jtag_tdi;
      end
      MBIST_STATUS: begin
        data_shift_next[MBIST_STATUS_LENGTH-1] = jtag_tdi;
      end
      STATUS, STATUS_CLEAR: begin
      end
      default: begin
        data_shift_next[0] = jtag_tdi;
      end
    endcase
  end

  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shift_next;
    end
  end

  // MBIST start bit; only jtag_trst_n clears it
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      start <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      start <= data_shift[0];
    end
  end

  // TDO
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  assign jtag_tdo = tdo;
  assign mbist_start = start;

endmodule
