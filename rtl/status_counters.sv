// Dropped-packet and discarded-half counters, read by the test access port.
// Each counter saturates at its maximum. A toggle of status_request (from jtag_tck) copies all
// three into the snapshot (the take, at edge E) and is answered by a toggle of status_acknowledge
// three edges later.
// A request that comes with status_clear set restarts the three counters: one register takes
// that decision at E, and at the next edge (E+1) the counters restart, an event at that edge
// counting 1, while the snapshot is taken again, so that every event before E+1 is in it and
// every later one in the next interval. The snapshot that levels the handshake after a reset
// takes no clear decision: 'levelled' is set once the request and the acknowledge have been
// equal at one edge since rst_n.
// The TAP brings the snapshot, the acknowledge and snapshot_valid across through synchronizers of
// its own and reads the snapshot while the acknowledge equals its request and snapshot_valid is
// high. So the snapshot changes only two edges or more after that qualifier has fallen and two
// edges or more before it rises: the acknowledge toggles two edges after the last load of a take;
// at rst_n snapshot_valid falls at once, the snapshot and the acknowledge clear two edges later,
// and snapshot_valid rises again two edges after their last clearing edge.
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
  output logic                            status_acknowledge,
  output logic                            snapshot_valid
);

  logic [STATUS_COUNT_WIDTH-1:0] config_count;
  logic [STATUS_COUNT_WIDTH-1:0] waveform_count;
  logic [STATUS_COUNT_WIDTH-1:0] half_count;
  logic                          request_sync;
  logic                          take;
  logic [2:0]                    taking;
  logic [3:0]                    reset_delay;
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

  // rst_n of the last four edges, for the ordering at a reset
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[2:0], rst_n};
  end

  // After a reset of either side the toggles may differ, and a fresh snapshot brings them level.
  // A take waits until the snapshot no longer clears; the acknowledge follows at E+3. At rst_n
  // snapshot_valid falls at once, while the snapshot and the acknowledge hold for two edges and
  // then clear, so that the qualifier can't rise in the TAP while it still sees snapshot_valid.
  assign take = rst_n && reset_delay[1] && reset_delay[0] && request_sync != status_acknowledge && taking == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking <= '0;
      snapshot_valid <= 1'b0;
    end else begin
      taking <= {taking[1:0], take};
      if (&reset_delay) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

  // A clear decision takes the snapshot again at the edge at which the counters restart.
  always_ff @(posedge clk) begin
    if (!reset_delay[1]) begin
      status_snapshot <= '0;
      status_acknowledge <= 1'b0;
    end else if (rst_n) begin
      if (take || clear_decision) begin
        status_snapshot <= {half_count, waveform_count, config_count};
      end
      if (taking[2]) begin
        status_acknowledge <= !status_acknowledge;
      end
    end
  end

  // Clear decision, taken with the snapshot of a request whose qualifier is set; never with the
  // snapshot that levels the handshake after rst_n. The acknowledge counts as level only once its
  // clearing after rst_n is over, so that a short reset can't carry the old one into a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_decision <= 1'b0;
      levelled <= 1'b0;
    end else begin
      clear_decision <= take && status_clear && levelled;
      levelled <= levelled || (request_sync == status_acknowledge && reset_delay[1] && reset_delay[0]);
    end
  end

endmodule
