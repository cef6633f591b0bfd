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

  // Scan capture takes its reset straight from the pin, since both stages stay out of the chains
  assign reset_out_n = test_mode ? reset_in_n : sync_n;

endmodule
