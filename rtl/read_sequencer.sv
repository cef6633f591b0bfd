// The read sequencer takes the oldest full buffer half and reads it column-major, one read a cycle.
// For each column group it reads every waveform of the batch at the waveform's index, and tags the
// read with valid, first, last, group, half and the half's offset. A read tagged last makes every
// tile's shadow load, so it waits for last_grant from the drain merge, while all other reads follow
// back to back across groups and into the next half.
module read_sequencer
  import rasterizer_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                ready_valid,
  input  logic                                ready_half,
  input  logic [$clog2(MAX_BATCH):0]          ready_length,
  input  logic [SAMPLE_WIDTH:0]               ready_offset,
  output logic                                read_take,
  output logic                                read_release,
  output logic                                release_half,

  input  logic                                last_grant,

  output logic                                read_valid,
  output logic                                read_half,
  output logic [$clog2(COLUMN_GROUPS)-1:0]    read_group,
  output logic [ADDRESS_WIDTH-1:0]            read_address,
  output logic                                read_first,
  output logic                                read_last,
  output logic [SAMPLE_WIDTH:0]               read_offset,

  output logic                                reader_idle
);

  localparam int GROUP_BITS = $clog2(COLUMN_GROUPS);

  // Edges from the read register to the counter update: pin channel register, macro, local read
  // register, merge, repeater, tile input, span, hit and counters.
  localparam int READ_TO_COUNTER = 9;
  localparam int FLIGHT_BITS = $clog2(READ_TO_COUNTER + 1);

  // Current half
  // Whether the next read ends its group or its half is kept in registers, so that last_grant, which
  // comes from the far end of the spine, drives little logic.
  logic                     busy;
  logic                     half;
  logic [ADDRESS_WIDTH-1:0] final_address;
  logic                     single;
  logic [SAMPLE_WIDTH:0]    offset;
  logic [GROUP_BITS-1:0]    group;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     at_last;
  logic                     at_end;
  logic [FLIGHT_BITS-1:0]   flight;

  logic issue;
  logic take;
  logic busy_next;
  logic [FLIGHT_BITS-1:0] flight_next;

  assign issue = busy & (!at_last | last_grant);
  assign take = ready_valid & (!busy | (issue & at_end));

  always_comb begin
    busy_next = busy;
    if (take) begin
      busy_next = 1'b1;
    end else if (issue & at_end) begin
      busy_next = 1'b0;
    end
  end

  always_comb begin
    flight_next = flight;
    if (issue) begin
      flight_next = FLIGHT_BITS'(READ_TO_COUNTER);
    end else if (flight != 0) begin
      flight_next = flight - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      flight <= '0;
      reader_idle <= 1'b1;
    end else begin
      busy <= busy_next;
      flight <= flight_next;
      reader_idle <= !busy_next & (flight_next == 0);
    end
  end

  // Position in the half
  always_ff @(posedge clk) begin
    if (take) begin
      half <= ready_half;
      final_address <= ADDRESS_WIDTH'(ready_length - 1'b1);
      single <= ready_length == 1;
      offset <= ready_offset;
      group <= '0;
      address <= '0;
      at_last <= ready_length == 1;
      at_end <= 1'b0;
    end else if (issue) begin
      if (at_last) begin
        group <= group + 1'b1;
        address <= '0;
        at_last <= single;
        at_end <= single & (group == GROUP_BITS'(COLUMN_GROUPS - 2));
      end else begin
        address <= address + 1'b1;
        at_last <= address + 1'b1 == final_address;
        at_end <= (address + 1'b1 == final_address) & (&group);
      end
    end
  end

  // Read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_take <= 1'b0;
      read_release <= 1'b0;
    end else begin
      read_valid <= issue;
      read_take <= take;
      read_release <= issue & at_end;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_half <= half;
      read_group <= group;
      read_address <= address;
      read_first <= address == 0;
      read_last <= at_last;
      read_offset <= offset;
      release_half <= half;
    end
  end

endmodule
