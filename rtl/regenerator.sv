// Regenerator and subtractor: rebuilds the strong burst from its decoded bits and the
// re-estimated gain line, and writes the residual back into the slot buffer in subtract role.
// From offset 320 it reads one sample a cycle on port 1 and writes sat12(r - v) to the same
// address on port 0 five cycles later. The gain line Q(n) is kept as QI + QQ and QI - QQ,
// which step every symbol, so each regenerated part is one of the two with a sign.
module regenerator
  import limonite_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_enable,
  input  logic [9:0]         frame_offset,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the validity, buffer, count and arrival 1 offset of the context are read here
  input  context_t           ctx_subtract,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]       strong_bits,
  input  logic signed [23:0] estimate_a_i,
  input  logic signed [23:0] estimate_a_q,
  input  logic signed [23:0] estimate_b_i,
  input  logic signed [23:0] estimate_b_q,
  output logic               read1,
  output logic               write0,
  output logic [1:0]         buffer,
  output logic [8:0]         read_address,
  output logic [8:0]         write_address,
  output logic [23:0]        write_data,
  input  logic [23:0]        data1
);

  // schedule
  // Position runs from sample -8 so that the encoder and the gain line pass through the
  // symbols that an early burst has before the slot.
  localparam int LEAD = 8;
  localparam int GENERATE_START = SUBTRACT_START + SLOT_READ_LATENCY - 1 - LEAD;
  localparam int STEP_LOAD = GENERATE_START - 4;
  localparam int BANK_LAST = SUBTRACT_START + SLOT_SAMPLES + SLOT_READ_LATENCY - 1;

  function automatic logic [11:0] saturate12(input logic signed [17:0] value);
    if (value > 18'sd2047) begin
      return 12'h7ff;
    end
    if (value < -18'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // (x + 2^16) >>> 17 or (-x + 2^16) >>> 17, the negation as an inversion and a carry
  function automatic logic signed [16:0] round17(input logic signed [32:0] x,
                                                 input logic negate);
    logic [33:0] sum;
    sum = (34'(x) ^ {34{negate}}) + 34'd65536 + 34'(negate);
    return 17'(sum >> 17);
  endfunction

  // register bank clock
  logic bank_enable;
  logic bank_clk;
  logic [9:0] next_offset;

  assign next_offset = frame_offset + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
    end else begin
      bank_enable <= next_offset >= 10'(STEP_LOAD) && next_offset <= 10'(BANK_LAST);
    end
  end

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_enable),
    .gated_clk   (bank_clk)
  );

  // read sequencer
  logic       read_active;
  logic [8:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index <= '0;
    end else if (frame_offset == 10'(SUBTRACT_START - 1)) begin
      read_active <= 1'b1;
      read_index <= '0;
    end else if (read_active) begin
      read_active <= read_index != 9'(SLOT_SAMPLES - 1);
      read_index <= read_index + 9'd1;
    end
  end

  // Nothing is read or written for an empty context, whose buffer index may be in another role.
  assign read1 = read_active && ctx_subtract.valid && {1'b0, read_index} < ctx_subtract.sample_count;
  assign read_address = read_index;
  assign buffer = ctx_subtract.buffer;

  // read latency
  logic delay_valid [SLOT_READ_LATENCY];
  logic delay_take [SLOT_READ_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOT_READ_LATENCY; k++) begin
        delay_valid[k] <= 1'b0;
        delay_take[k] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= read_active && ctx_subtract.valid;
      delay_take[0] <= read1;
      for (int k = 1; k < SLOT_READ_LATENCY; k++) begin
        delay_valid[k] <= delay_valid[k - 1];
        delay_take[k] <= delay_take[k - 1];
      end
    end
  end

  // gain line steps, B - A summed and differenced across the parts
  // Q stays below 2^30 for any slot, so the two 33-bit lines never wrap and match the
  // separate 32-bit accumulators of the specification.
  logic signed [25:0] step_sum;
  logic signed [25:0] step_difference;
  logic signed [32:0] line_sum;
  logic signed [32:0] line_difference;

  always_ff @(posedge bank_clk) begin
    if (frame_offset == 10'(STEP_LOAD)) begin
      step_sum <= 26'(estimate_b_i) + 26'(estimate_b_q) - 26'(estimate_a_i) - 26'(estimate_a_q);
      step_difference <= 26'(estimate_b_i) - 26'(estimate_b_q) - 26'(estimate_a_i)
                       + 26'(estimate_a_q);
    end
  end

  // symbol position and code bits, one cycle ahead of the regenerated sample
  logic               position_active;
  logic [9:0]         position_index;
  logic signed [10:0] position;
  logic               in_burst;
  logic               symbol_end;
  logic [5:0]         encoder_state;
  logic [5:0]         encoder_next;
  logic               code0;
  logic               code1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_active <= 1'b0;
      position_index <= '0;
      position <= '0;
      encoder_state <= '0;
    end else if (frame_offset == 10'(GENERATE_START - 2)) begin
      position_active <= 1'b1;
      position_index <= '0;
      position <= -11'(LEAD) - 11'(ctx_subtract.arrivals.offset_1);
      encoder_state <= '0;
    end else if (position_active) begin
      position_active <= position_index != 10'(LEAD + SLOT_SAMPLES - 1);
      position_index <= position_index + 10'd1;
      position <= position + 11'sd1;
      if (symbol_end) begin
        encoder_state <= encoder_next;
      end
    end
  end

  // position = i - o1, symbol n = position >> 1 lies in 0..255 for position 0..511
  assign in_burst = position_active && position >= 11'sd0 && position < 11'(SLOT_SAMPLES);
  assign symbol_end = in_burst && position[0];

  convolutional_encoder u_encoder (
    .state      (encoder_state),
    .data_bit   (strong_bits[position[8:1]]),
    .code0      (code0),
    .code1      (code1),
    .next_state (encoder_next)
  );

  // vI is +-(QI - QQ) or +-(QI + QQ) with the sign of sI, vQ the other line with the sign of sQ
  logic generate_in_burst;
  logic generate_symbol_end;
  logic generate_swap;
  logic generate_negate_i;
  logic generate_negate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generate_in_burst <= 1'b0;
      generate_symbol_end <= 1'b0;
      generate_swap <= 1'b0;
      generate_negate_i <= 1'b0;
      generate_negate_q <= 1'b0;
    end else begin
      generate_in_burst <= in_burst;
      generate_symbol_end <= symbol_end;
      generate_swap <= code0 ^ code1;
      generate_negate_i <= code0;
      generate_negate_q <= code1;
    end
  end

  // regenerated sample
  logic signed [16:0] regenerated_i;
  logic signed [16:0] regenerated_q;

  // Q(0) = 256*A + (B - A) - 128*(B - A) in three single additions, then 2*(B - A) at
  // each symbol end
  always_ff @(posedge bank_clk) begin
    if (frame_offset == 10'(GENERATE_START - 3)) begin
      line_sum <= (33'(estimate_a_i) + 33'(estimate_a_q)) <<< 8;
      line_difference <= (33'(estimate_a_i) - 33'(estimate_a_q)) <<< 8;
    end else if (frame_offset == 10'(GENERATE_START - 2)) begin
      line_sum <= line_sum + 33'(step_sum);
      line_difference <= line_difference + 33'(step_difference);
    end else if (frame_offset == 10'(GENERATE_START - 1)) begin
      line_sum <= line_sum - (33'(step_sum) <<< 7);
      line_difference <= line_difference - (33'(step_difference) <<< 7);
    end else if (generate_symbol_end) begin
      line_sum <= line_sum + (33'(step_sum) <<< 1);
      line_difference <= line_difference + (33'(step_difference) <<< 1);
    end
    if (generate_in_burst) begin
      regenerated_i <= round17(generate_swap ? line_sum : line_difference, generate_negate_i);
      regenerated_q <= round17(generate_swap ? line_difference : line_sum, generate_negate_q);
    end else begin
      regenerated_i <= '0;
      regenerated_q <= '0;
    end
  end

  // subtract and write back
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  assign sample_i = delay_take[SLOT_READ_LATENCY - 1] ? data1[23:12] : 12'sd0;
  assign sample_q = delay_take[SLOT_READ_LATENCY - 1] ? data1[11:0] : 12'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write0 <= 1'b0;
      write_address <= '0;
    end else begin
      write0 <= delay_valid[SLOT_READ_LATENCY - 1];
      if (frame_offset == 10'(SUBTRACT_START - 1)) begin
        write_address <= '1;
      end else if (delay_valid[SLOT_READ_LATENCY - 1]) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    write_data <= {saturate12(18'(sample_i) - 18'(regenerated_i)),
                   saturate12(18'(sample_q) - 18'(regenerated_q))};
  end

endmodule
