// Re-estimator: measures the strong burst again from its decoded bits. At the start of the
// frame it reads the eight strong words of ctx_subtract from the result store into
// strong_bits, then re-encodes them and correlates the symbols with the slot buffer in
// subtract role, two samples a cycle, into A (symbols 0 to 127) and B (128 to 255).
module reestimator
  import limonite_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic [9:0]         frame_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the validity, buffer, count and arrival 1 of the context are read here
  input  context_t           ctx_subtract,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               store_read,
  output logic [7:0]         store_address,
  input  logic [31:0]        store_data,
  output logic               read0,
  output logic               read1,
  output logic [1:0]         buffer,
  output logic [8:0]         address0,
  output logic [8:0]         address1,
  input  logic [23:0]        data0,
  input  logic [23:0]        data1,
  output logic [255:0]       strong_bits,
  output logic signed [23:0] estimate_a_i,
  output logic signed [23:0] estimate_a_q,
  output logic signed [23:0] estimate_b_i,
  output logic signed [23:0] estimate_b_q,
  output gain_t              strong_gain,
  output gain_t              strong_change,
  output logic               estimate_write
);

  // schedule
  localparam int STRONG_WORDS = SYMBOLS / 32;
  localparam int WORDS_FIRST = REESTIMATE_START + 1 + SRAM_READ_LATENCY;
  localparam int CORRELATE_START = 16;
  localparam int ACCUMULATE_FIRST = CORRELATE_START + SLOT_READ_LATENCY;
  localparam int ESTIMATE_READY = CORRELATE_START + SYMBOLS + SLOT_READ_LATENCY + 2;

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  logic arrival_valid;

  assign arrival_valid = ctx_subtract.valid && ctx_subtract.arrivals.count != 2'd0;

  // strong words from the result store
  logic [1:0] store_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read <= 1'b0;
      store_address <= '0;
      store_pending <= '0;
    end else begin
      store_read <= ctx_subtract.valid && frame_offset < 10'(REESTIMATE_START + STRONG_WORDS);
      store_address <= {ctx_subtract.buffer, 6'(STRONG_WORDS_BASE) + 6'(frame_offset[2:0])};
      store_pending <= {store_pending[0], store_read};
    end
  end

  // Words come in order and shift down by one word each, so word w ends in bits 32w+31:32w.
  // Bit 31 of a word is the earliest burst bit, hence the reversal. The clock gate passes
  // exactly the eight edges of the words, so it is the only load enable of strong_bits.
  logic        bits_enable;
  logic        bits_clk;
  logic [31:0] word_reversed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_enable <= 1'b0;
    end else begin
      bits_enable <= frame_offset >= 10'(WORDS_FIRST - 1)
                  && frame_offset < 10'(WORDS_FIRST - 1 + STRONG_WORDS);
    end
  end

  clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (bits_enable),
    .test_enable (scan_enable),
    .gated_clk   (bits_clk)
  );

  logic word_valid;

  assign word_valid = store_pending[1];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      word_reversed[j] = word_valid && store_data[31 - j];
    end
  end

  always_ff @(posedge bits_clk) begin
    strong_bits <= {word_reversed, strong_bits[255:32]};
  end

  // accumulator bank clock
  logic bank_enable;
  logic bank_clk;
  logic [9:0] next_offset;

  assign next_offset = frame_offset + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
    end else begin
      bank_enable <= next_offset >= 10'(ACCUMULATE_FIRST) && next_offset < 10'(ESTIMATE_READY);
    end
  end

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_enable),
    .gated_clk   (bank_clk)
  );

  // read sequencer and re-encoder
  logic               issue_active;
  logic [7:0]         issue_symbol;
  logic signed [10:0] issue_position;
  logic signed [10:0] issue_position_next;
  logic signed [10:0] sample_count;
  logic               take0;
  logic               take1;
  logic [5:0]         encoder_state;
  logic [5:0]         encoder_next;
  logic               code0;
  logic               code1;

  convolutional_encoder u_encoder (
    .state      (encoder_state),
    .data_bit   (strong_bits[issue_symbol]),
    .code0      (code0),
    .code1      (code1),
    .next_state (encoder_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_symbol <= '0;
      issue_position <= '0;
      encoder_state <= '0;
    end else if (frame_offset == 10'(CORRELATE_START - 1)) begin
      issue_active <= 1'b1;
      issue_symbol <= '0;
      issue_position <= 11'(ctx_subtract.arrivals.offset_1);
      encoder_state <= '0;
    end else if (issue_active) begin
      issue_active <= issue_symbol != 8'(SYMBOLS - 1);
      issue_symbol <= issue_symbol + 8'd1;
      issue_position <= issue_position + 11'sd2;
      encoder_state <= encoder_next;
    end
  end

  assign issue_position_next = issue_position + 11'sd1;
  assign sample_count = $signed({1'b0, ctx_subtract.sample_count});

  // Without a valid arrival nothing is read, so A and B stay zero.
  assign take0 = issue_active && arrival_valid && issue_position >= 11'sd0
              && issue_position < sample_count;
  assign take1 = issue_active && arrival_valid && issue_position_next >= 11'sd0
              && issue_position_next < sample_count;

  assign read0 = take0;
  assign read1 = take1;
  assign buffer = ctx_subtract.buffer;
  assign address0 = issue_position[8:0];
  assign address1 = issue_position_next[8:0];

  // read latency
  logic       delay_valid [SLOT_READ_LATENCY];
  logic       delay_take0 [SLOT_READ_LATENCY];
  logic       delay_take1 [SLOT_READ_LATENCY];
  logic [1:0] delay_code [SLOT_READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOT_READ_LATENCY; k++) begin
        delay_valid[k] <= 1'b0;
        delay_take0[k] <= 1'b0;
        delay_take1[k] <= 1'b0;
        delay_code[k] <= '0;
      end
    end else begin
      delay_valid[0] <= issue_active;
      delay_take0[0] <= take0;
      delay_take1[0] <= take1;
      delay_code[0] <= {code0, code1};
      for (int k = 1; k < SLOT_READ_LATENCY; k++) begin
        delay_valid[k] <= delay_valid[k - 1];
        delay_take0[k] <= delay_take0[k - 1];
        delay_take1[k] <= delay_take1[k - 1];
        delay_code[k] <= delay_code[k - 1];
      end
    end
  end

  // sum stage
  logic               z_valid;
  logic [1:0]         z_code;
  logic signed [12:0] z_i;
  logic signed [12:0] z_q;
  logic signed [11:0] sample0_i;
  logic signed [11:0] sample0_q;
  logic signed [11:0] sample1_i;
  logic signed [11:0] sample1_q;

  assign sample0_i = delay_take0[SLOT_READ_LATENCY - 1] ? data0[23:12] : 12'sd0;
  assign sample0_q = delay_take0[SLOT_READ_LATENCY - 1] ? data0[11:0] : 12'sd0;
  assign sample1_i = delay_take1[SLOT_READ_LATENCY - 1] ? data1[23:12] : 12'sd0;
  assign sample1_q = delay_take1[SLOT_READ_LATENCY - 1] ? data1[11:0] : 12'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_code <= '0;
    end else begin
      z_valid <= delay_valid[SLOT_READ_LATENCY - 1];
      z_code <= delay_code[SLOT_READ_LATENCY - 1];
    end
  end

  always_ff @(posedge bank_clk) begin
    z_i <= 13'(sample0_i) + 13'(sample1_i);
    z_q <= 13'(sample0_q) + 13'(sample1_q);
  end

  // correlation stage, z * conj(s) for s = (1 - 2*c0) + j(1 - 2*c1)
  logic               term_valid;
  logic [7:0]         term_symbol;
  logic signed [14:0] term_i;
  logic signed [14:0] term_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_symbol <= '0;
    end else begin
      term_valid <= z_valid;
      if (frame_offset == 10'(CORRELATE_START)) begin
        term_symbol <= '1;
      end else if (z_valid) begin
        term_symbol <= term_symbol + 8'd1;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    term_i <= (z_code[1] ? -15'(z_i) : 15'(z_i)) + (z_code[0] ? -15'(z_q) : 15'(z_q));
    term_q <= (z_code[1] ? -15'(z_q) : 15'(z_q)) - (z_code[0] ? -15'(z_i) : 15'(z_i));
  end

  // half-slot sums
  always_ff @(posedge bank_clk) begin
    if (term_valid) begin
      if (term_symbol == 8'd0) begin
        estimate_a_i <= 24'(term_i);
        estimate_a_q <= 24'(term_q);
      end else if (term_symbol < 8'd128) begin
        estimate_a_i <= estimate_a_i + 24'(term_i);
        estimate_a_q <= estimate_a_q + 24'(term_q);
      end else if (term_symbol == 8'd128) begin
        estimate_b_i <= 24'(term_i);
        estimate_b_q <= 24'(term_q);
      end else begin
        estimate_b_i <= estimate_b_i + 24'(term_i);
        estimate_b_q <= estimate_b_q + 24'(term_q);
      end
    end
  end

  // gain and change
  logic signed [24:0] difference_i;
  logic signed [24:0] difference_q;

  assign difference_i = 25'(estimate_b_i) - 25'(estimate_a_i);
  assign difference_q = 25'(estimate_b_q) - 25'(estimate_a_q);
  assign strong_gain.i = saturate16(20'(estimate_a_i >>> 5));
  assign strong_gain.q = saturate16(20'(estimate_a_q >>> 5));
  assign strong_change.i = saturate16(20'(difference_i >>> 5));
  assign strong_change.q = saturate16(20'(difference_q >>> 5));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_write <= 1'b0;
    end else begin
      estimate_write <= frame_offset == 10'(ESTIMATE_READY - 1);
    end
  end

endmodule
