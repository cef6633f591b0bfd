// Four-state run from an unknown start: resets at their minimum length, then idle and a short burst
`timescale 1ns / 1ps
module rasterizer_xcheck_tb;

  import rasterizer_pkg::*;

  localparam real CLK_PERIOD_NS = 0.941176;
  localparam real ACQ_PERIOD_NS = 1.28;
  localparam real TCK_PERIOD_NS = 10.0;
  localparam real RESET_MINIMUM_NS = 10.24;
  localparam real TRST_MINIMUM_NS = 10.0;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int BATCH_LENGTH = 2;
  localparam logic [31:0] IDCODE_VALUE = 32'h15241001;

  logic clk = 1'b0;
  logic acq_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic acq_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic [BEAT_WIDTH-1:0] acq_tdata = '0;
  logic acq_tuser = 1'b0;
  logic acq_tlast = 1'b0;
  logic acq_tvalid = 1'b0;
  logic acq_tready;
  logic [HIST_WIDTH-1:0] hist_tdata;
  logic hist_tlast;
  logic hist_tvalid;
  logic hist_tready = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rasterizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .acq_clk(acq_clk),
    .acq_rst_n(acq_rst_n),
    .acq_tdata(acq_tdata),
    .acq_tuser(acq_tuser),
    .acq_tlast(acq_tlast),
    .acq_tvalid(acq_tvalid),
    .acq_tready(acq_tready),
    .hist_tdata(hist_tdata),
    .hist_tlast(hist_tlast),
    .hist_tvalid(hist_tvalid),
    .hist_tready(hist_tready),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks from unrelated phases
  initial begin
    #(0.13ns);
    forever #(CLK_PERIOD_NS / 2.0 * 1ns) clk = ~clk;
  end

  initial begin
    #(0.41ns);
    forever #(ACQ_PERIOD_NS / 2.0 * 1ns) acq_clk = ~acq_clk;
  end

  initial begin
    #(2.7ns);
    forever #(TCK_PERIOD_NS / 2.0 * 1ns) jtag_tck = ~jtag_tck;
  end

  // Resets from time 0, each at its minimum length
  bit checking = 1'b0;
  int unknown_samples = 0;
  longint samples = 0;

  initial begin
    #(TRST_MINIMUM_NS * 1ns);
    jtag_trst_n = 1'b1;
  end

  initial begin
    #(RESET_MINIMUM_NS * 1ns);
    rst_n = 1'b1;
    acq_rst_n = 1'b1;
    checking = 1'b1;
  end

  // Every control output, each at the rising edge of its own clock
  task automatic sample(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 10)
        $display("%0.3f ns: XCHECK %s is %b", $realtime, name, value);
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      sample("hist_tvalid", hist_tvalid);
      sample("hist_tlast", hist_tlast);
    end
  end

  always @(posedge acq_clk) begin
    if (checking)
      sample("acq_tready", acq_tready);
  end

  always @(posedge jtag_tck) begin
    if (checking)
      sample("jtag_tdo", jtag_tdo);
  end

  // Output taken three cycles in four
  int ready_count = 0;
  int beats_taken = 0;
  always @(posedge clk) begin
    if (hist_tvalid === 1'b1 && hist_tready === 1'b1)
      beats_taken++;
    ready_count++;
    hist_tready <= (ready_count % 4 != 0);
  end

  // Acquisition beats, each held until taken
  task automatic send_beat(logic [BEAT_WIDTH-1:0] data, logic user, logic last);
    @(negedge acq_clk);
    acq_tdata = data;
    acq_tuser = user;
    acq_tlast = last;
    acq_tvalid = 1'b1;
    do
      @(posedge acq_clk);
    while (acq_tready !== 1'b1);
    @(negedge acq_clk);
    acq_tvalid = 1'b0;
  endtask

  task automatic send_waveform(int seed);
    logic [BEAT_WIDTH-1:0] data;
    for (int beat = 0; beat < BEATS_PER_WAVEFORM; beat++) begin
      for (int sample_index = 0; sample_index < SAMPLES_PER_BEAT; sample_index++)
        data[sample_index * SAMPLE_WIDTH +: SAMPLE_WIDTH] = 8'((seed * 37 + beat * 16 + sample_index) * 13);
      send_beat(data, 1'b0, beat == BEATS_PER_WAVEFORM - 1);
    end
  endtask

  // IDCODE read from Test-Logic-Reset, which moves jtag_tdo through Shift-DR. TMS stays high
  // after the last bit, so the controller returns to Test-Logic-Reset.
  task automatic read_idcode(output logic [31:0] value);
    logic [3:0] path = 4'b0010;
    for (int step = 0; step < 4; step++) begin
      @(negedge jtag_tck);
      jtag_tms = path[step];
      @(posedge jtag_tck);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(negedge jtag_tck);
      jtag_tms = (bit_index == 31);
      @(posedge jtag_tck);
      value[bit_index] = jtag_tdo;
    end
  endtask

  logic [31:0] idcode;
  logic [31:0] idcode_expected = IDCODE_VALUE;

  // A patched copy of the design may carry another version
  initial void'($value$plusargs("idcode=%h", idcode_expected));

  initial begin
    wait (checking);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("%0.3f ns: XCHECK idle done, %0d samples, %0d unknown", $realtime, samples, unknown_samples);

    fork
      begin
        send_beat(BEAT_WIDTH'(BATCH_LENGTH), 1'b1, 1'b1);
        for (int waveform = 0; waveform < BATCH_LENGTH; waveform++)
          send_waveform(waveform);
      end
      read_idcode(idcode);
    join
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    $display("%0.3f ns: XCHECK IDCODE %h, %0d output beats taken", $realtime, idcode, beats_taken);

    // A burst that moved nothing would leave the outputs untested
    if (unknown_samples != 0 || samples == 0)
      $error("XCHECK FAIL: %0d of %0d samples of the control outputs unknown", unknown_samples, samples);
    else if (beats_taken == 0 || idcode !== idcode_expected)
      $error("XCHECK FAIL: the burst took %0d output beats and read IDCODE %h, expected %h", beats_taken, idcode,
             idcode_expected);
    else
      $display("XCHECK PASS: %0d samples of the control outputs, none unknown", samples);
    $finish;
  end

endmodule
