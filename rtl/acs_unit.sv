// Add-compare-select butterfly for one state pair of the 64-state trellis
module acs_unit
  import limonite_pkg::*;
#(
  parameter logic [9:0] START_LOW = 10'd128
) (
  input  logic       clk,
  input  logic       second_half,
  input  logic       load_start,
  input  logic [9:0] metric_even,
  input  logic [9:0] metric_odd,
  input  logic [4:0] branch_even,
  input  logic [4:0] branch_odd,
  input  logic [5:0] branch_delta,
  output logic [9:0] metric_low,
  output logic [9:0] metric_high,
  output logic       decision
);

  localparam logic [9:0] START_HIGH = 10'd128;

  logic [9:0] sum_even;
  logic [9:0] sum_odd;
  logic [9:0] delta_wide;
  logic [9:0] partial_sum;
  logic [8:0] partial_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] difference;  // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] survivor;
  logic [9:0] first_half_metric;

  // candidate metrics
  assign sum_even = metric_even + {5'd0, branch_even};
  assign sum_odd = metric_odd + {5'd0, branch_odd};

  // We take the sign of sum_odd - sum_even from the old metrics and the branch
  // difference in one carry-save step, so the compare runs beside the two sums
  // instead of after them.
  assign delta_wide = {{4{branch_delta[5]}}, branch_delta};
  assign partial_sum = metric_odd ^ ~metric_even ^ delta_wide;
  assign partial_carry = 9'((metric_odd & ~metric_even) | (metric_odd & delta_wide) | (~metric_even & delta_wide));
  assign difference = partial_sum + {partial_carry, 1'b1};
  assign decision = difference[9];

  // select
  assign survivor = decision ? sum_odd : sum_even;

  // Both halves of a step read the same old metrics, so the first half's result
  // waits in first_half_metric until the second half updates the pair.
  always_ff @(posedge clk) begin
    first_half_metric <= survivor;
    if (load_start) begin
      metric_low <= START_LOW;
      metric_high <= START_HIGH;
    end else if (second_half) begin
      metric_low <= first_half_metric;
      metric_high <= survivor;
    end
  end

endmodule
