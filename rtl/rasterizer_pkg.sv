// Sizes shared by the rasterizer and its histogram tiles
package rasterizer_pkg;

  // Vertical bins per column, 128 to 256
  localparam int BINS = 256;
  localparam int BIN_WIDTH = $clog2(BINS);

  localparam int SAMPLE_WIDTH = 8;
  localparam int SAMPLES_PER_WAVEFORM = 256;
  localparam int COUNT_WIDTH = 9;
  localparam int MAX_BATCH = 256;

  localparam int TILES = 8;
  localparam int COLUMN_GROUPS = SAMPLES_PER_WAVEFORM / TILES;

  localparam int BEAT_WIDTH = 128;
  localparam int SAMPLES_PER_BEAT = BEAT_WIDTH / SAMPLE_WIDTH;
  localparam int BEATS_PER_WAVEFORM = SAMPLES_PER_WAVEFORM / SAMPLES_PER_BEAT;

  localparam int MACROS_PER_HALF = 8;
  localparam int MACROS = 2 * MACROS_PER_HALF;
  localparam int WORD_WIDTH = 256;
  localparam int ADDRESS_WIDTH = 8;
  localparam int SAMPLES_PER_WORD = WORD_WIDTH / SAMPLE_WIDTH;
  localparam int GROUPS_PER_MACRO = SAMPLES_PER_WORD / TILES;

  // Cycles from an MBIST operation leaving mbist to its compare landing in mbist_fail, at most
  localparam int MBIST_LATENCY = 6;

  localparam int HIST_WIDTH = TILES * COUNT_WIDTH;

  localparam int SCAN_CHAINS = 16;
  localparam int TILE_SCAN_CHAINS = 8;

  localparam int STATUS_COUNT_WIDTH = 16;

endpackage
