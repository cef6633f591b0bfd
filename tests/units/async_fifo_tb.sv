// Unit testbench of the acquisition link: reset_control, acq_input and async_fifo, with both resets
`timescale 1ns / 1ps

module async_fifo_tb;

  localparam realtime CLK_HALF = 0.4706ns;
  localparam realtime ACQ_HALF = 0.64ns;
  localparam realtime ACQ_PERIOD = 1.28ns;
  realtime MIN_RESET = 10.24ns;

  logic         clk = 1'b0;
  logic         acq_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         acq_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [127:0] acq_tdata = '0;
  logic         acq_tuser = 1'b0;
  logic         acq_tlast = 1'b0;
  logic         acq_tvalid = 1'b0;
  logic         acq_tready;
  logic         read_ready = 1'b0;

  logic         core_rst_n;
  logic         link_rst_n;
  logic         link_read_enable;
  logic         acq_link_rst_n;
  logic         acq_ready_enable;
  logic [3:0]   fifo_level;
  logic         push_valid;
  logic [129:0] push_data;
  logic         read_valid;
  logic [129:0] read_data;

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

  async_fifo u_fifo (
    .write_clk(acq_clk),
    .write_rst_n(acq_link_rst_n),
    .write_valid(push_valid),
    .write_data(push_data),
    .write_level(fifo_level),
    .read_clk(clk),
    .read_rst_n(link_rst_n),
    .read_enable(link_read_enable),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_ready(read_ready)
  );

  // Clocks, with a random phase between them
  initial begin
    int phase_ps;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    phase_ps = $urandom_range(0, 1279);
    void'($value$plusargs("phase_ps=%d", phase_ps));
    #(phase_ps * 1ps);
    forever #ACQ_HALF acq_clk = ~acq_clk;
  end

  always #CLK_HALF clk = ~clk;

  // Bookkeeping
  int          epoch = 0;
  int          next_sequence = 0;
  int          accepted_epoch [int];
  logic [129:0] accepted_beat [int];
  int          accepted_count = 0;
  int          last_accepted = -1;
  int          last_delivered = -1;
  int          delivered_count = 0;
  int          lost_count = 0;
  int          errors = 0;
  int          resets_done = 0;
  int          level_seen [9];
  realtime     reset_fell = 0;
  bit          reset_low = 1'b1;
  int          valid_percent = 70;
  int          ready_percent = 70;
  bit          source_on = 1'b1;
  bit          checking = 1'b0;

  function automatic void fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    errors = errors + 1;
  endfunction

  // A beat may be lost only if the write side went through reset after it was accepted
  always @(negedge acq_link_rst_n) begin
    epoch = epoch + 1;
  end

  // Source: each beat carries its number; acq_rst_n also resets the source
  always @(posedge acq_clk) begin
    if (acq_tvalid && acq_tready) begin
      accepted_epoch[int'(acq_tdata[31:0])] = epoch;
      accepted_beat[int'(acq_tdata[31:0])] = {acq_tuser, acq_tlast, acq_tdata};
      accepted_count = accepted_count + 1;
      last_accepted = int'(acq_tdata[31:0]);
    end
    if (!acq_rst_n) begin
      acq_tvalid <= 1'b0;
    end else if (!acq_tvalid || acq_tready) begin
      if (source_on && $urandom_range(99) < valid_percent) begin
        acq_tvalid <= 1'b1;
        acq_tdata <= {$urandom, $urandom, $urandom, 32'(next_sequence)};
        acq_tuser <= 1'($urandom);
        acq_tlast <= 1'($urandom);
        next_sequence = next_sequence + 1;
      end else begin
        acq_tvalid <= 1'b0;
      end
    end
  end

  // acq_tready must be low once a reset pin has been low for four acq_clk periods
  always @(posedge acq_clk) begin
    if (reset_low && $realtime > reset_fell + 4 * ACQ_PERIOD && acq_tready) begin
      fail("acq_tready still high four acq_clk periods into a reset");
    end
  end

  // The clk side of the link is in reset only while acq_tready is low
  always @(posedge clk or posedge acq_clk) begin
    if (checking && !test_mode && link_rst_n !== 1'b1 && acq_tready !== 1'b0) begin
      fail("acq_tready high while the read side is in reset");
    end
    if (checking && !test_mode && acq_link_rst_n !== 1'b1 && acq_tready !== 1'b0) begin
      fail("acq_tready high while the write side is in reset");
    end
  end

  // Sink: delivered beats must be accepted ones, in order; a gap only before a reset
  always @(posedge clk) begin
    if (checking && read_valid && read_ready && !test_mode) begin
      int number;
      number = int'(read_data[31:0]);
      if (!accepted_beat.exists(number)) begin
        fail($sformatf("beat %0d delivered but never accepted", number));
      end else begin
        if (accepted_beat[number] !== read_data) begin
          fail($sformatf("beat %0d corrupted", number));
        end
        if (number <= last_delivered) begin
          fail($sformatf("beat %0d delivered after %0d", number, last_delivered));
        end
        for (int k = last_delivered + 1; k < number; k++) begin
          if (accepted_epoch.exists(k)) begin
            if (accepted_epoch[k] >= accepted_epoch[number]) begin
              fail($sformatf("beat %0d lost without a reset before beat %0d", k, number));
            end
            lost_count = lost_count + 1;
          end
        end
      end
      last_delivered = number;
      delivered_count = delivered_count + 1;
    end
    read_ready <= $urandom_range(99) < ready_percent;
  end

  // Reset pins, each driven at an arbitrary time against both clocks
  task automatic pulse_reset(input int kind, input realtime length);
    realtime second_length;
    realtime skew;
    level_seen[fifo_level] = level_seen[fifo_level] + 1;
    reset_fell = $realtime;
    reset_low = 1'b1;
    case (kind)
      0: begin
        rst_n = 1'b0;
        #length;
        rst_n = 1'b1;
      end
      1: begin
        acq_rst_n = 1'b0;
        #length;
        acq_rst_n = 1'b1;
      end
      default: begin
        skew = $urandom_range(0, 4000) * 1ps;
        second_length = MIN_RESET + $urandom_range(0, 3) * 3ns;
        if ($urandom_range(1) != 0) begin
          rst_n = 1'b0;
          #skew;
          acq_rst_n = 1'b0;
          #length;
          rst_n = 1'b1;
          #(second_length > length - skew ? second_length - length + skew : 0ns);
          acq_rst_n = 1'b1;
        end else begin
          acq_rst_n = 1'b0;
          #skew;
          rst_n = 1'b0;
          #length;
          acq_rst_n = 1'b1;
          #(second_length > length - skew ? second_length - length + skew : 0ns);
          rst_n = 1'b1;
        end
      end
    endcase
    reset_low = 1'b0;
    resets_done = resets_done + 1;
  endtask

  task automatic drain_and_check(input string phase);
    source_on = 1'b0;
    ready_percent = 100;
    #200ns;
    if (last_accepted >= 0 && accepted_epoch[last_accepted] == epoch && last_delivered != last_accepted) begin
      fail($sformatf("%s: last accepted %0d, last delivered %0d", phase, last_accepted, last_delivered));
    end
    source_on = 1'b1;
  endtask

  // Full rate in both domains: the link must carry one beat per acq_clk cycle most of the time
  task automatic check_rate();
    int first;
    int beats;
    valid_percent = 100;
    ready_percent = 100;
    #100ns;
    first = accepted_count;
    #(1000 * ACQ_PERIOD);
    beats = accepted_count - first;
    $display("async_fifo_tb: %0d beats in 1000 acq_clk cycles at full rate", beats);
    if (beats < 990) begin
      fail("link does not carry the full acquisition rate");
    end
  endtask

  initial begin
    int seed;
    int kind;
    realtime length;
    int reset_ps;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($value$plusargs("reset_ps=%d", reset_ps)) begin
      MIN_RESET = reset_ps * 1ps;
    end

    // Power-up: both resets for the minimum length. Registers start from an arbitrary state, so the
    // checks begin once the resets have reached every register.
    $assertoff;
    #(MIN_RESET);
    checking = 1'b1;
    $asserton;
    rst_n = 1'b1;
    acq_rst_n = 1'b1;
    reset_low = 1'b0;
    #50ns;
    check_rate();
    drain_and_check("full rate");

    // Each reset alone and both together, at every FIFO level and at random phases
    for (int i = 0; i < 300; i++) begin
      valid_percent = $urandom_range(30, 100);
      ready_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(10, 100);
      #($urandom_range(0, 60000) * 1ps);
      kind = i % 3;
      length = $urandom_range(3) == 0 ? MIN_RESET + $urandom_range(0, 30000) * 1ps : MIN_RESET;
      pulse_reset(kind, length);
      ready_percent = $urandom_range(20, 100);
      if (i % 10 == 9) begin
        drain_and_check($sformatf("reset %0d", i));
      end
    end
    drain_and_check("resets");

    // Scan capture takes resets from the pins
    test_mode = 1'b1;
    rst_n = 1'b0;
    #1ns;
    if (core_rst_n !== 1'b0) begin
      fail("test_mode does not bypass the reset synchronizer");
    end
    rst_n = 1'b1;
    #1ns;

    $display("async_fifo_tb: %0d resets, %0d accepted, %0d delivered, %0d lost to resets",
             resets_done, accepted_count, delivered_count, lost_count);
    for (int level = 0; level <= 8; level++) begin
      $display("async_fifo_tb: %0d resets at FIFO level %0d", level_seen[level], level);
      if (level_seen[level] == 0) begin
        fail($sformatf("no reset at FIFO level %0d", level));
      end
    end
    if (errors == 0) begin
      $display("PASS async_fifo_tb");
    end else begin
      $display("FAIL async_fifo_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL async_fifo_tb: watchdog");
    $finish;
  end

endmodule
