// Behavioural single-port SRAM, 256 words of 256 bits, with an optional coupling fault

// Fault control for the self-test runs. A macro whose word at address 0 is written with a marker,
// while faults are off, later behaves as if a rising bit 0 at address victim+2 also set bit 0 at
// the victim. March C- finds that only when its third element, (r0,w1), runs downwards.
package fakeram_fault_pkg;
  localparam logic [255:0] MARKER_EVEN = {8{32'h5A3C96E1}};
  localparam logic [255:0] MARKER_ODD = {8{32'hC3A55A1E}};
  localparam logic [7:0] VICTIM_EVEN = 8'h40;
  localparam logic [7:0] VICTIM_ODD = 8'h41;
  bit faults_on = 1'b0;
endpackage

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  import fakeram_fault_pkg::*;

  reg [255:0] memory [0:255];
  reg [1:0] fault = 2'b00;
  logic [7:0] victim;

  assign victim = fault[1] ? VICTIM_ODD : VICTIM_EVEN;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;

        // Marker, taken only while faults are off
        if (addr_in == 8'd0 && !faults_on)
          fault <= (wd_in == MARKER_EVEN) ? 2'b01 : (wd_in == MARKER_ODD) ? 2'b10 : 2'b00;

        // Coupling from the aggressor two words above the victim
        if (faults_on && fault != 2'b00 && addr_in == victim + 8'd2 && !memory[addr_in][0] && wd_in[0])
          memory[victim][0] <= 1'b1;
      end else begin
        rd_out <= memory[addr_in];
      end
    end

    // Read data is defined only after a read, so any other edge scrambles it
    if (!ce_in || we_in)
      rd_out <= {rd_out[254:0], ~rd_out[255]};
  end

endmodule
