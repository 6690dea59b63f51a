// Posterior, label and quality value of the pulse of each backward step, in
// a seven-stage pipeline beside the ring. It takes the slot's forward metric
// from the metric store and the backward metric at the head of the ring, and
// hands one call record per cycle to the call packer. Sums are 12 bits wide,
// as in the recursion.
module crf_posterior (
  input  logic        clk,
  input  logic [9:0]  cycle_next,
  input  logic [35:0] alpha,
  input  logic [35:0] beta,
  input  logic [1:0]  base,
  input  logic        pulse_valid,
  output logic [15:0] record
);

  // record control, from the step of the token at the last stage
  logic [9:0] cycle_record;
  logic [6:0] step_record;
  logic       record_active;
  logic [4:0] record_index;

  assign cycle_record = cycle_next - 10'd11;
  assign step_record = cycle_record[9:3];

  always_ff @(posedge clk) begin
    record_active <= step_record[6:5] == 2'b10;
    record_index <= ~step_record[4:0];
  end

  // base and validity wait for the quality value
  logic [2:0] side [8];

  always_ff @(posedge clk) begin
    side[0] <= {pulse_valid, base};
    for (int i = 1; i < 8; i++)
      side[i] <= side[i - 1];
  end

  // g = alpha + beta
  logic signed [11:0] joint [3];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++)
      joint[j] <= $signed(alpha[12 * j +: 12]) + $signed(beta[12 * j +: 12]);
  end

  // n and label
  logic signed [11:0] normal [3];
  logic signed [11:0] normal_q [3];
  logic        [1:0]  label;
  logic        [1:0]  label_q [5];

  normalize3 u_normalize (
    .value0  (joint[0]),
    .value1  (joint[1]),
    .value2  (joint[2]),
    .result0 (normal[0]),
    .result1 (normal[1]),
    .result2 (normal[2]),
    .largest (label)
  );

  always_ff @(posedge clk) begin
    normal_q[0] <= normal[0];
    normal_q[1] <= normal[1];
    normal_q[2] <= normal[2];
    label_q[0] <= label;
    for (int i = 1; i < 5; i++)
      label_q[i] <= label_q[i - 1];
  end

  // the two labels that lost, in label order
  logic signed [11:0] other_low;
  logic signed [11:0] other_high;

  assign other_low = (label_q[0] == 2'd0) ? normal_q[1] : normal_q[0];
  assign other_high = (label_q[0] == 2'd2) ? normal_q[1] : normal_q[2];

  // lse2(n0, n1) and lse2(o1, o2)
  logic signed [11:0] all_larger;
  logic        [2:0]  all_correction;
  logic signed [11:0] other_larger;
  logic        [2:0]  other_correction;
  logic signed [11:0] all_larger_q;
  logic        [2:0]  all_correction_q;
  logic signed [11:0] other_larger_q;
  logic        [2:0]  other_correction_q;
  logic signed [11:0] last_q;

  lse_select u_all_select (
    .a          (normal_q[0]),
    .b          (normal_q[1]),
    .larger     (all_larger),
    .correction (all_correction)
  );

  lse_select u_other_select (
    .a          (other_low),
    .b          (other_high),
    .larger     (other_larger),
    .correction (other_correction)
  );

  always_ff @(posedge clk) begin
    all_larger_q <= all_larger;
    all_correction_q <= all_correction;
    other_larger_q <= other_larger;
    other_correction_q <= other_correction;
    last_q <= normal_q[2];
  end

  logic signed [11:0] all_pair;
  logic signed [11:0] other_sum;
  logic signed [11:0] all_pair_q;
  logic signed [11:0] other_sum_q;
  logic signed [11:0] last_d;

  lse_finish u_all_finish (
    .larger     (all_larger_q),
    .correction (all_correction_q),
    .result     (all_pair)
  );

  lse_finish u_other_finish (
    .larger     (other_larger_q),
    .correction (other_correction_q),
    .result     (other_sum)
  );

  always_ff @(posedge clk) begin
    all_pair_q <= all_pair;
    other_sum_q <= other_sum;
    last_d <= last_q;
  end

  // lse3(n0, n1, n2)
  logic signed [11:0] total_larger;
  logic        [2:0]  total_correction;
  logic signed [11:0] total_larger_q;
  logic        [2:0]  total_correction_q;
  logic signed [11:0] other_sum_d;

  lse_select u_total_select (
    .a          (all_pair_q),
    .b          (last_d),
    .larger     (total_larger),
    .correction (total_correction)
  );

  always_ff @(posedge clk) begin
    total_larger_q <= total_larger;
    total_correction_q <= total_correction;
    other_sum_d <= other_sum_q;
  end

  // -e = lse3 - lse2, never negative
  logic signed [11:0] error_neg;
  logic               error_large;
  logic        [6:0]  error_small;

  assign error_neg = total_larger_q + 12'(total_correction_q) - other_sum_d;

  always_ff @(posedge clk) begin
    error_large <= error_neg > 12'sd116;
    error_small <= error_neg[6:0];
  end

  // qv = min(63, (-e * 139) >> 8)
  logic [14:0] scaled;
  logic [5:0]  quality;

  assign scaled = {error_small, 7'b0} + {4'b0, error_small, 3'b0} + {6'b0, error_small, 1'b0} + {8'b0, error_small};
  assign quality = error_large ? 6'd63 : scaled[13:8];

  always_comb begin
    if (record_active && side[7][2])
      record = {1'b1, record_index, quality, label_q[4], side[7][1:0]};
    else
      record = {1'b0, record_index, 10'b0};
  end

endmodule
