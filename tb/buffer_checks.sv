// Accesses of the corner-turn buffer, counted over all 16 macros at each clock edge

package buffer_checks_pkg;

  localparam int MACROS = 16;
  localparam int ENABLED_LIMIT = 3;

  // The edge being counted, and the last one completed
  realtime count_time = -1.0;
  int count_enabled = 0;
  int count_written = 0;
  bit done = 1'b0;
  realtime done_time;
  int done_enabled;
  int done_written;

  function automatic void complete();
    done = 1'b1;
    done_time = count_time;
    done_enabled = count_enabled;
    done_written = count_written;
    count_enabled = 0;
    count_written = 0;
  endfunction

  function automatic void access(realtime now, bit write);
    if (now != count_time) begin
      if (count_enabled > 0)
        complete();
      count_time = now;
    end
    count_enabled++;
    if (write)
      count_written++;
  endfunction

endpackage

// Every macro reports its own clock edges
module buffer_macro_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk)
    if (ce_in === 1'b1)
      buffer_checks_pkg::access($realtime, we_in === 1'b1);

endmodule

// One checker at the top judges each edge once the next clk edge has come. The self-test enables all
// 16 macros together. Traffic enables at most three, the writer's macro and two for a read at a word
// boundary, and a waveform's words go to the macros one at a time.
module buffer_access_checks (
  input logic clk
);

  import buffer_checks_pkg::*;

  always @(posedge clk) begin
    if (count_enabled > 0 && count_time < $realtime)
      complete();
    if (done) begin
      done = 1'b0;
      macro_accesses: assert (done_enabled == MACROS || (done_enabled <= ENABLED_LIMIT && done_written <= 1))
        else $error("%0d macros enabled and %0d written at the clock edge at %0.3f ns", done_enabled, done_written,
                    done_time / 1ns);
    end
  end

endmodule

bind fakeram7_256x256 buffer_macro_monitor u_buffer_macro_monitor (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in)
);

bind rasterizer buffer_access_checks u_buffer_access_checks (
  .clk(clk)
);
