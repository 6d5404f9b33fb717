// Shared types and frame schedule of the Limonite core
package limonite_pkg;

  // frame
  localparam int FRAME_CYCLES = 1024;
  localparam int SLOT_SAMPLES = 512;
  localparam int SYMBOLS = 256;
  localparam int UW_SYMBOLS = 32;
  localparam int DETECT_SAMPLES = 72;

  // schedule, in frame offsets of the sample in capture's input register
  localparam int DETECT_CLOSE = 960;
  localparam int DETECT_READY = 1000;
  localparam int STRONG_DEMAP_START = 16;
  localparam int STRONG_ACS_START = 32;
  localparam int WEAK_ACS_START = 544;
  localparam int REESTIMATE_START = 0;
  localparam int SUBTRACT_START = 320;
  localparam int WEAK_GAIN_START = 320;
  localparam int RECORD_READ_START = 390;
  localparam int RECORD_WORDS = 23;

  // memory latencies: request in cycle t, data in cycle t + latency
  localparam int SRAM_READ_LATENCY = 2;
  localparam int SLOT_READ_LATENCY = 4;

  // result store layout, one 64-word region for each slot in flight
  localparam int STRONG_WORDS_BASE = 4;
  localparam int WEAK_WORDS_BASE = 12;

  typedef struct packed {
    logic signed [15:0] i;
    logic signed [15:0] q;
  } gain_t;

  typedef struct packed {
    logic [63:0] unique_word;
    logic [15:0] threshold_1;
    logic [15:0] threshold_2;
    logic [3:0] llr_scale;
    logic [3:0] set_number;
  } settings_t;

  typedef struct packed {
    logic [1:0] count;
    logic signed [4:0] offset_1;
    logic signed [4:0] offset_2;
    logic [7:0] power_ratio;
    gain_t gain_1;
    gain_t gain_2;
  } arrivals_t;

  typedef struct packed {
    logic valid;
    logic [1:0] buffer;
    logic [7:0] tag;
    logic [9:0] sample_count;
    logic extra_seen;
    logic off_grid_seen;
    settings_t settings;
    arrivals_t arrivals;
    logic strong_crc_ok;
    logic weak_crc_ok;
    gain_t strong_gain;
    gain_t strong_change;
    gain_t weak_gain;
  } context_t;

  // counter addresses, low five bits of the register address
  localparam logic [4:0] COUNT_SLOTS = 5'h10;
  localparam logic [4:0] COUNT_RECORDS = 5'h11;
  localparam logic [4:0] COUNT_SINGLES = 5'h12;
  localparam logic [4:0] COUNT_COLLISIONS = 5'h13;
  localparam logic [4:0] COUNT_STRONG_CRC_OK = 5'h14;
  localparam logic [4:0] COUNT_WEAK_CRC_OK = 5'h15;
  localparam logic [4:0] COUNT_SHORT_SLOTS = 5'h16;
  localparam logic [4:0] COUNT_EXTRA_SAMPLES = 5'h17;
  localparam logic [4:0] COUNT_OFF_GRID_STARTS = 5'h18;

  // reset set, as the register file's reset values
  localparam logic [63:0] UNIQUE_WORD_RESET = 64'hE26A_9567_D613_2E2F;
  localparam logic [15:0] THRESHOLD_1_RESET = 16'h0100;
  localparam logic [15:0] THRESHOLD_2_RESET = 16'h0800;
  localparam logic [3:0] LLR_SCALE_RESET = 4'd6;

endpackage
