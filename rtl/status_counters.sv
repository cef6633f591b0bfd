// Dropped-packet and discarded-half counters, read by the test access port.
// Each counter saturates at its maximum. A toggle of status_request (from jtag_tck) copies all
// three into the snapshot in one cycle and is answered by a toggle of status_acknowledge, so the
// TAP never reads a count that is changing.
// A request that comes with status_clear set restarts the three counters: one register takes
// that decision in the cycle of the snapshot (edge E), and at the next edge (E+1) the counters
// restart, an event at that edge counting 1, while the snapshot is taken again, so that every
// event before E+1 is in it and every later one in the next interval. The TAP reads the snapshot
// only after its synchronized acknowledge has changed, at least 10 ns after E. The snapshot that
// levels the handshake after a reset takes no clear decision: 'levelled' is set once the request
// and the acknowledge have been equal at one edge since rst_n.
module status_counters
  import rasterizer_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            config_dropped,
  input  logic                            waveform_dropped,
  input  logic                            half_discarded,
  input  logic                            status_request,
  input  logic                            status_clear,
  output logic [3*STATUS_COUNT_WIDTH-1:0] status_snapshot,
  output logic                            status_acknowledge
);

  logic [STATUS_COUNT_WIDTH-1:0] config_count;
  logic [STATUS_COUNT_WIDTH-1:0] waveform_count;
  logic [STATUS_COUNT_WIDTH-1:0] half_count;
  logic                          request_sync;
  logic                          clear_decision;
  logic                          levelled;

  // Saturating counters, restarted together by a clear decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_count <= '0;
      waveform_count <= '0;
      half_count <= '0;
    end else if (clear_decision) begin
      config_count <= STATUS_COUNT_WIDTH'(config_dropped);
      waveform_count <= STATUS_COUNT_WIDTH'(waveform_dropped);
      half_count <= STATUS_COUNT_WIDTH'(half_discarded);
    end else begin
      if (config_dropped && config_count != '1) begin
        config_count <= config_count + 1'b1;
      end
      if (waveform_dropped && waveform_count != '1) begin
        waveform_count <= waveform_count + 1'b1;
      end
      if (half_discarded && half_count != '1) begin
        half_count <= half_count + 1'b1;
      end
    end
  end

  // Snapshot handshake
  sync_bit u_request_sync (
    .clk(clk),
    .data_in(status_request),
    .data_out(request_sync)
  );

  // After a reset of either side the toggles may differ, and a fresh snapshot brings them level.
  // A clear decision takes the snapshot again at the edge at which the counters restart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_snapshot <= '0;
      status_acknowledge <= 1'b0;
    end else begin
      if (request_sync != status_acknowledge || clear_decision) begin
        status_snapshot <= {half_count, waveform_count, config_count};
      end
      if (request_sync != status_acknowledge) begin
        status_acknowledge <= request_sync;
      end
    end
  end

  // Clear decision, taken with the snapshot of a request whose qualifier is set; never with the
  // snapshot that levels the handshake after rst_n
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_decision <= 1'b0;
      levelled <= 1'b0;
    end else begin
      clear_decision <= request_sync != status_acknowledge && status_clear && levelled;
      levelled <= levelled || request_sync == status_acknowledge;
    end
  end

endmodule
