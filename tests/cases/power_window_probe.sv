// Bound into the top bench for make power-window: prints the events that bound the steady parts
// of the workload and self-test runs
module power_window_probe (
  input logic   acq_clk,
  input logic   acq_tvalid,
  input logic   acq_tready,
  input int     tlast_count,
  input logic   march_active
);

  real last_beat_ns = -1.0;
  bit  first_tlast_seen = 1'b0;
  int  marches = 0;

  always @(posedge acq_clk)
    if (acq_tvalid === 1'b1 && acq_tready === 1'b1)
      last_beat_ns = $realtime / 1ns;

  always @(tlast_count)
    if (tlast_count == 1 && !first_tlast_seen) begin
      first_tlast_seen = 1'b1;
      $display("PROBE first_tlast_ns %0.1f", $realtime / 1ns);
    end

  always @(posedge march_active)
    if (marches == 0)
      $display("PROBE march_start_ns %0.1f", $realtime / 1ns);

  always @(negedge march_active)
    if (march_active === 1'b0) begin
      if (marches == 0)
        $display("PROBE march_end_ns %0.1f", $realtime / 1ns);
      marches = marches + 1;
    end

  final
    $display("PROBE last_beat_ns %0.1f", last_beat_ns);

endmodule

bind rasterizer_tb power_window_probe u_power_window_probe (
  .acq_clk(acq_clk),
  .acq_tvalid(acq_tvalid),
  .acq_tready(acq_tready),
  .tlast_count(tlast_count),
  .march_active(dut.u_mbist.mbist_active)
);
