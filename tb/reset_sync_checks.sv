// Bound to every reset synchronizer of the RTL; a netlist has no reset_sync, so there it binds nothing
module reset_sync_checks (
  input logic clk,
  input logic test_mode,
  input logic reset_out_n
);

  realtime edge_time = 0.0;

  always @(posedge clk)
    edge_time = $realtime;

  // In functional mode both edges of the output are synchronous, so it moves only in the time step of
  // a rising clock edge
  always @(reset_out_n)
    if (test_mode === 1'b0)
      output_on_clock_edge: assert ($realtime == edge_time)
        else $error("reset_out_n went to %b between edges of its own clock", reset_out_n);

endmodule

bind reset_sync reset_sync_checks u_reset_sync_checks (
  .clk(clk),
  .test_mode(test_mode),
  .reset_out_n(reset_out_n)
);
