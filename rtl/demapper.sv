// Demapper: turns one arrival of a slot into 256 pairs of 4-bit LLRs in the soft buffer.
// Each frame it runs the strong pass of ctx_strong from offset 16, then measures the weak gain
// on the residual with the unique word from offset 320 and runs the weak pass with it.
// Samples come two a cycle through five stages (sum, Booth rows, derotated sum, shift, scale).
// The bit length of |g|^2 comes from the same datapath, fed with the gain's parts before a pass.
module demapper
  import limonite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [9:0]  frame_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the region bit of the frame number and some context fields are read here
  input  logic [1:0]  frame_number,
  input  context_t    ctx_strong,
  input  context_t    ctx_weak,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        read0,
  output logic        read1,
  output logic [1:0]  buffer,
  output logic [8:0]  address0,
  output logic [8:0]  address1,
  input  logic [23:0] data0,
  input  logic [23:0] data1,
  output logic        soft_write,
  output logic [9:0]  soft_write_address,
  output logic [7:0]  soft_write_data,
  output gain_t       weak_gain,
  output logic        weak_gain_write
);

  typedef enum logic [2:0] {
    KIND_STRONG,
    KIND_WEAK,
    KIND_CORRELATE,
    KIND_SQUARE_LOW,
    KIND_SQUARE_HIGH
  } kind_t;

  // schedule
  // The last unique-word term is added at the end of 357, so the gain is loaded at 358 and
  // its shift is known at 365. The weak pass starts at 368 to leave that a few cycles.
  localparam int WEAK_GAIN_LOAD = WEAK_GAIN_START + UW_SYMBOLS + SLOT_READ_LATENCY + 2;
  localparam int WEAK_DEMAP_START = 368;
  localparam int PIPE_DEPTH = SLOT_READ_LATENCY + 5;
  localparam int STRONG_BANK_LAST = STRONG_DEMAP_START + SYMBOLS - 1 + PIPE_DEPTH;
  localparam int WEAK_BANK_FIRST = WEAK_GAIN_START;
  localparam int WEAK_BANK_LAST = WEAK_DEMAP_START + SYMBOLS - 1 + PIPE_DEPTH;

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [6:0] clamp7(input logic signed [29:0] value);
    if (value > 30'sd63) begin
      return 7'sd63;
    end
    if (value < -30'sd64) begin
      return -7'sd64;
    end
    return value[6:0];
  endfunction

  // LLR = clamp((t * S + 4) >>> 3, -7, 7). Clamping t to 7 bits first changes nothing,
  // because |t| >= 60 already saturates for every scale from 1 up.
  function automatic logic [3:0] scale_llr(input logic signed [6:0] t, input logic [3:0] scale);
    logic signed [11:0] scaled;
    logic signed [8:0] rounded;
    scaled = t * $signed({1'b0, scale}) + 12'sd4;
    rounded = 9'(scaled >>> 3);
    if (rounded > 9'sd7) begin
      return 4'sd7;
    end
    if (rounded < -9'sd7) begin
      return -4'sd7;
    end
    return rounded[3:0];
  endfunction

  // radix-4 Booth digits of a 13-bit z, digit k as {negative, two, one} in bits 3k+2:3k
  localparam int DIGITS = 7;

  typedef logic [3*DIGITS-1:0] digits_t;

  function automatic digits_t booth_digits(input logic signed [12:0] z);
    logic [14:0] window;
    logic [2:0]  triple;
    digits_t     digits;
    window = {z[12], z, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      triple = window[2 * k +: 3];
      digits[3 * k +: 3] = {triple[2], triple == 3'b011 || triple == 3'b100, triple[0] ^ triple[1]};
    end
    return digits;
  endfunction

  // pass selection
  logic strong_valid;
  logic weak_valid;

  assign strong_valid = ctx_strong.valid && ctx_strong.arrivals.count != 2'd0;
  assign weak_valid = ctx_weak.valid && ctx_weak.arrivals.count >= 2'd2;

  // register bank clock
  logic bank_enable;
  logic bank_clk;
  logic [9:0] next_offset;

  assign next_offset = frame_offset + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
    end else begin
      bank_enable <= next_offset <= 10'(STRONG_BANK_LAST)
                  || (next_offset >= 10'(WEAK_BANK_FIRST) && next_offset <= 10'(WEAK_BANK_LAST));
    end
  end

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_enable),
    .gated_clk   (bank_clk)
  );

  // read sequencer
  logic               issue_active;
  kind_t              issue_kind;
  logic [7:0]         issue_symbol;
  logic signed [10:0] issue_position;
  logic signed [10:0] issue_position_next;
  logic [7:0]         issue_last;
  logic               issue_strong;
  logic               issue_pass_valid;
  logic [9:0]         issue_count;
  logic               take0;
  logic               take1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_kind <= KIND_STRONG;
      issue_symbol <= '0;
      issue_position <= '0;
      issue_last <= '0;
    end else if (frame_offset == 10'(STRONG_DEMAP_START - 1)) begin
      issue_active <= 1'b1;
      issue_kind <= KIND_STRONG;
      issue_symbol <= '0;
      issue_position <= 11'(ctx_strong.arrivals.offset_1);
      issue_last <= 8'(SYMBOLS - 1);
    end else if (frame_offset == 10'(WEAK_GAIN_START - 1)) begin
      issue_active <= 1'b1;
      issue_kind <= KIND_CORRELATE;
      issue_symbol <= '0;
      issue_position <= 11'(ctx_weak.arrivals.offset_2);
      issue_last <= 8'(UW_SYMBOLS - 1);
    end else if (frame_offset == 10'(WEAK_DEMAP_START - 1)) begin
      issue_active <= 1'b1;
      issue_kind <= KIND_WEAK;
      issue_symbol <= '0;
      issue_position <= 11'(ctx_weak.arrivals.offset_2);
      issue_last <= 8'(SYMBOLS - 1);
    end else if (issue_active) begin
      issue_active <= issue_symbol != issue_last;
      issue_symbol <= issue_symbol + 8'd1;
      issue_position <= issue_position + 11'sd2;
    end
  end

  assign issue_strong = issue_kind == KIND_STRONG;
  assign issue_pass_valid = issue_strong ? strong_valid : weak_valid;
  assign issue_count = issue_strong ? ctx_strong.sample_count : ctx_weak.sample_count;
  assign issue_position_next = issue_position + 11'sd1;

  // Reads outside the slot or above its count are not made, and the sample counts as zero.
  // Nothing is read for an arrival that is not valid, whose buffer index may belong to another role.
  assign take0 = issue_active && issue_pass_valid && issue_position >= 11'sd0
              && issue_position < $signed({1'b0, issue_count});
  assign take1 = issue_active && issue_pass_valid && issue_position_next >= 11'sd0
              && issue_position_next < $signed({1'b0, issue_count});

  assign read0 = take0;
  assign read1 = take1;
  assign buffer = issue_strong ? ctx_strong.buffer : ctx_weak.buffer;
  assign address0 = issue_position[8:0];
  assign address1 = issue_position_next[8:0];

  // read latency
  logic  delay_valid [SLOT_READ_LATENCY];
  kind_t delay_kind [SLOT_READ_LATENCY];
  logic  delay_take0 [SLOT_READ_LATENCY];
  logic  delay_take1 [SLOT_READ_LATENCY];
  logic [1:0] delay_unique [SLOT_READ_LATENCY];
  logic [1:0] issue_unique;

  // unique-word code bits of the symbol, for the correlation only
  logic [63:0] unique_word;

  assign unique_word = ctx_weak.settings.unique_word;
  assign issue_unique = {unique_word[6'd63 - {issue_symbol[4:0], 1'b0}],
                         unique_word[6'd62 - {issue_symbol[4:0], 1'b0}]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOT_READ_LATENCY; k++) begin
        delay_valid[k] <= 1'b0;
        delay_kind[k] <= KIND_STRONG;
        delay_take0[k] <= 1'b0;
        delay_take1[k] <= 1'b0;
        delay_unique[k] <= '0;
      end
    end else begin
      delay_valid[0] <= issue_active;
      delay_kind[0] <= issue_kind;
      delay_take0[0] <= take0;
      delay_take1[0] <= take1;
      delay_unique[0] <= issue_unique;
      for (int k = 1; k < SLOT_READ_LATENCY; k++) begin
        delay_valid[k] <= delay_valid[k - 1];
        delay_kind[k] <= delay_kind[k - 1];
        delay_take0[k] <= delay_take0[k - 1];
        delay_take1[k] <= delay_take1[k - 1];
        delay_unique[k] <= delay_unique[k - 1];
      end
    end
  end

  // gain
  gain_t gain;
  logic square_low_inject;
  logic square_high_inject;
  logic signed [19:0] correlation_i;
  logic signed [19:0] correlation_q;

  assign square_low_inject = frame_offset == 10'd1 || frame_offset == 10'(WEAK_GAIN_LOAD + 1);
  assign square_high_inject = frame_offset == 10'd2 || frame_offset == 10'(WEAK_GAIN_LOAD + 2);

  always_ff @(posedge bank_clk) begin
    if (frame_offset == 10'd0) begin
      gain <= ctx_strong.arrivals.gain_1;
    end else if (frame_offset == 10'(WEAK_GAIN_LOAD)) begin
      if (weak_valid) begin
        gain.i <= saturate16(17'(correlation_i >>> 3));
        gain.q <= saturate16(17'(correlation_q >>> 3));
      end else begin
        gain <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weak_gain_write <= 1'b0;
    end else begin
      weak_gain_write <= frame_offset == 10'(WEAK_GAIN_LOAD);
    end
  end

  assign weak_gain = gain;

  // sum stage
  logic               z_valid;
  kind_t              z_kind;
  logic [1:0]         z_unique;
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
      z_kind <= KIND_STRONG;
      z_unique <= '0;
    end else if (square_low_inject) begin
      z_valid <= 1'b1;
      z_kind <= KIND_SQUARE_LOW;
    end else if (square_high_inject) begin
      z_valid <= 1'b1;
      z_kind <= KIND_SQUARE_HIGH;
    end else begin
      z_valid <= delay_valid[SLOT_READ_LATENCY - 1];
      z_kind <= delay_kind[SLOT_READ_LATENCY - 1];
      z_unique <= delay_unique[SLOT_READ_LATENCY - 1];
    end
  end

  // The square tokens split g into g[15:12] * 4096 + g[11:0], so g*g is two 13x16 products.
  logic signed [12:0] z_next_i;
  logic signed [12:0] z_next_q;
  digits_t            digits_i;
  digits_t            digits_q;

  logic signed [12:0] square_low_i;
  logic signed [12:0] square_low_q;
  logic signed [12:0] square_high_i;
  logic signed [12:0] square_high_q;

  assign square_low_i = {1'b0, gain.i[11:0]};
  assign square_low_q = {1'b0, gain.q[11:0]};
  assign square_high_i = 13'($signed(gain.i[15:12]));
  assign square_high_q = 13'($signed(gain.q[15:12]));

  always_comb begin
    if (square_low_inject) begin
      z_next_i = square_low_i;
      z_next_q = square_low_q;
    end else if (square_high_inject) begin
      z_next_i = square_high_i;
      z_next_q = square_high_q;
    end else begin
      z_next_i = 13'(sample0_i) + 13'(sample1_i);
      z_next_q = 13'(sample0_q) + 13'(sample1_q);
    end
  end

  // The Booth digits are registered with z, to keep the decode out of the product stage.
  always_ff @(posedge bank_clk) begin
    z_i <= z_next_i;
    z_q <= z_next_q;
    digits_i <= booth_digits(z_next_i);
    digits_q <= booth_digits(z_next_q);
  end

  // unique-word correlation, z * conj(u) for u = (1 - 2*c0) + j(1 - 2*c1)
  // Negations are inversions with the carries added as constants, to keep the term and the
  // sum short enough for one cycle.
  logic               term_valid;
  logic [4:0]         term_symbol;
  logic signed [14:0] term_i;
  logic signed [14:0] term_q;
  logic [14:0]        invert_i;
  logic [14:0]        invert_q;

  assign invert_i = {15{z_unique[1]}};
  assign invert_q = {15{z_unique[0]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_symbol <= '0;
    end else begin
      term_valid <= z_valid && z_kind == KIND_CORRELATE;
      if (frame_offset == 10'(WEAK_GAIN_START)) begin
        term_symbol <= '1;
      end else if (z_valid && z_kind == KIND_CORRELATE) begin
        term_symbol <= term_symbol + 5'd1;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    term_i <= (15'(z_i) ^ invert_i) + (15'(z_q) ^ invert_q)
            + 15'(z_unique[1]) + 15'(z_unique[0]);
    term_q <= (15'(z_q) ^ invert_i) + (15'(z_i) ^ ~invert_q)
            + 15'(z_unique[1]) + 15'(!z_unique[0]);
  end

  always_ff @(posedge bank_clk) begin
    if (term_valid) begin
      if (term_symbol == 5'd0) begin
        correlation_i <= 20'(term_i);
        correlation_q <= 20'(term_q);
      end else begin
        correlation_i <= correlation_i + 20'(term_i);
        correlation_q <= correlation_q + 20'(term_q);
      end
    end
  end

  // product stage
  // Both parts of y = z * conj(g) are sums of two 13x16 products. Each product becomes seven
  // radix-4 Booth rows, and the fourteen rows with their two rows of negation carries are
  // reduced to a sum and a carry word here. The next stage adds those two words, because a
  // whole multiplier and its final adder take more than the cycle at the slow corner.
  localparam int ROWS = 16;
  localparam int WIDTH = 30;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [2*WIDTH-1:0] pair_t;

  // 3:2 compressor, carry row above the sum row
  function automatic pair_t compress(input row_t a, input row_t b, input row_t c);
    row_t carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // z * g (or -z * g when negate is set) as seven Booth rows and a row of negation carries
  function automatic logic [(DIGITS+1)*WIDTH-1:0] booth_rows(input digits_t digits,
                                                             input logic signed [15:0] g,
                                                             input logic negate);
    logic [(DIGITS+1)*WIDTH-1:0] rows;
    logic                        negative;
    row_t                        magnitude;
    rows = '0;
    for (int k = 0; k < DIGITS; k++) begin
      negative = digits[3 * k + 2] ^ negate;
      magnitude = digits[3 * k] ? WIDTH'(g) : (digits[3 * k + 1] ? WIDTH'(g) << 1 : '0);
      rows[WIDTH * k +: WIDTH] = (negative ? ~magnitude : magnitude) << (2 * k);
      rows[WIDTH * DIGITS + 2 * k] = negative;
    end
    return rows;
  endfunction

  // sixteen rows to a carry and a sum row in six levels of 3:2 compressors
  function automatic pair_t reduce(input logic [ROWS*WIDTH-1:0] rows);
    logic [11*WIDTH-1:0] level1;
    logic [8*WIDTH-1:0]  level2;
    logic [6*WIDTH-1:0]  level3;
    logic [4*WIDTH-1:0]  level4;
    logic [3*WIDTH-1:0]  level5;
    for (int k = 0; k < 5; k++) begin
      level1[2 * WIDTH * k +: 2 * WIDTH] = compress(rows[WIDTH * (3 * k) +: WIDTH],
                                                    rows[WIDTH * (3 * k + 1) +: WIDTH],
                                                    rows[WIDTH * (3 * k + 2) +: WIDTH]);
    end
    level1[10 * WIDTH +: WIDTH] = rows[15 * WIDTH +: WIDTH];
    for (int k = 0; k < 3; k++) begin
      level2[2 * WIDTH * k +: 2 * WIDTH] = compress(level1[WIDTH * (3 * k) +: WIDTH],
                                                    level1[WIDTH * (3 * k + 1) +: WIDTH],
                                                    level1[WIDTH * (3 * k + 2) +: WIDTH]);
    end
    level2[6 * WIDTH +: 2 * WIDTH] = level1[9 * WIDTH +: 2 * WIDTH];
    for (int k = 0; k < 2; k++) begin
      level3[2 * WIDTH * k +: 2 * WIDTH] = compress(level2[WIDTH * (3 * k) +: WIDTH],
                                                    level2[WIDTH * (3 * k + 1) +: WIDTH],
                                                    level2[WIDTH * (3 * k + 2) +: WIDTH]);
    end
    level3[4 * WIDTH +: 2 * WIDTH] = level2[6 * WIDTH +: 2 * WIDTH];
    for (int k = 0; k < 2; k++) begin
      level4[2 * WIDTH * k +: 2 * WIDTH] = compress(level3[WIDTH * (3 * k) +: WIDTH],
                                                    level3[WIDTH * (3 * k + 1) +: WIDTH],
                                                    level3[WIDTH * (3 * k + 2) +: WIDTH]);
    end
    level5[0 +: 2 * WIDTH] = compress(level4[0 +: WIDTH], level4[WIDTH +: WIDTH],
                                      level4[2 * WIDTH +: WIDTH]);
    level5[2 * WIDTH +: WIDTH] = level4[3 * WIDTH +: WIDTH];
    return compress(level5[0 +: WIDTH], level5[WIDTH +: WIDTH], level5[2 * WIDTH +: WIDTH]);
  endfunction

  logic                  p_valid;
  kind_t                 p_kind;
  logic signed [15:0]    gain_i;
  logic signed [15:0]    gain_q;
  logic [(DIGITS+1)*WIDTH-1:0] rows_ii;
  logic [(DIGITS+1)*WIDTH-1:0] rows_qq;
  logic [(DIGITS+1)*WIDTH-1:0] rows_qi;
  logic [(DIGITS+1)*WIDTH-1:0] rows_iq;
  pair_t                 partial_i;
  pair_t                 partial_q;
  row_t                  sum_i;
  row_t                  sum_q;
  row_t                  carry_i;
  row_t                  carry_q;

  assign gain_i = gain.i;
  assign gain_q = gain.q;

  // yI = zI*gI + zQ*gQ, yQ = zQ*gI - zI*gQ
  assign rows_ii = booth_rows(digits_i, gain_i, 1'b0);
  assign rows_qq = booth_rows(digits_q, gain_q, 1'b0);
  assign rows_qi = booth_rows(digits_q, gain_i, 1'b0);
  assign rows_iq = booth_rows(digits_i, gain_q, 1'b1);
  assign partial_i = reduce({rows_qq[DIGITS * WIDTH +: WIDTH], rows_ii[DIGITS * WIDTH +: WIDTH],
                             rows_qq[0 +: DIGITS * WIDTH], rows_ii[0 +: DIGITS * WIDTH]});
  assign partial_q = reduce({rows_iq[DIGITS * WIDTH +: WIDTH], rows_qi[DIGITS * WIDTH +: WIDTH],
                             rows_iq[0 +: DIGITS * WIDTH], rows_qi[0 +: DIGITS * WIDTH]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_kind <= KIND_STRONG;
    end else begin
      p_valid <= z_valid && z_kind != KIND_CORRELATE;
      p_kind <= z_kind;
    end
  end

  always_ff @(posedge bank_clk) begin
    sum_i <= partial_i[0 +: WIDTH];
    sum_q <= partial_q[0 +: WIDTH];
    carry_i <= partial_i[WIDTH +: WIDTH];
    carry_q <= partial_q[WIDTH +: WIDTH];
  end

  // derotated sum stage
  logic               y_valid;
  kind_t              y_kind;
  logic signed [29:0] y_i;
  logic signed [29:0] y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_kind <= KIND_STRONG;
    end else begin
      y_valid <= p_valid;
      y_kind <= p_kind;
    end
  end

  always_ff @(posedge bank_clk) begin
    y_i <= sum_i + carry_i;
    y_q <= sum_q + carry_q;
  end

  // shift from the bit length of q = gI^2 + gQ^2
  logic        square_done;
  logic [31:0] square;
  logic [5:0]  square_length;
  logic [4:0]  shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_done <= 1'b0;
    end else begin
      square_done <= y_valid && y_kind == KIND_SQUARE_HIGH;
    end
  end

  always_comb begin
    square_length = 6'd0;
    for (int b = 0; b < 32; b++) begin
      if (square[b]) begin
        square_length = 6'(b + 1);
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (y_valid && y_kind == KIND_SQUARE_LOW) begin
      square <= 32'(y_i);
    end
    if (y_valid && y_kind == KIND_SQUARE_HIGH) begin
      square <= square + (32'(y_i) << 12);
    end
    if (square_done) begin
      shift <= square_length > 6'd6 ? 5'(square_length - 6'd6) : 5'd0;
    end
  end

  // shift and clamp stage
  logic              t_valid;
  kind_t             t_kind;
  logic signed [6:0] t_i;
  logic signed [6:0] t_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_kind <= KIND_STRONG;
    end else begin
      t_valid <= y_valid && (y_kind == KIND_STRONG || y_kind == KIND_WEAK);
      t_kind <= y_kind;
    end
  end

  always_ff @(posedge bank_clk) begin
    t_i <= clamp7(y_i >>> shift);
    t_q <= clamp7(y_q >>> shift);
  end

  // scale and write stage
  logic       t_weak;
  logic [3:0] llr_scale;
  logic       llr_valid;
  logic [7:0] write_symbol;

  assign t_weak = t_kind == KIND_WEAK;
  assign llr_scale = t_weak ? ctx_weak.settings.llr_scale : ctx_strong.settings.llr_scale;
  assign llr_valid = t_weak ? weak_valid : strong_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_write <= 1'b0;
      soft_write_address <= '0;
      write_symbol <= '0;
    end else begin
      soft_write <= t_valid;
      if (frame_offset == 10'd0 || frame_offset == 10'(WEAK_GAIN_START)) begin
        write_symbol <= '0;
      end else if (t_valid) begin
        soft_write_address <= {frame_number[0], t_weak, write_symbol};
        write_symbol <= write_symbol + 8'd1;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (llr_valid) begin
      soft_write_data <= {scale_llr(t_i, llr_scale), scale_llr(t_q, llr_scale)};
    end else begin
      soft_write_data <= '0;
    end
  end

endmodule
