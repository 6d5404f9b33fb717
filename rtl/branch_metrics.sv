// Branch metrics of one trellis step from a soft-buffer LLR pair
module branch_metrics
  import limonite_pkg::*;
(
  input  logic            clk,
  input  logic            load,
  input  logic [7:0]      soft_data,
  output logic [3:0][4:0] branch_metric,
  output logic [3:0][5:0] branch_delta
);

  logic signed [3:0] llr_i;
  logic signed [3:0] llr_q;
  logic signed [5:0] cost_i_zero;
  logic signed [5:0] cost_i_one;
  logic signed [5:0] cost_q_zero;
  logic signed [5:0] cost_q_one;
  logic signed [5:0] delta_same;
  logic signed [5:0] delta_opposite;
  logic [3:0][4:0]   metric_next;

  assign llr_i = soft_data[7:4];
  assign llr_q = soft_data[3:0];

  // per-bit costs, 7 - l for code bit 0 and 7 + l for code bit 1
  assign cost_i_zero = 6'sd7 - 6'(llr_i);
  assign cost_i_one = 6'sd7 + 6'(llr_i);
  assign cost_q_zero = 6'sd7 - 6'(llr_q);
  assign cost_q_one = 6'sd7 + 6'(llr_q);

  // indexed by the code pair {c0, c1}
  assign metric_next[0] = 5'(cost_i_zero + cost_q_zero);
  assign metric_next[1] = 5'(cost_i_zero + cost_q_one);
  assign metric_next[2] = 5'(cost_i_one + cost_q_zero);
  assign metric_next[3] = 5'(cost_i_one + cost_q_one);

  // metric of the complementary pair minus that of the pair
  assign delta_same = (6'(llr_i) + 6'(llr_q)) <<< 1;
  assign delta_opposite = (6'(llr_i) - 6'(llr_q)) <<< 1;

  // A new pair loads for the first half of a step. For the second half the
  // input bit is 1, which inverts both code bits, so the registers swap with
  // their complements.
  always_ff @(posedge clk) begin
    if (load) begin
      branch_metric <= metric_next;
      branch_delta <= {-delta_same, -delta_opposite, delta_opposite, delta_same};
    end else begin
      branch_metric <= {branch_metric[0], branch_metric[1], branch_metric[2], branch_metric[3]};
      branch_delta <= {branch_delta[0], branch_delta[1], branch_delta[2], branch_delta[3]};
    end
  end

endmodule
