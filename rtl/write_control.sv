// Packet parser and buffer writer.
// We take beats from the input FIFO, pair the beats of a waveform into one 256-bit word per macro and
// write the waveform as one row of the half being filled, at the waveform's index in its batch. The
// two halves form a queue in fill order: a half is handed to the read sequencer once it holds its
// batch length, and returns to empty when the reader releases it. Configuration packets, clear and
// the stop for the memory self-test all act at packet boundaries.
module write_control
  import rasterizer_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     link_rst_n,
  input  logic                     beat_valid,
  input  logic [BEAT_WIDTH+1:0]    beat_data,
  output logic                     beat_ready,
  output logic                     write_valid,
  output logic                     write_half,
  output logic [2:0]               write_macro,
  output logic [ADDRESS_WIDTH-1:0] write_address,
  output logic [WORD_WIDTH-1:0]    write_data,
  output logic                     ready_valid,
  output logic                     ready_half,
  output logic [COUNT_WIDTH-1:0]   ready_length,
  output logic [8:0]               ready_offset,
  input  logic                     read_take,
  input  logic                     read_release,
  input  logic                     release_half,
  output logic                     config_dropped,
  output logic                     waveform_dropped,
  output logic                     half_discarded,
  input  logic                     mbist_request,
  input  logic                     mbist_active,
  output logic                     writer_stopped
);

  localparam logic [3:0] FINAL_BEAT = 4'(BEATS_PER_WAVEFORM - 1);

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_WAVEFORM,
    PARSE_DISCARD
  } parse_state_t;

  logic                  beat_user;
  logic                  beat_last;
  logic [BEAT_WIDTH-1:0] beat_payload;
  logic [8:0]            field_length;
  logic [8:0]            field_offset;
  logic                  field_clear;

  parse_state_t parse_state;
  logic         discard_config;
  logic [3:0]   beat_index;
  logic         parser_rst_n;

  logic [8:0] config_length;
  logic [8:0] config_offset;

  logic                     fill_half;
  logic                     head_half;
  logic [1:0]               half_full;
  logic [1:0]               half_reading;
  logic [ADDRESS_WIDTH-1:0] fill_count;
  logic [ADDRESS_WIDTH-1:0] fill_final_index;
  logic [8:0]               descriptor_length [2];
  logic [8:0]               descriptor_offset [2];

  logic [BEAT_WIDTH-1:0] low_word;
  logic [BEAT_WIDTH-1:0] high_word;

  logic       hold;
  logic       at_boundary;
  logic       fill_free;
  logic       take;
  logic       take_config;
  logic       take_first;
  logic       take_waveform;
  logic       take_discard_end;
  logic       length_good;
  logic       config_good;
  logic       config_bad;
  logic       apply_clear;
  logic       final_beat;
  logic       waveform_done;
  logic       waveform_bad;
  logic       batch_done;
  logic       word_done;
  logic       reader_take;
  logic       head_half_next;
  logic       stop_discard;
  logic [1:0] full_kept;
  logic [1:0] discards;
  logic [1:0] discard_total;
  logic [1:0] discard_pending;

  // Beat fields
  assign beat_user = beat_data[BEAT_WIDTH+1];
  assign beat_last = beat_data[BEAT_WIDTH];
  assign beat_payload = beat_data[BEAT_WIDTH-1:0];
  assign field_length = beat_payload[8:0];
  assign field_offset = beat_payload[24:16];
  assign field_clear = beat_payload[32];

  // Take decision
  // A waveform starts only into a free half; the self-test stops the parser between packets.
  assign hold = mbist_request || mbist_active;
  assign at_boundary = parse_state == PARSE_IDLE;
  assign fill_free = !half_full[fill_half] && !half_reading[fill_half];
  assign beat_ready = parser_rst_n && (at_boundary ? (!hold && (beat_user || fill_free)) : 1'b1);
  assign take = beat_valid && beat_ready;

  assign take_config = take && at_boundary && beat_user;
  assign take_first = take && at_boundary && !beat_user;
  assign take_waveform = take && parse_state == PARSE_WAVEFORM;
  assign take_discard_end = take && parse_state == PARSE_DISCARD && beat_last;

  assign length_good = field_length != 9'd0 && field_length <= 9'(MAX_BATCH);
  assign config_good = take_config && beat_last && length_good;
  // A malformed packet is counted at its last beat, so one cut short by a reset is not counted
  assign config_bad = (take_config && beat_last && !length_good) || (take_discard_end && discard_config);
  assign apply_clear = config_good && field_clear;

  assign final_beat = beat_index == FINAL_BEAT;
  assign waveform_done = take_waveform && final_beat && beat_last;
  assign waveform_bad = (take_first && beat_last) || (take_waveform && beat_last && !final_beat) ||
                        (take_discard_end && !discard_config);
  assign batch_done = waveform_done && fill_count == fill_final_index;
  assign word_done = take_waveform && beat_index[0];

  // Parser
  // The parser also clears on the link reset, which reaches clk only after acq_tready has fallen.
  assign parser_rst_n = rst_n && link_rst_n;

  always_ff @(posedge clk) begin
    if (!parser_rst_n) begin
      parse_state <= PARSE_IDLE;
    end else begin
      case (parse_state)
        PARSE_IDLE: begin
          if (take && !beat_last) begin
            parse_state <= beat_user ? PARSE_DISCARD : PARSE_WAVEFORM;
          end
        end
        PARSE_WAVEFORM: begin
          if (take && beat_last) begin
            parse_state <= PARSE_IDLE;
          end else if (take && final_beat) begin
            parse_state <= PARSE_DISCARD;
          end
        end
        default: begin
          if (take && beat_last) begin
            parse_state <= PARSE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take && at_boundary) begin
      discard_config <= beat_user;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      beat_index <= 4'd1;
    end else if (take_waveform) begin
      beat_index <= beat_index + 4'd1;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_length <= 9'(MAX_BATCH);
      config_offset <= '0;
    end else if (config_good) begin
      config_length <= field_length;
      config_offset <= field_offset;
    end
  end

  // Descriptors
  // They are latched on every first beat into an empty half, so a waveform cut short by a reset
  // leaves the next one to take the configuration then in force.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_length[0] <= 9'(MAX_BATCH);
      descriptor_length[1] <= 9'(MAX_BATCH);
      descriptor_offset[0] <= '0;
      descriptor_offset[1] <= '0;
    end else if (take_first && fill_count == '0) begin
      descriptor_length[fill_half] <= config_length;
      descriptor_offset[fill_half] <= config_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first && fill_count == '0) begin
      fill_final_index <= ADDRESS_WIDTH'(config_length - 9'd1);
    end
  end

  // Half queue
  // The reader registers its take, so read_take arrives one cycle after it saw ready_valid. A
  // clear therefore withdraws the offer in the cycle it acts, and a take always wins.
  assign ready_valid = half_full[head_half] && !apply_clear;
  assign ready_half = head_half;
  assign ready_length = descriptor_length[head_half];
  assign ready_offset = descriptor_offset[head_half];

  assign reader_take = read_take;
  assign head_half_next = reader_take ? !head_half : head_half;
  assign stop_discard = at_boundary && hold && fill_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_half <= 1'b0;
    end else begin
      head_half <= head_half_next;
    end
  end

  // After a clear the writer restarts at the queue's head, so the next batch filled is also the
  // next one read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
    end else if (apply_clear) begin
      fill_half <= head_half_next;
    end else if (batch_done) begin
      fill_half <= !fill_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (apply_clear || stop_discard || batch_done) begin
      fill_count <= '0;
    end else if (waveform_done) begin
      fill_count <= fill_count + ADDRESS_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= '0;
      half_reading <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (apply_clear || (reader_take && head_half == 1'(h))) begin
          half_full[h] <= 1'b0;
        end else if (batch_done && fill_half == 1'(h)) begin
          half_full[h] <= 1'b1;
        end

        if (reader_take && head_half == 1'(h)) begin
          half_reading[h] <= 1'b1;
        end else if (read_release && release_half == 1'(h)) begin
          half_reading[h] <= 1'b0;
        end
      end
    end
  end

  // Discard count
  // A clear can empty two halves at once, so the second pulse waits a cycle.
  assign full_kept = half_full & ~({1'b0, reader_take} << head_half);
  assign discards = 2'(stop_discard || (apply_clear && fill_count != '0)) +
                    (apply_clear ? 2'(full_kept[0]) + 2'(full_kept[1]) : 2'd0);
  assign discard_total = discard_pending + discards;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_pending <= '0;
      half_discarded <= 1'b0;
    end else begin
      discard_pending <= discard_total - 2'(discard_total != 2'd0);
      half_discarded <= discard_total != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_dropped <= 1'b0;
      waveform_dropped <= 1'b0;
    end else begin
      config_dropped <= config_bad;
      waveform_dropped <= waveform_bad;
    end
  end

  // Word write
  // The low beat stays in its register through the write cycle, because the next even beat is
  // taken at the earliest on the edge that ends it.
  always_ff @(posedge clk) begin
    if (take_first || (take_waveform && !beat_index[0])) begin
      low_word <= beat_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      high_word <= beat_payload;
      write_half <= fill_half;
      write_macro <= beat_index[3:1];
      write_address <= fill_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!parser_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_done;
    end
  end

  assign write_data = {high_word, low_word};

  // Self-test stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_stopped <= 1'b0;
    end else begin
      writer_stopped <= at_boundary && mbist_request && fill_count == '0 && !write_valid;
    end
  end

  // Checks
  take_only_offered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_take |-> half_full[head_half]);

  release_only_taken: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_release |-> half_reading[release_half]);

  no_write_into_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_valid |-> !half_reading[write_half]);

  // The self-test starts only once the reader has released every full half, so it finds the
  // queue empty and leaves it so for the restart.
  empty_during_self_test: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mbist_active |-> half_full == 2'b00 && half_reading == 2'b00 && fill_count == '0);

  halves_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    half_full == 2'b11 |-> fill_half == head_half);

endmodule
