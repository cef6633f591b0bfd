// Asynchronous FIFO from acq_clk to clk, with a registered head on the read side.
// Storage is written in the write clock and read through the head register, which loads whenever it
// is empty or being taken, unless read_enable is low. Each pointer crosses as Gray code through one sync_bit per bit, so a
// side sees the other's pointer late, never ahead: the write side can only overstate the level and
// the read side can only understate what is there.
module async_fifo #(
  parameter int WIDTH = 130,
  parameter int DEPTH = 8
) (
  input  logic                       write_clk,
  input  logic                       write_rst_n,
  input  logic                       write_valid,
  input  logic [WIDTH-1:0]           write_data,
  output logic [$clog2(DEPTH):0]     write_level,
  input  logic                       read_clk,
  input  logic                       read_rst_n,
  input  logic                       read_enable,
  output logic                       read_valid,
  output logic [WIDTH-1:0]           read_data,
  input  logic                       read_ready
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] value);
    logic [POINTER_WIDTH-1:0] result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic                     empty;
  logic                     load;

  // Write side
  assign write_pointer_next = write_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst_n && write_valid) begin
      storage[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
    end
  end

  assign write_level = write_pointer - from_gray(read_gray_synced);

  // Pointer synchronizers
  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_pointer_sync
    sync_bit u_read_gray_sync (
      .clk(write_clk),
      .data_in(read_gray[i]),
      .data_out(read_gray_synced[i])
    );

    sync_bit u_write_gray_sync (
      .clk(read_clk),
      .data_in(write_gray[i]),
      .data_out(write_gray_synced[i])
    );
  end

  // Read side
  assign empty = read_gray == write_gray_synced;
  assign load = read_enable && !empty && (!read_valid || read_ready);
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer_next;
        read_gray <= to_gray(read_pointer_next);
      end
      read_valid <= load || (read_valid && !read_ready);
    end
  end

  // Head register
  // The entry at the read pointer was written at least two read clocks before its pointer became
  // visible here, so the path from the write clock needs only a maximum delay.
  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= storage[read_pointer[ADDRESS_WIDTH-1:0]];
    end
  end

  no_overflow: assert property (@(posedge write_clk) disable iff (write_rst_n !== 1'b1)
    write_valid |-> write_level < POINTER_WIDTH'(DEPTH));

endmodule
