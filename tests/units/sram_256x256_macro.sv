// Behavioural fakeram7_256x256 for unit benches, with rd_out random after any edge but a read
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  function automatic logic [255:0] noise();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32 * part +: 32] = $urandom;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= noise();
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= noise();
    end
  end

endmodule
