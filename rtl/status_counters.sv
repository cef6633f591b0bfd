// Dropped-packet and discarded-half counters, read by the test access port.
// Each counter saturates at its maximum. A toggle of status_request (from jtag_tck) copies all
// three into the snapshot in one cycle and is answered by a toggle of status_acknowledge, so the
// TAP never reads a count that is changing.
module status_counters
  import rasterizer_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            config_dropped,
  input  logic                            waveform_dropped,
  input  logic                            half_discarded,
  input  logic                            status_request,
  output logic [3*STATUS_COUNT_WIDTH-1:0] status_snapshot,
  output logic                            status_acknowledge
);

  logic [STATUS_COUNT_WIDTH-1:0] config_count;
  logic [STATUS_COUNT_WIDTH-1:0] waveform_count;
  logic [STATUS_COUNT_WIDTH-1:0] half_count;
  logic                          request_sync;

  // Saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_count <= '0;
      waveform_count <= '0;
      half_count <= '0;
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

  // After a reset of either side the toggles may differ, and a fresh snapshot brings them level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_snapshot <= '0;
      status_acknowledge <= 1'b0;
    end else if (request_sync != status_acknowledge) begin
      status_snapshot <= {half_count, waveform_count, config_count};
      status_acknowledge <= request_sync;
    end
  end

endmodule
