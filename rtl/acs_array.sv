// Thirty-two add-compare-select units with the trellis shuffle and the decision register
module acs_array
  import limonite_pkg::*;
(
  input  logic            clk,
  input  logic            second_half,
  input  logic            load_start,
  input  logic [3:0][4:0] branch_metric,
  input  logic [3:0][5:0] branch_delta,
  output logic [31:0]     decisions
);

  logic [63:0][9:0] metric;
  logic [31:0]      unit_decision;

  for (genvar j = 0; j < 32; j++) begin : g_unit
    // code pair {c0, c1} of the branch from state 2j with input bit 0
    localparam logic [6:0] PATH = 7'(2 * j);
    localparam int CODE = 2 * (^(PATH & 7'o171)) + (^(PATH & 7'o133));

    acs_unit #(
      .START_LOW (j == 0 ? 10'd0 : 10'd128)
    ) u_unit (
      .clk          (clk),
      .second_half  (second_half),
      .load_start   (load_start),
      .metric_even  (metric[2 * j]),
      .metric_odd   (metric[2 * j + 1]),
      .branch_even  (branch_metric[CODE]),
      .branch_odd   (branch_metric[3 - CODE]),
      .branch_delta (branch_delta[CODE]),
      .metric_low   (metric[j]),
      .metric_high  (metric[j + 32]),
      .decision     (unit_decision[j])
    );
  end

  // bit j holds state j in the first half and state j + 32 in the second
  always_ff @(posedge clk) begin
    decisions <= unit_decision;
  end

endmodule
