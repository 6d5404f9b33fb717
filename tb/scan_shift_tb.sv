// Scan shift bench for the stitched netlist, run by scripts/scan_shift_sim.sh
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 8;
  localparam int PortChain = 7;
  localparam int MaxBits = 8192;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire res_valid;
  wire [31:0] res_data;
  wire reg_ack;
  wire [15:0] reg_rdata;

  limonite dut (
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_start(1'b0),
    .smp_data(24'd0),
    .smp_tag(8'd0),
    .res_valid(res_valid),
    .res_data(res_data),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(16'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_enable(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks, 50 ns each, reg_clk at its own phase
  always #25 clk = ~clk;
  initial begin
    #17;
    forever #25 reg_clk = ~reg_clk;
  end

  int length [Chains];
  logic pattern [Chains][MaxBits];
  int mismatches = 0;
  int checked [Chains];

  // chain lengths and patterns
  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      logic [31:0] lfsr;
      int chain_length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length) || chain_length < 1
          || 2 * chain_length > MaxBits) begin
        $display("SCAN SHIFT FAIL: no usable length for chain %0d", chain);
        $finish;
      end
      length[chain] = chain_length;
      lfsr = 32'hace1_0000 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < MaxBits; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
      checked[chain] = 0;
    end
  end

  // Each domain shifts twice its longest chain. A bit goes in ahead of rising
  // edge n and must be on scan_out once the chain's length of edges has passed.
  task automatic shift(input int first, input int last, input bit port_clock);
    int cycles = 0;
    for (int chain = first; chain <= last; chain++)
      cycles = length[chain] > cycles ? length[chain] : cycles;
    cycles = 2 * cycles;
    for (int n = 0; n < cycles; n++) begin
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = pattern[chain][n];
      if (port_clock) @(posedge reg_clk);
      else @(posedge clk);
      if (port_clock) @(negedge reg_clk);
      else @(negedge clk);
      for (int chain = first; chain <= last; chain++) begin
        int out_index = n + 1 - length[chain];
        if (out_index >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][out_index]) begin
            mismatches++;
            if (mismatches <= 10)
              $display("chain %0d: bit %0d came out %b after %0d edges, shifted in %b", chain, out_index,
                       scan_out[chain], length[chain], pattern[chain][out_index]);
          end
        end
      end
    end
  endtask

  initial begin
    #1;
    fork
      shift(0, PortChain - 1, 1'b0);
      shift(PortChain, PortChain, 1'b1);
    join
    for (int chain = 0; chain < Chains; chain++)
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    if (mismatches)
      $display("SCAN SHIFT FAIL: %0d mismatches", mismatches);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
