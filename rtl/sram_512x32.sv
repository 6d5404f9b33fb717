// 512 x 32 dual-port memory behind the kit macro sky130_sram_2kbyte_1rw1r_32x512_8
module sram_512x32
  import limonite_pkg::*;
(
  input  logic        clk,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (!port0_enable),
    .web0   (!port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (!port1_enable),
    .addr1  (port1_address),
    .dout1  (macro_dout1)
  );

  // The macro drives dout only after the falling edge, so these registers take
  // it straight from the pins with no logic in front.
  always_ff @(posedge clk) begin
    port0_read_data <= macro_dout0;
    port1_read_data <= macro_dout1;
  end

endmodule
