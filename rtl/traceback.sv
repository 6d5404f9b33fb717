// Survivor traceback, decoded-word writes and CRC check for one decoder pass
//
// From state 0 after step 255 we read one survivor word a cycle, newest step
// first. Bit 5 of the state two steps back is already in the state register, so
// each read address is ready a cycle ahead and never waits for the decision just
// read. The decoded bits fill 32-bit words that go to the result store, and the
// same reversed stream runs through the CRC check.
module traceback
  import limonite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_weak,
  input  logic        start_slot_valid,
  input  logic        start_arrival_valid,
  input  logic [1:0]  start_region,
  input  logic [31:0] survivor_0_data,
  input  logic [31:0] survivor_1_data,
  output logic        read_next,
  output logic [8:0]  read_address_next,
  output logic        store_write,
  output logic [7:0]  store_write_address,
  output logic [31:0] store_write_data,
  output logic        crc_ok,
  output logic        strong_crc_write,
  output logic        weak_crc_write
);

  // phase 0 is the cycle before the first read; reads run to 255
  localparam int DATA_FIRST = SRAM_READ_LATENCY + 1;
  localparam int DATA_LAST = DATA_FIRST + SYMBOLS - 1;
  localparam int CRC_FIRST_BIT = 6;

  logic        active;
  logic [8:0]  phase;
  logic        pass_weak;
  logic        slot_valid;
  logic        arrival_valid;
  logic [1:0]  region;
  logic [5:0]  state;
  logic [31:0] survivor_word;
  logic        decision;
  logic        data_valid;
  logic [7:0]  bit_index;
  logic        decoded_bit;
  logic        crc_clear;
  logic        crc_shift;
  logic        remainder_zero;
  logic        one_decoded;
  logic        word_done;
  logic [2:0]  word_index;
  logic [5:0]  word_base;
  logic        crc_done;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
    end else if (start) begin
      active <= 1'b1;
      phase <= '0;
    end else if (active) begin
      phase <= phase + 9'd1;
      if (crc_done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_weak <= start_weak;
      slot_valid <= start_slot_valid;
      arrival_valid <= start_slot_valid && start_arrival_valid;
      region <= start_region;
    end
  end

  // read requests, step 255 - phase
  assign read_next = active && !phase[8];
  assign read_address_next = {~phase[7:0], state[2]};

  // state walk
  assign data_valid = active && (phase >= 9'(DATA_FIRST)) && (phase <= 9'(DATA_LAST));
  assign survivor_word = pass_weak ? survivor_1_data : survivor_0_data;
  assign decision = survivor_word[state[4:0]];

  always_ff @(posedge clk) begin
    if (start) begin
      state <= '0;
    end else if (data_valid) begin
      state <= {state[4:0], decision};
    end
  end

  // decoded bits, 255 first; a pass without a valid arrival decodes to zero
  assign bit_index = 8'(phase - 9'(DATA_FIRST));
  assign decoded_bit = state[5] && arrival_valid;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      store_write_data <= {decoded_bit, store_write_data[31:1]};
    end
  end

  // word writes into the result store
  assign word_done = data_valid && (bit_index[4:0] == 5'd31);
  assign word_index = ~bit_index[7:5];
  assign word_base = pass_weak ? 6'(WEAK_WORDS_BASE) : 6'(STRONG_WORDS_BASE);

  // An empty slot owns no result-store region, so its pass writes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= word_done && slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      store_write_address <= {region, word_base + {3'd0, word_index}};
    end
  end

  // CRC over bits 249 down to 0
  assign crc_clear = start;
  assign crc_shift = data_valid && (bit_index >= 8'(CRC_FIRST_BIT));

  crc16_check u_crc16_check (
    .clk            (clk),
    .clear          (crc_clear),
    .shift          (crc_shift),
    .data           (decoded_bit),
    .remainder_zero (remainder_zero)
  );

  // A pass whose soft values are all erasures decodes to the all-zero word, which the CRC
  // accepts. We count a CRC as passed only when the covered bits hold at least one 1.
  always_ff @(posedge clk) begin
    if (crc_clear) begin
      one_decoded <= 1'b0;
    end else if (crc_shift && decoded_bit) begin
      one_decoded <= 1'b1;
    end
  end

  assign crc_done = active && (phase == 9'(DATA_LAST + 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_ok <= 1'b0;
      strong_crc_write <= 1'b0;
      weak_crc_write <= 1'b0;
    end else begin
      if (crc_done) begin
        crc_ok <= arrival_valid && remainder_zero && one_decoded;
      end
      strong_crc_write <= crc_done && !pass_weak;
      weak_crc_write <= crc_done && pass_weak;
    end
  end

endmodule
