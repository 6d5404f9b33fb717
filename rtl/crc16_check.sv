// Serial CRC-16 check over the bit-reversed stream, reciprocal polynomial x^16 + x^11 + x^4 + 1
module crc16_check
  import limonite_pkg::*;
(
  input  logic clk,
  input  logic clear,
  input  logic shift,
  input  logic data,
  output logic remainder_zero
);

  localparam logic [15:0] RECIPROCAL_POLY = 16'h0811;

  logic [15:0] remainder;
  logic        feedback;

  assign feedback = remainder[15] ^ data;

  always_ff @(posedge clk) begin
    if (clear) begin
      remainder <= '0;
    end else if (shift) begin
      remainder <= {remainder[14:0], 1'b0} ^ (feedback ? RECIPROCAL_POLY : 16'h0000);
    end
  end

  assign remainder_zero = (remainder == 16'h0000);

endmodule
