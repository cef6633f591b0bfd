// Two-flop synchronizer for an active-low reset, both edges synchronous
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= reset_in_n;
    sync_n <= meta_n;
  end

  // In scan capture the pin asserts the reset at once, since both stages stay out of the chains.
  // We write it as a gate rather than a multiplexer, because synthesis builds a multiplexer with a
  // consensus term through which the raw pin reaches the logic even with test_mode at 0.
  assign reset_out_n = sync_n & (reset_in_n | !test_mode);

endmodule
