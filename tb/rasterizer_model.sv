// Reference model of the rasterizer as seen at its ports, with the outcomes the interface leaves free
package rasterizer_model_pkg;

  import rasterizer_pkg::*;

  localparam int BEATS_PER_BATCH = COLUMN_GROUPS * BINS;
  localparam int COUNT_LIMIT = (1 << STATUS_COUNT_WIDTH) - 1;
  localparam int DEFAULT_LENGTH = MAX_BATCH;

  // A clear may still find the next batch unread only while the batch being sent has at most this
  // many beats to go. The reader runs at most two column groups ahead of the output, so four groups
  // leave room for the output FIFO and the time the clear spends in the input FIFO.
  localparam int CLEAR_FREE_BEATS = 4 * BINS;

  // Accepted packets that may still be on their way to the buffer (input FIFO, parser)
  localparam int HISTORY_DEPTH = 6;

  // Beats that can wait between the pins and the buffer: the pin register, eight FIFO entries, the
  // beat the parser holds and a word on its way to the macros. A packet can only be lost, or left
  // behind a self-test stop, while its beats are among the latest of these.
  localparam int BEATS_IN_FLIGHT = 12;

  // Beats that can still arrive between an Update-DR of MBIST_CTRL and the stop request in the core
  localparam int STOP_LATENCY_BEATS = 8;

  // Open outcomes the scoreboard follows at once before it gives up
  localparam int OUTCOME_LIMIT = 96;

  // Status counters, in the order of the STATUS register
  localparam int STATUS_KINDS = 3;
  localparam int KIND_CONFIG = 0;
  localparam int KIND_WAVEFORM = 1;
  localparam int KIND_DISCARD = 2;

  typedef logic [SAMPLES_PER_WAVEFORM*SAMPLE_WIDTH-1:0] waveform_t;

  typedef struct packed {
    logic                  user;
    logic                  last;
    logic [BEAT_WIDTH-1:0] data;
  } beat_t;

  typedef enum int {
    PACKET_WAVEFORM,
    PACKET_CONFIG,
    PACKET_BAD_WAVEFORM,
    PACKET_BAD_CONFIG
  } packet_kind_t;

  // Every waveform the bench has sent, referred to by index
  waveform_t waveform_store[$];

  int batch_serial = 0;

  // Column-by-bin span edges, shared scratch for building histograms
  int span_edges[SAMPLES_PER_WAVEFORM][BINS+1];

  function automatic int sample_bin(int sample, int offset);
    int level;
    level = sample + offset;
    if (level < 0)
      level = 0;
    if (level > 255)
      level = 255;
    return (level * BINS) / 256;
  endfunction

  function automatic int field_length(beat_t beat);
    return int'(beat.data[8:0]);
  endfunction

  function automatic int field_offset(beat_t beat);
    return int'($signed(beat.data[24:16]));
  endfunction

  function automatic bit field_clear(beat_t beat);
    return beat.data[32];
  endfunction

  function automatic longint mix(longint hash, longint value);
    return (hash * 64'd1099511628211) ^ value;
  endfunction

  class rasterizer_packet;
    beat_t beats[$];
    longint first_beat;
    longint last_beat;

    function packet_kind_t kind();
      int length;
      if (beats[0].user) begin
        length = field_length(beats[0]);
        if (beats.size() == 1 && length >= 1 && length <= MAX_BATCH)
          return PACKET_CONFIG;
        return PACKET_BAD_CONFIG;
      end
      if (beats.size() == BEATS_PER_WAVEFORM)
        return PACKET_WAVEFORM;
      return PACKET_BAD_WAVEFORM;
    endfunction

    function bit is_clear();
      return kind() == PACKET_CONFIG && field_clear(beats[0]);
    endfunction

    function waveform_t samples();
      waveform_t result;
      result = '0;
      foreach (beats[k])
        if (k < BEATS_PER_WAVEFORM)
          result[k*BEAT_WIDTH +: BEAT_WIDTH] = beats[k].data;
      return result;
    endfunction
  endclass

  class rasterizer_batch;
    int id;
    int length;
    int offset;
    int waveforms[$];
    logic [HIST_WIDTH-1:0] beats[];
    bit built;

    function new(int batch_length, int batch_offset);
      id = batch_serial;
      batch_serial++;
      length = batch_length;
      offset = batch_offset;
      built = 0;
    endfunction

    function rasterizer_batch copy();
      rasterizer_batch result;
      result = new(length, offset);
      result.id = id;
      result.waveforms = waveforms;
      return result;
    endfunction

    function longint signature();
      longint hash;
      hash = mix(64'd14695981039346656037, longint'(length));
      hash = mix(hash, longint'(offset));
      foreach (waveforms[w])
        hash = mix(hash, longint'(waveforms[w]));
      return hash;
    endfunction

    function void build();
      waveform_t samples;
      int bin_this;
      int bin_next;
      int low;
      int high;
      int running;
      int column_bins[SAMPLES_PER_WAVEFORM];
      logic [HIST_WIDTH-1:0] beat;

      if (built)
        return;

      for (int c = 0; c < SAMPLES_PER_WAVEFORM; c++)
        for (int b = 0; b <= BINS; b++)
          span_edges[c][b] = 0;

      // Spans of every waveform
      foreach (waveforms[w]) begin
        samples = waveform_store[waveforms[w]];
        for (int c = 0; c < SAMPLES_PER_WAVEFORM; c++)
          column_bins[c] = sample_bin(int'(samples[c*SAMPLE_WIDTH +: SAMPLE_WIDTH]), offset);
        for (int c = 0; c < SAMPLES_PER_WAVEFORM; c++) begin
          bin_this = column_bins[c];
          bin_next = (c < SAMPLES_PER_WAVEFORM - 1) ? column_bins[c+1] : bin_this;
          low = (bin_this < bin_next) ? bin_this : bin_next;
          high = (bin_this < bin_next) ? bin_next : bin_this;
          span_edges[c][low] += 1;
          span_edges[c][high+1] -= 1;
        end
      end

      // Counts in output order
      for (int c = 0; c < SAMPLES_PER_WAVEFORM; c++) begin
        running = 0;
        for (int b = 0; b < BINS; b++) begin
          running += span_edges[c][b];
          span_edges[c][b] = running;
        end
      end
      beats = new[BEATS_PER_BATCH];
      for (int g = 0; g < COLUMN_GROUPS; g++)
        for (int b = 0; b < BINS; b++) begin
          beat = '0;
          for (int t = TILES - 1; t >= 0; t--)
            beat = (beat << COUNT_WIDTH) | HIST_WIDTH'(span_edges[g*TILES + t][b]);
          beats[g*BINS + b] = beat;
        end
      built = 1;
    endfunction
  endclass

  // One consistent account of everything accepted so far
  class rasterizer_model;
    int config_length;
    int config_offset;
    rasterizer_batch collecting;
    rasterizer_batch complete[$];
    rasterizer_batch output_batch;
    int output_beat;
    int last_output_id;
    int protected_id;
    int config_dropped;
    int waveform_dropped;
    int batches_discarded;
    bit waveform_since_complete;
    bit stop_pending;
    rasterizer_model history[$];
    rasterizer_packet history_packets[$];

    function new();
      last_output_id = -1;
      reset_core();
    endfunction

    function void reset_core();
      config_length = DEFAULT_LENGTH;
      config_offset = 0;
      collecting = null;
      complete.delete();
      output_batch = null;
      output_beat = 0;
      protected_id = -1;
      config_dropped = 0;
      waveform_dropped = 0;
      batches_discarded = 0;
      waveform_since_complete = 0;
      stop_pending = 0;
      history.delete();
      history_packets.delete();
    endfunction

    function rasterizer_model clone();
      rasterizer_model result;
      result = new();
      result.config_length = config_length;
      result.config_offset = config_offset;
      result.collecting = (collecting == null) ? null : collecting.copy();
      result.complete = complete;
      result.output_batch = output_batch;
      result.output_beat = output_beat;
      result.last_output_id = last_output_id;
      result.protected_id = protected_id;
      result.config_dropped = config_dropped;
      result.waveform_dropped = waveform_dropped;
      result.batches_discarded = batches_discarded;
      result.waveform_since_complete = waveform_since_complete;
      result.stop_pending = stop_pending;
      result.history = history;
      result.history_packets = history_packets;
      return result;
    endfunction

    function longint state_signature();
      longint hash;
      hash = mix(64'd7, longint'(config_length));
      hash = mix(hash, longint'(config_offset));
      hash = mix(hash, (collecting == null) ? 64'd3 : collecting.signature());
      foreach (complete[i])
        hash = mix(hash, complete[i].signature() ^ ((complete[i].id <= protected_id) ? 64'd5 : 64'd0));
      hash = mix(hash, (output_batch == null) ? 64'd11 : output_batch.signature());
      hash = mix(hash, longint'(output_beat));
      hash = mix(hash, longint'(config_dropped));
      hash = mix(hash, longint'(waveform_dropped));
      hash = mix(hash, longint'(batches_discarded));
      hash = mix(hash, longint'({waveform_since_complete, stop_pending}));
      return hash;
    endfunction

    function longint signature();
      longint hash;
      hash = state_signature();
      foreach (history[i])
        hash = mix(hash, history[i].state_signature());
      return hash;
    endfunction

    function int status_count(int kind);
      case (kind)
        KIND_CONFIG: return config_dropped;
        KIND_WAVEFORM: return waveform_dropped;
        default: return batches_discarded;
      endcase
    endfunction

    function void count_discard();
      if (batches_discarded < COUNT_LIMIT)
        batches_discarded++;
    endfunction

    function void add_waveform(int index);
      if (collecting == null)
        collecting = new(config_length, config_offset);
      collecting.waveforms.push_back(index);
      if (collecting.waveforms.size() == collecting.length) begin
        complete.push_back(collecting);
        collecting = null;
        waveform_since_complete = 0;
      end
    endfunction

    // Complete batches that a clear may find already begun
    function int clear_keep_limit();
      int unprotected;
      int first;
      unprotected = 0;
      first = -1;
      foreach (complete[i])
        if (complete[i].id > protected_id) begin
          unprotected++;
          if (first < 0)
            first = i;
        end
      if (unprotected == 0)
        return 0;

      // The parse may wait behind a waveform until a half frees, and the reader then moves on
      if (collecting != null || waveform_since_complete || first > 0)
        return unprotected;

      if (output_batch == null || output_beat >= BEATS_PER_BATCH - CLEAR_FREE_BEATS)
        return 1;
      return 0;
    endfunction

    function void apply(rasterizer_packet packet, int keep);
      rasterizer_batch kept[$];
      int unprotected;

      history.push_back(snapshot());
      history_packets.push_back(packet);
      if (history.size() > HISTORY_DEPTH) begin
        void'(history.pop_front());
        void'(history_packets.pop_front());
      end

      case (packet.kind())
        PACKET_WAVEFORM: begin
          waveform_since_complete = 1;
          waveform_store.push_back(packet.samples());
          add_waveform(waveform_store.size() - 1);
        end
        PACKET_BAD_WAVEFORM: begin
          waveform_since_complete = 1;
          if (waveform_dropped < COUNT_LIMIT)
            waveform_dropped++;
        end
        PACKET_BAD_CONFIG: begin
          if (config_dropped < COUNT_LIMIT)
            config_dropped++;
        end
        PACKET_CONFIG: begin
          if (field_clear(packet.beats[0])) begin
            if (collecting != null)
              count_discard();
            collecting = null;
            unprotected = 0;
            foreach (complete[i]) begin
              if (complete[i].id <= protected_id) begin
                kept.push_back(complete[i]);
              end else begin
                if (unprotected < keep)
                  kept.push_back(complete[i]);
                else
                  count_discard();
                unprotected++;
              end
            end
            complete = kept;
            waveform_since_complete = 0;
          end
          config_length = field_length(packet.beats[0]);
          config_offset = field_offset(packet.beats[0]);
        end
      endcase
    endfunction

    function rasterizer_model snapshot();
      rasterizer_model result;
      result = clone();
      result.history.delete();
      result.history_packets.delete();
      return result;
    endfunction

    // The self-test stop: the collecting batch goes, complete batches are sent before anything later
    function void stop_input();
      if (collecting != null)
        count_discard();
      collecting = null;
      if (complete.size() > 0)
        protected_id = complete[$].id;
      waveform_since_complete = 0;
      stop_pending = 0;
      history.delete();
      history_packets.delete();
    endfunction

    function int newest_known_id();
      int newest;
      newest = last_output_id;
      if (output_batch != null && output_batch.id > newest)
        newest = output_batch.id;
      foreach (complete[i])
        if (complete[i].id > newest)
          newest = complete[i].id;
      return newest;
    endfunction

    // The state before the latest packets, with the output that has happened since; null if the
    // output already shows a batch that one of those packets completed
    function rasterizer_model rewind(int packets);
      rasterizer_model earlier;
      rasterizer_model result;
      if (packets == 0)
        return clone();
      if (packets > history.size())
        return null;
      earlier = history[history.size() - packets];
      if (last_output_id > earlier.newest_known_id())
        return null;
      result = earlier.clone();
      while (result.complete.size() > 0 && result.complete[0].id <= last_output_id)
        void'(result.complete.pop_front());
      result.output_batch = output_batch;
      result.output_beat = output_beat;
      result.last_output_id = last_output_id;
      result.stop_pending = stop_pending;
      for (int i = 0; i < history.size() - packets; i++) begin
        result.history.push_back(history[i]);
        result.history_packets.push_back(history_packets[i]);
      end
      return result;
    endfunction

    function int pending();
      return complete.size() + ((output_batch != null) ? 1 : 0);
    endfunction

    function string describe();
      return $sformatf("length %0d offset %0d, %0d waveforms collecting, %0d batches due, counts %0d/%0d/%0d",
                       config_length, config_offset,
                       (collecting == null) ? 0 : collecting.waveforms.size(),
                       pending(), config_dropped, waveform_dropped, batches_discarded);
    endfunction

    // Compares one output beat; returns an empty string when it is right
    function string check_beat(logic [HIST_WIDTH-1:0] data, logic last);
      logic [HIST_WIDTH-1:0] expected;
      bit expected_last;
      int group;
      int bin;
      if (output_batch == null) begin
        if (complete.size() == 0)
          return $sformatf("beat %h (last %0b) with no batch due", data, last);
        output_batch = complete.pop_front();
        output_beat = 0;
        last_output_id = output_batch.id;
        output_batch.build();
      end
      expected = output_batch.beats[output_beat];
      expected_last = (output_beat == BEATS_PER_BATCH - 1);
      group = output_beat / BINS;
      bin = output_beat % BINS;
      if (data !== expected || last !== expected_last)
        return $sformatf("batch %0d (%0d waveforms, offset %0d) group %0d bin %0d: got %h last %0b, expected %h last %0b",
                         output_batch.id, output_batch.waveforms.size(), output_batch.offset,
                         group, bin, data, last, expected, expected_last);
      output_beat++;
      if (expected_last) begin
        output_batch = null;
        output_beat = 0;
      end
      return "";
    endfunction
  endclass

  // Every account of the traffic that the interface allows, narrowed by what the ports show
  class rasterizer_scoreboard;
    rasterizer_model outcomes[$];
    string failure;
    int beats_checked;
    int batches_checked;

    function new();
      rasterizer_model first;
      first = new();
      outcomes.push_back(first);
      failure = "";
      beats_checked = 0;
      batches_checked = 0;
    endfunction

    function void fail(string message);
      if (failure == "")
        failure = message;
    endfunction

    function void remove_duplicates();
      rasterizer_model unique_outcomes[$];
      longint seen[longint];
      longint signature;
      foreach (outcomes[i]) begin
        signature = outcomes[i].signature();
        if (!seen.exists(signature)) begin
          seen[signature] = 1;
          unique_outcomes.push_back(outcomes[i]);
        end
      end
      outcomes = unique_outcomes;
      if (outcomes.size() > OUTCOME_LIMIT)
        fail($sformatf("%0d open outcomes, more than the scoreboard follows", outcomes.size()));
    endfunction

    function void apply_choices(rasterizer_model model, rasterizer_packet packet, ref rasterizer_model result[$]);
      rasterizer_model choice;
      int limit;
      if (packet.is_clear()) begin
        limit = model.clear_keep_limit();
        for (int keep = 1; keep <= limit; keep++) begin
          choice = model.clone();
          choice.apply(packet, keep);
          result.push_back(choice);
        end
      end
      model.apply(packet, 0);
      result.push_back(model);
    endfunction

    function void packet(rasterizer_packet packet);
      rasterizer_model result[$];
      rasterizer_model stopped;
      foreach (outcomes[i]) begin
        if (outcomes[i].stop_pending) begin
          stopped = outcomes[i].clone();
          stopped.stop_input();
          apply_choices(stopped, packet, result);
        end
        apply_choices(outcomes[i], packet, result);
      end
      outcomes = result;
      remove_duplicates();
    endfunction

    function void reset_core();
      rasterizer_model fresh;
      fresh = new();
      fresh.last_output_id = batch_serial - 1;
      outcomes.delete();
      outcomes.push_back(fresh);
    endfunction

    // The input FIFO and the parser lose the latest packets, as many as can still be in flight
    function void reset_input(longint beats_accepted);
      rasterizer_model result[$];
      rasterizer_model choice;
      int packets;
      foreach (outcomes[i]) begin
        packets = outcomes[i].history_packets.size();
        for (int lost = 0; lost <= packets; lost++) begin
          if (lost > 0 && outcomes[i].history_packets[packets - lost].last_beat < beats_accepted - BEATS_IN_FLIGHT)
            break;
          choice = outcomes[i].rewind(lost);
          if (choice != null) begin
            choice.history.delete();
            choice.history_packets.delete();
            result.push_back(choice);
          end
        end
      end
      outcomes = result;
      remove_duplicates();
    endfunction

    // The self-test stops the input after the packet being parsed or a later one
    function void self_test_start(longint beats_accepted);
      rasterizer_model result[$];
      rasterizer_model choice;
      rasterizer_model replayed[$];
      rasterizer_model step[$];
      rasterizer_packet later[$];
      int packets;
      foreach (outcomes[i]) begin
        packets = outcomes[i].history_packets.size();
        for (int back = 1; back <= packets; back++) begin
          if (outcomes[i].history_packets[packets - back].first_beat <
              beats_accepted - BEATS_IN_FLIGHT - STOP_LATENCY_BEATS)
            break;
          choice = outcomes[i].rewind(back);
          if (choice == null)
            continue;
          later.delete();
          for (int k = outcomes[i].history.size() - back; k < outcomes[i].history.size(); k++)
            later.push_back(outcomes[i].history_packets[k]);
          choice.stop_input();
          replayed.delete();
          replayed.push_back(choice);
          foreach (later[k]) begin
            step.delete();
            foreach (replayed[r])
              apply_choices(replayed[r], later[k], step);
            replayed = step;
          end
          foreach (replayed[r])
            result.push_back(replayed[r]);
        end
        outcomes[i].stop_pending = 1;
        result.push_back(outcomes[i]);
      end
      outcomes = result;
      remove_duplicates();
    endfunction

    // The stop has happened by now, after every packet accepted so far at the latest
    function void self_test_stopped();
      foreach (outcomes[i])
        if (outcomes[i].stop_pending)
          outcomes[i].stop_input();
      remove_duplicates();
    endfunction

    function bit beat(logic [HIST_WIDTH-1:0] data, logic last);
      rasterizer_model result[$];
      string message;
      string first_message;
      first_message = "";
      foreach (outcomes[i]) begin
        message = outcomes[i].check_beat(data, last);
        if (message == "")
          result.push_back(outcomes[i]);
        else if (first_message == "")
          first_message = message;
      end
      beats_checked++;
      if (last)
        batches_checked++;
      if (result.size() == 0) begin
        fail(first_message);
        return 0;
      end
      if (result.size() != outcomes.size()) begin
        outcomes = result;
        remove_duplicates();
      end
      return 1;
    endfunction

    function bit status(int config_count, int waveform_count, int discard_count);
      rasterizer_model result[$];
      foreach (outcomes[i])
        if (outcomes[i].config_dropped == config_count &&
            outcomes[i].waveform_dropped == waveform_count &&
            outcomes[i].batches_discarded == discard_count)
          result.push_back(outcomes[i]);
      if (result.size() == 0) begin
        fail($sformatf("STATUS reads %0d dropped configurations, %0d dropped waveforms, %0d discarded batches; model: %s",
                       config_count, waveform_count, discard_count, outcomes[0].describe()));
        return 0;
      end
      outcomes = result;
      return 1;
    endfunction

    // After a STATUS_CLEAR read with no packet in flight every account counts from zero. The history
    // goes too, because no rewind may reach back across the clear.
    function void counts_cleared();
      foreach (outcomes[i]) begin
        outcomes[i].config_dropped = 0;
        outcomes[i].waveform_dropped = 0;
        outcomes[i].batches_discarded = 0;
        outcomes[i].history.delete();
        outcomes[i].history_packets.delete();
      end
      remove_duplicates();
    endfunction

    // The counts, when every open account agrees on them
    function bit agreed_counts(output int counts[STATUS_KINDS]);
      for (int kind = 0; kind < STATUS_KINDS; kind++)
        counts[kind] = outcomes[0].status_count(kind);
      foreach (outcomes[i])
        for (int kind = 0; kind < STATUS_KINDS; kind++)
          if (outcomes[i].status_count(kind) != counts[kind])
            return 0;
      return 1;
    endfunction

    function int fewest_pending();
      int fewest;
      fewest = outcomes[0].pending();
      foreach (outcomes[i])
        if (outcomes[i].pending() < fewest)
          fewest = outcomes[i].pending();
      return fewest;
    endfunction

    // Output has gone quiet: an account still waiting for a batch is wrong
    function bit settle();
      rasterizer_model result[$];
      foreach (outcomes[i])
        if (outcomes[i].pending() == 0)
          result.push_back(outcomes[i]);
      if (result.size() == 0) begin
        fail($sformatf("output stopped while the model still expects %0d batches (%s)",
                       fewest_pending(), outcomes[0].describe()));
        return 0;
      end
      outcomes = result;
      remove_duplicates();
      return 1;
    endfunction

    function bit in_batch();
      foreach (outcomes[i])
        if (outcomes[i].output_batch != null)
          return 1;
      return 0;
    endfunction
  endclass

endpackage
