// Acquisition stream input register and acq_tready
module acq_input (
  input  logic         acq_clk,
  input  logic         acq_link_rst_n,
  input  logic         ready_enable,
  input  logic [127:0] acq_tdata,
  input  logic         acq_tuser,
  input  logic         acq_tlast,
  input  logic         acq_tvalid,
  output logic         acq_tready,
  input  logic [3:0]   fifo_level,
  output logic         push_valid,
  output logic [129:0] push_data
);

  localparam int FIFO_DEPTH = 8;

  logic [4:0] committed;

  // Pin registers
  always_ff @(posedge acq_clk) begin
    push_data <= {acq_tuser, acq_tlast, acq_tdata};
  end

  always_ff @(posedge acq_clk) begin
    if (!acq_link_rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= acq_tvalid & acq_tready;
    end
  end

  // Ready
  // A beat in the pin register and one accepted at the next edge are both still on their way to
  // the FIFO, and ready set now admits one more, so all three need a free entry.
  assign committed = 5'(fifo_level) + 5'(push_valid) + 5'(acq_tready);

  always_ff @(posedge acq_clk) begin
    if (!acq_link_rst_n) begin
      acq_tready <= 1'b0;
    end else begin
      acq_tready <= ready_enable & (committed < 5'(FIFO_DEPTH));
    end
  end

  no_accept_in_reset: assert property (@(posedge acq_clk) !acq_link_rst_n |-> !(acq_tvalid && acq_tready));

endmodule
