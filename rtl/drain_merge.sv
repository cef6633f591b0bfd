// The drain merge advances the eight tile drains together, puts their counts side by side into one
// beat and queues the beats for the histogram stream. We count the places of the output FIFO as
// credits, so an advance takes one and a beat taken at the port returns it. A read tagged last is
// granted only when the bins still owed to the previous group fit both into the edges before its load
// and into the free places, so the promise holds whatever hist_tready does.
module drain_merge
  import rasterizer_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               read_valid,
  input  logic                               read_last,
  input  logic [$clog2(COLUMN_GROUPS)-1:0]   read_group,
  output logic                               last_grant,

  output logic                               drain_advance,
  input  logic [TILES*COUNT_WIDTH-1:0]       drain_count,

  output logic [HIST_WIDTH-1:0]              hist_tdata,
  output logic                               hist_tlast,
  output logic                               hist_tvalid,
  input  logic                               hist_tready,

  output logic                               drain_idle
);

  // A read registered by the sequencer at edge I loads the shadows at I+9. The advance sampled at that
  // edge may be the new group's first, so the old group's last advance must be registered by I+7, and
  // at most eight advances may still be owed at the grant.
  localparam int READ_TO_LOAD = 9;
  localparam int COMMITTED = READ_TO_LOAD - 1;

  // We see the read at I+1 and open the new group at I+7, so that its first advance is registered at
  // I+8 and sampled by the tiles at I+9.
  localparam int OPEN_DELAY = READ_TO_LOAD - 3;

  // An advance registered at edge e is registered in the tile at e+1, is on drain_count at e+2, in the
  // merge register at e+3, written to the FIFO at e+4 and in the output register at e+5, and is taken
  // at e+6 at the earliest. Six places are in use in steady flow, and the grant needs eight more.
  localparam int ROUND_TRIP = 6;
  localparam int CAPACITY = ROUND_TRIP + COMMITTED;
  localparam int STORAGE = CAPACITY - 1;

  localparam int UNSENT_BITS = $clog2(BINS + 1);
  localparam int SPACE_BITS = $clog2(CAPACITY + 1);
  localparam int DELAY_BITS = $clog2(OPEN_DELAY + 1);
  localparam int POINTER_BITS = $clog2(STORAGE);
  localparam int STORED_BITS = $clog2(STORAGE + 1);
  localparam int ENTRY_WIDTH = HIST_WIDTH + 1;

  // Drain control
  logic                   issue_last;
  logic [DELAY_BITS-1:0]  delay;
  logic                   pending_end;
  logic [UNSENT_BITS-1:0] unsent;
  logic                   current_end;
  logic [SPACE_BITS-1:0]  space;
  logic                   open_group;
  logic                   advance;
  logic                   pop;
  logic                   advance_last;

  assign issue_last = read_valid & read_last;
  assign open_group = delay == 1;
  assign advance = (unsent != 0) & (space != 0);
  assign pop = hist_tvalid & hist_tready;

  assign last_grant = !issue_last & (delay == 0) & (unsent <= UNSENT_BITS'(COMMITTED))
                    & (UNSENT_BITS'(space) >= unsent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay <= '0;
      unsent <= '0;
      space <= SPACE_BITS'(CAPACITY);
      drain_advance <= 1'b0;
    end else begin
      if (issue_last) begin
        delay <= DELAY_BITS'(OPEN_DELAY);
      end else if (delay != 0) begin
        delay <= delay - 1'b1;
      end

      if (open_group) begin
        unsent <= UNSENT_BITS'(BINS);
      end else begin
        unsent <= unsent - UNSENT_BITS'(advance);
      end

      space <= space - SPACE_BITS'(advance) + SPACE_BITS'(pop);
      drain_advance <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_last) begin
      pending_end <= &read_group;
    end
    if (open_group) begin
      current_end <= pending_end;
    end
    advance_last <= advance & current_end & (unsent == 1);
  end

  // Return path through the tiles to the merge register
  logic                  tile_advance;
  logic                  tile_last;
  logic                  count_valid;
  logic                  count_last;
  logic                  merge_valid;
  logic                  merge_last;
  logic [HIST_WIDTH-1:0] merge_data;
  logic                  merge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_advance <= 1'b0;
      count_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      tile_advance <= drain_advance;
      count_valid <= tile_advance;
      merge_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_last <= advance_last;
    count_last <= tile_last;
  end

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(count_valid),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= drain_count;
    merge_last <= count_last;
  end

  // Output FIFO, storage and output register
  logic [ENTRY_WIDTH-1:0]  entry [STORAGE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [STORED_BITS-1:0]  stored;
  logic                    output_free;
  logic                    move;
  logic                    output_clk;

  assign output_free = !hist_tvalid | hist_tready;
  assign move = (stored != 0) & output_free;

  for (genvar index = 0; index < STORAGE; index++) begin : gen_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] beat;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(merge_valid & (write_pointer == POINTER_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {merge_last, merge_data};
    end

    assign entry[index] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      hist_tvalid <= 1'b0;
    end else begin
      if (merge_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORAGE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (move) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORAGE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + STORED_BITS'(merge_valid) - STORED_BITS'(move);
      if (output_free) begin
        hist_tvalid <= stored != 0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(move),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    hist_tdata <= entry[read_pointer][HIST_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_tlast <= 1'b0;
    end else if (move) begin
      hist_tlast <= entry[read_pointer][HIST_WIDTH];
    end
  end

  // Idle once every owed bin has been taken at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_idle <= 1'b1;
    end else begin
      drain_idle <= (space == SPACE_BITS'(CAPACITY)) & (unsent == 0) & (delay == 0) & !issue_last;
    end
  end

  // Checks
  logic [UNSENT_BITS-1:0]  in_flight;

  assign in_flight = UNSENT_BITS'(drain_advance) + UNSENT_BITS'(tile_advance) + UNSENT_BITS'(count_valid)
                   + UNSENT_BITS'(merge_valid);

  fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    merge_valid & (stored == STORED_BITS'(STORAGE)) |-> move);

  credit_balance: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(space) + 32'(in_flight) + 32'(stored) + 32'(hist_tvalid) == CAPACITY);

  one_pending_load: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue_last |-> delay == 0);

  group_drained_on_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    open_group |-> unsent == UNSENT_BITS'(advance));

  // Load check
  // This is kept apart from the drain control. It counts the advances that the tiles sample between
  // loads, and places each load READ_TO_LOAD edges after its last read was registered.
  logic [READ_TO_LOAD-2:0] load_track;
  logic                    load_edge;
  logic [UNSENT_BITS-1:0]  bins_sent;

  assign load_edge = load_track[READ_TO_LOAD-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_track <= '0;
      bins_sent <= UNSENT_BITS'(BINS);
    end else begin
      load_track <= {load_track[READ_TO_LOAD-3:0], issue_last};
      if (load_edge) begin
        bins_sent <= UNSENT_BITS'(drain_advance);
      end else begin
        bins_sent <= bins_sent + UNSENT_BITS'(drain_advance);
      end
    end
  end

  shadow_load_after_drain: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    load_edge |-> bins_sent == UNSENT_BITS'(BINS));

  no_extra_advance: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bins_sent <= UNSENT_BITS'(BINS));

endmodule
