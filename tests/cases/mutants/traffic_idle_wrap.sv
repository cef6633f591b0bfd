// Writer and reader with free inputs: the writer never stands stopped while a full half is offered
// to an idle reader, so the top's traffic_idle needs no !ready_valid term to stay low there
import rasterizer_pkg::*;

module traffic_idle_wrap (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_rst_n,
  input  logic                  beat_valid,
  input  logic [BEAT_WIDTH+1:0] beat_data,
  input  logic                  mbist_request,
  input  logic                  mbist_active,
  input  logic                  last_grant
);

  logic         beat_ready;
  logic         write_valid;
  logic         write_half;
  logic [2:0]   write_macro;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         ready_valid;
  logic         ready_half;
  logic [8:0]   ready_length;
  logic [8:0]   ready_offset;
  logic         read_take;
  logic         read_release;
  logic         release_half;
  logic         config_dropped;
  logic         waveform_dropped;
  logic         half_discarded;
  logic         writer_stopped;
  logic         reader_idle;
  logic         read_valid;
  logic         read_half;
  logic         read_first;
  logic         read_last;
  logic [4:0]   read_group;
  logic [7:0]   read_address;
  logic [8:0]   read_offset;

  write_control u_write_control (.*);
  read_sequencer u_read_sequencer (.*);

  // Reset in the first cycle, free afterwards
  logic first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always @(*) if (first) assume (!rst_n);

`ifdef WEAKER
  always @(*) if (!first) assert (!(writer_stopped && ready_valid));
`else
  always @(*) if (!first) assert (!(writer_stopped && ready_valid && reader_idle));
`endif

endmodule
