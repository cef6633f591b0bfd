// corner_buffer with clk driven by a register that toggles on every step of the global clock, so
// that one clock period is two steps of an induction
module clock_source (
  output reg clk
);

  always @($global_clock)
    clk <= !clk;

endmodule

module corner_buffer_formal (
  input          rst_n,
  input          scan_en,
  input          write_valid,
  input          write_half,
  input  [2:0]   write_macro,
  input  [7:0]   write_address,
  input  [255:0] write_data,
  input          read_valid,
  input          read_half,
  input  [4:0]   read_group,
  input  [7:0]   read_address,
  input          mbist_active,
  input          mbist_enable,
  input          mbist_write,
  input  [7:0]   mbist_address,
  input  [1:0]   mbist_pattern,
  input          mbist_check,
  input  [1:0]   mbist_expect,
  input          mbist_clear,
  output [15:0]  mbist_fail,
  output [1151:0] local_data
);

  wire clk;

  clock_source u_clock (
    .clk(clk)
  );

  corner_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_macro(write_macro),
    .write_address(write_address),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_group(read_group),
    .read_address(read_address),
    .mbist_active(mbist_active),
    .mbist_enable(mbist_enable),
    .mbist_write(mbist_write),
    .mbist_address(mbist_address),
    .mbist_pattern(mbist_pattern),
    .mbist_check(mbist_check),
    .mbist_expect(mbist_expect),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail),
    .local_data(local_data)
  );

endmodule
