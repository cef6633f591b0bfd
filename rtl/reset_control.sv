// Reset synchronizers and the order in which the acquisition link enters and leaves reset.
// rst_n and acq_rst_n are each synchronized into clk and acq_clk; the core resets on rst_n alone and
// the link (acq_input, the input FIFO and the parser) on either. acq_tready drops one acq_clk edge
// before the write side enters reset, and the FIFO's read side stops at once but clears LINK_DELAY
// clk edges later, after acq_tready has fallen. acq_tready rises again only once the read side is
// seen running in acq_clk.
module reset_control (
  input  logic clk,
  input  logic acq_clk,
  input  logic rst_n,
  input  logic acq_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic link_rst_n,
  output logic link_read_enable,
  output logic acq_link_rst_n,
  output logic acq_ready_enable
);

  // acq_tready falls at most 4 acq_clk periods (5.12 ns) after a reset pin falls. The read side
  // clears no sooner than LINK_DELAY + 2 clk periods after it, 6.59 ns at LINK_DELAY = 5.
  localparam int LINK_DELAY = 5;

  logic acq_from_core_n;
  logic acq_from_acq_n;
  logic core_from_acq_n;
  logic acq_request_n;
  logic core_request_n;
  logic [LINK_DELAY-1:0] link_delay_n;
  logic link_running;

  // Synchronizers
  reset_sync u_core_sync (
    .clk(clk),
    .test_mode(test_mode),
    .reset_in_n(rst_n),
    .reset_out_n(core_rst_n)
  );

  reset_sync u_core_from_acq_sync (
    .clk(clk),
    .test_mode(test_mode),
    .reset_in_n(acq_rst_n),
    .reset_out_n(core_from_acq_n)
  );

  reset_sync u_acq_from_core_sync (
    .clk(acq_clk),
    .test_mode(test_mode),
    .reset_in_n(rst_n),
    .reset_out_n(acq_from_core_n)
  );

  reset_sync u_acq_sync (
    .clk(acq_clk),
    .test_mode(test_mode),
    .reset_in_n(acq_rst_n),
    .reset_out_n(acq_from_acq_n)
  );

  // Link reset in clk
  assign core_request_n = core_rst_n & core_from_acq_n;

  // The read side stops at once, by 3.76 ns after the pin falls, because the write pointer can jump
  // back to 0 from 3.84 ns on and no entry may be read across the jump.
  assign link_read_enable = core_request_n;

  always_ff @(posedge clk) begin
    link_delay_n <= {link_delay_n[LINK_DELAY-2:0], core_request_n};
  end

  assign link_rst_n = link_delay_n[LINK_DELAY-1];

  // Link reset in acq_clk
  assign acq_request_n = acq_from_core_n & acq_from_acq_n;

  always_ff @(posedge acq_clk) begin
    acq_link_rst_n <= acq_request_n;
  end

  sync_bit u_running_sync (
    .clk(acq_clk),
    .data_in(link_rst_n),
    .data_out(link_running)
  );

  // The running flag comes through a synchronizer outside the chains, so scan test ignores it
  assign acq_ready_enable = acq_request_n & acq_link_rst_n & (link_running | test_mode);

endmodule
