// Bench model of sync_bit whose first stage goes metastable, compiled in place of rtl/sync_bit.sv
`timescale 1ns / 1ps

package sync_bit_meta_pkg;
  int unsigned metastable_samples = 0;
endpackage

module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);
  // One copy of the code for all instances, which keeps the build short
  /*verilator no_inline_module*/

  // Setup window, in ps (+aperture=N)
  localparam int APERTURE_DEFAULT = 25;

  logic        meta;
  realtime     aperture;
  realtime     last_change = -1.0e9;
  int unsigned random_state;

  // Each instance draws from its own generator, seeded by +seed and its hierarchical name, so
  // that the bench's own random sequence is left alone
  initial begin
    int    seed;
    int    aperture_ps;
    string name;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("aperture=%d", aperture_ps)) begin
      aperture_ps = APERTURE_DEFAULT;
    end
    aperture = aperture_ps / 1000.0;
    name = $sformatf("%m");
    random_state = 32'h811C9DC5 ^ seed;
    for (int index = 0; index < name.len(); index++) begin
      random_state = (random_state ^ 32'(name[index])) * 32'h01000193;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
  end

  function automatic logic random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[16];
  endfunction

  // Edge events, because the simulator runs a plain @(data_in) block that reads no other signal
  // only once
  always @(posedge data_in or negedge data_in) begin
    last_change = $realtime;
  end

  always @(posedge clk) begin
    realtime now;
    now = $realtime;
    if (now - last_change < aperture) begin
      meta <= random_bit();
      sync_bit_meta_pkg::metastable_samples++;
    end else begin
      meta <= data_in;
    end
    data_out <= meta;
  end

endmodule
