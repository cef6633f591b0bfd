// Column rasterizer top level.
// The acquisition stream crosses into the core clock through the input FIFO, and the write control
// fills one half of the corner-turn buffer while the read sequencer reads the other column by column.
// The broadcast feeds the eight histogram tiles, and the drain merge sends their counts out. Scan
// chains are stitched after synthesis, so every scan output is tied low here.
module rasterizer
  import rasterizer_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     acq_clk,
  input  logic                     acq_rst_n,
  input  logic [BEAT_WIDTH-1:0]    acq_tdata,
  input  logic                     acq_tuser,
  input  logic                     acq_tlast,
  input  logic                     acq_tvalid,
  output logic                     acq_tready,
  output logic [HIST_WIDTH-1:0]    hist_tdata,
  output logic                     hist_tlast,
  output logic                     hist_tvalid,
  input  logic                     hist_tready,
  input  logic                     jtag_tck,
  input  logic                     jtag_tms,
  input  logic                     jtag_tdi,
  input  logic                     jtag_trst_n,
  output logic                     jtag_tdo,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int FIFO_WIDTH = BEAT_WIDTH + 2;
  localparam int FIFO_DEPTH = 8;
  localparam int GROUP_BITS = $clog2(COLUMN_GROUPS);

  // Resets
  logic core_rst_n;
  logic link_rst_n;
  logic link_read_enable;
  logic acq_link_rst_n;
  logic acq_ready_enable;

  // Input link
  logic [$clog2(FIFO_DEPTH):0] fifo_level;
  logic                        push_valid;
  logic [FIFO_WIDTH-1:0]       push_data;
  logic                        beat_valid;
  logic [FIFO_WIDTH-1:0]       beat_data;
  logic                        beat_ready;

  // Buffer writes and the half queue
  logic                     write_valid;
  logic                     write_half;
  logic [2:0]               write_macro;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [WORD_WIDTH-1:0]    write_data;
  logic                     ready_valid;
  logic                     ready_half;
  logic [COUNT_WIDTH-1:0]   ready_length;
  logic [SAMPLE_WIDTH:0]    ready_offset;
  logic                     read_take;
  logic                     read_release;
  logic                     release_half;
  logic                     config_dropped;
  logic                     waveform_dropped;
  logic                     half_discarded;

  // Buffer reads
  logic                     last_grant;
  logic                     read_valid;
  logic                     read_half;
  logic [GROUP_BITS-1:0]    read_group;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     read_first;
  logic                     read_last;
  logic [SAMPLE_WIDTH:0]    read_offset;
  logic [MACROS*(TILES+1)*SAMPLE_WIDTH-1:0] local_data;

  // Tiles
  logic [TILES-1:0]              column_valid;
  logic [TILES-1:0]              column_first;
  logic [TILES-1:0]              column_last;
  logic [TILES*SAMPLE_WIDTH-1:0] sample_this;
  logic [TILES*SAMPLE_WIDTH-1:0] sample_next;
  logic                          drain_advance;
  logic [TILES*COUNT_WIDTH-1:0]  drain_count;
  logic [TILE_SCAN_CHAINS-1:0]   tile_scan_in;
  logic [TILE_SCAN_CHAINS-1:0]   tile_scan_out [TILES];

  // Self-test and status
  logic                              writer_stopped;
  logic                              reader_idle;
  logic                              drain_idle;
  logic                              traffic_idle;
  logic                              mbist_start;
  logic                              mbist_request;
  logic                              mbist_active;
  logic [1:0]                        mbist_state;
  logic                              mbist_clear;
  logic                              mbist_enable;
  logic                              mbist_write;
  logic [ADDRESS_WIDTH-1:0]          mbist_address;
  logic [1:0]                        mbist_pattern;
  logic                              mbist_check;
  logic [1:0]                        mbist_expect;
  logic [MACROS-1:0]                 mbist_fail;
  logic                              status_request;
  logic                              status_clear;
  logic                              status_acknowledge;
  logic                              snapshot_valid;
  logic [3*STATUS_COUNT_WIDTH-1:0]   status_snapshot;

  assign scan_out = '0;
  assign tile_scan_in = '0;

  reset_control u_reset_control (
    .clk(clk),
    .acq_clk(acq_clk),
    .rst_n(rst_n),
    .acq_rst_n(acq_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .link_read_enable(link_read_enable),
    .acq_link_rst_n(acq_link_rst_n),
    .acq_ready_enable(acq_ready_enable)
  );

  // Acquisition input
  acq_input u_acq_input (
    .acq_clk(acq_clk),
    .acq_link_rst_n(acq_link_rst_n),
    .ready_enable(acq_ready_enable),
    .acq_tdata(acq_tdata),
    .acq_tuser(acq_tuser),
    .acq_tlast(acq_tlast),
    .acq_tvalid(acq_tvalid),
    .acq_tready(acq_tready),
    .fifo_level(fifo_level),
    .push_valid(push_valid),
    .push_data(push_data)
  );

  async_fifo u_input_fifo (
    .write_clk(acq_clk),
    .write_rst_n(acq_link_rst_n),
    .write_valid(push_valid),
    .write_data(push_data),
    .write_level(fifo_level),
    .read_clk(clk),
    .read_rst_n(link_rst_n),
    .read_enable(link_read_enable),
    .read_valid(beat_valid),
    .read_data(beat_data),
    .read_ready(beat_ready)
  );

  // Buffer
  write_control u_write_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_ready(beat_ready),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_macro(write_macro),
    .write_address(write_address),
    .write_data(write_data),
    .ready_valid(ready_valid),
    .ready_half(ready_half),
    .ready_length(ready_length),
    .ready_offset(ready_offset),
    .read_take(read_take),
    .read_release(read_release),
    .release_half(release_half),
    .config_dropped(config_dropped),
    .waveform_dropped(waveform_dropped),
    .half_discarded(half_discarded),
    .mbist_request(mbist_request),
    .mbist_active(mbist_active),
    .writer_stopped(writer_stopped)
  );

  corner_buffer u_corner_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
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

  read_sequencer u_read_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .ready_valid(ready_valid),
    .ready_half(ready_half),
    .ready_length(ready_length),
    .ready_offset(ready_offset),
    .read_take(read_take),
    .read_release(read_release),
    .release_half(release_half),
    .last_grant(last_grant),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_group(read_group),
    .read_address(read_address),
    .read_first(read_first),
    .read_last(read_last),
    .read_offset(read_offset),
    .reader_idle(reader_idle)
  );

  broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_last(read_last),
    .read_group(read_group),
    .read_offset(read_offset),
    .local_data(local_data),
    .column_valid(column_valid),
    .column_first(column_first),
    .column_last(column_last),
    .sample_this(sample_this),
    .sample_next(sample_next)
  );

  // Histogram tiles
  histogram_tile u_tile_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .column_valid(column_valid[0]),
    .column_first(column_first[0]),
    .column_last(column_last[0]),
    .sample_this(sample_this[0*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_next(sample_next[0*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .drain_advance(drain_advance),
    .drain_count(drain_count[0*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[0])
  );

  histogram_tile u_tile_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .column_valid(column_valid[1]),
    .column_first(column_first[1]),
    .column_last(column_last[1]),
    .sample_this(sample_this[1*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_next(sample_next[1*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .drain_advance(drain_advance),
    .drain_count(drain_count[1*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[1])
  );

  histogram_tile u_tile_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .column_valid(column_valid[2]),
    .column_first(column_first[2]),
    .column_last(column_last[2]),
    .sample_this(sample_this[2*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_next(sample_next[2*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .drain_advance(drain_advance),
    .drain_count(drain_count[2*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[2])
  );

  histogram_tile u_tile_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .column_valid(column_valid[3]),
    .column_first(column_first[3]),
    .column_last(column_last[3]),
    .sample_this(sample_this[3*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_next(sample_next[3*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .drain_advance(drain_advance),
    .drain_count(drain_count[3*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[3])
  );

  histogram_tile u_tile_4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .column_valid(column_valid[4]),
    .column_first(column_first[4]),
    .column_last(column_last[4]),
    .sample_this(sample_this[4*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_next(sample_next[4*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .drain_advance(drain_advance),
    .drain_count(drain_count[4*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[4])
  );

  histogram_tile u_tile_5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .column_valid(column_valid[5]),
    .column_first(column_first[5]),
    .column_last(column_last[5]),
    .sample_this(sample_this[5*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_next(sample_next[5*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .drain_advance(drain_advance),
    .drain_count(drain_count[5*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[5])
  );

  histogram_tile u_tile_6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .column_valid(column_valid[6]),
    .column_first(column_first[6]),
    .column_last(column_last[6]),
    .sample_this(sample_this[6*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_next(sample_next[6*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .drain_advance(drain_advance),
    .drain_count(drain_count[6*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[6])
  );

  histogram_tile u_tile_7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .column_valid(column_valid[7]),
    .column_first(column_first[7]),
    .column_last(column_last[7]),
    .sample_this(sample_this[7*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .sample_next(sample_next[7*SAMPLE_WIDTH +: SAMPLE_WIDTH]),
    .drain_advance(drain_advance),
    .drain_count(drain_count[7*COUNT_WIDTH +: COUNT_WIDTH]),
    .scan_en(scan_en),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[7])
  );

  // Output
  drain_merge u_drain_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_last(read_last),
    .read_group(read_group),
    .last_grant(last_grant),
    .drain_advance(drain_advance),
    .drain_count(drain_count),
    .hist_tdata(hist_tdata),
    .hist_tlast(hist_tlast),
    .hist_tvalid(hist_tvalid),
    .hist_tready(hist_tready),
    .drain_idle(drain_idle)
  );

  // Self-test and test access port
  assign traffic_idle = writer_stopped & !ready_valid & reader_idle & drain_idle;

  mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mbist_start(mbist_start),
    .traffic_idle(traffic_idle),
    .mbist_request(mbist_request),
    .mbist_active(mbist_active),
    .mbist_state(mbist_state),
    .mbist_clear(mbist_clear),
    .mbist_enable(mbist_enable),
    .mbist_write(mbist_write),
    .mbist_address(mbist_address),
    .mbist_pattern(mbist_pattern),
    .mbist_check(mbist_check),
    .mbist_expect(mbist_expect)
  );

  status_counters u_status_counters (
    .clk(clk),
    .rst_n(core_rst_n),
    .config_dropped(config_dropped),
    .waveform_dropped(waveform_dropped),
    .half_discarded(half_discarded),
    .status_request(status_request),
    .status_clear(status_clear),
    .status_snapshot(status_snapshot),
    .status_acknowledge(status_acknowledge),
    .snapshot_valid(snapshot_valid)
  );

  jtag_tap u_jtag_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .mbist_start(mbist_start),
    .mbist_state(mbist_state),
    .mbist_fail(mbist_fail),
    .status_request(status_request),
    .status_clear(status_clear),
    .status_acknowledge(status_acknowledge),
    .snapshot_valid(snapshot_valid),
    .status_snapshot(status_snapshot)
  );

  // Checks
  // The read side of the input FIFO is cleared only while acq_tready is low.
  read_side_reset_after_ready: assert property (@(posedge clk) !link_rst_n |-> !acq_tready);

endmodule
