// Project's own behavioural model of the kit macro sky130_sram_2kbyte_1rw1r_32x512_8
// It keeps the kit's read timing and leaves out the kit model's printing of every access.
`timescale 1ns / 1ps
// The kit's timing is modelled with blocking assignments and delays inside the
// clocked processes, as in the kit's own model.
/* verilator lint_off BLKSEQ */
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output reg [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output reg [31:0] dout1
);

  parameter DELAY = 3;
  parameter T_HOLD = 1;

  reg [31:0] mem [0:511];

  // port 0, read and write
  reg         csb0_reg;
  reg         web0_reg;
  reg [3:0]   wmask0_reg;
  reg [8:0]   addr0_reg;
  reg [31:0]  din0_reg;
  reg [31:0]  read0_word;
  integer     byte0;

  always @(posedge clk0) begin
    csb0_reg   = csb0;
    web0_reg   = web0;
    wmask0_reg = wmask0;
    addr0_reg  = addr0;
    din0_reg   = din0;
    #(T_HOLD) dout0 = {32{1'bx}};
    @(negedge clk0);
    if (!csb0_reg && !web0_reg) begin
      for (byte0 = 0; byte0 < 4; byte0 = byte0 + 1)
        if (wmask0_reg[byte0])
          mem[addr0_reg][byte0*8 +: 8] = din0_reg[byte0*8 +: 8];
    end
    if (!csb0_reg && web0_reg) begin
      read0_word = mem[addr0_reg];
      #(DELAY) dout0 = read0_word;
    end
  end

  // port 1, read
  reg         csb1_reg;
  reg [8:0]   addr1_reg;
  reg [31:0]  read1_word;

  always @(posedge clk1) begin
    csb1_reg  = csb1;
    addr1_reg = addr1;
    #(T_HOLD) dout1 = {32{1'bx}};
    @(negedge clk1);
    if (!csb1_reg) begin
      read1_word = mem[addr1_reg];
      #(DELAY) dout1 = read1_word;
    end
  end

endmodule
