// Shared forward and backward recursion, an eight-stage ring in which slot w
// takes a step in every eighth cycle. Each stage holds a different slot, and
// the ring register at the end (the metric of the step just done) starts the
// slot's next step. The forward pass adds psi, takes the log-sum-exp over the
// earlier label and adds phi late. The backward pass adds phi first, then psi
// transposed, and takes the log-sum-exp over the later label. With 8-bit phi
// and 7-bit psi every metric stays within [-394, 0] and every sum within
// [-1000, 210], so 12-bit arithmetic never wraps and sat16 never binds.
module crf_recursion (
  input  logic        clk,
  input  logic [9:0]  cycle_next,
  input  logic [23:0] phi,
  input  logic [62:0] psi,
  output logic [35:0] metric
);

  // stage control, from the step of the token each stage will hold
  logic [6:0] step_start;
  logic [6:0] step_pair;
  logic [6:0] step_late;
  logic [9:0] cycle_start;
  logic [9:0] cycle_pair;
  logic [9:0] cycle_late;
  logic       start_zero;
  logic       start_backward;
  logic       pair_zero;
  logic       pair_backward;
  logic       late_forward;

  assign cycle_start = cycle_next - 10'd5;
  assign cycle_pair = cycle_next - 10'd6;
  assign cycle_late = cycle_next - 10'd11;
  assign step_start = cycle_start[9:3];
  assign step_pair = cycle_pair[9:3];
  assign step_late = cycle_late[9:3];

  always_ff @(posedge clk) begin
    start_zero <= step_start == 7'd0 || step_start == 7'd48;
    start_backward <= step_start >= 7'd48;
    pair_zero <= step_pair == 7'd0;
    pair_backward <= step_pair >= 7'd48;
    late_forward <= step_late < 7'd48;
  end

  // phi waits here for the late add of the forward pass
  logic [23:0] phi_delay [6];

  always_ff @(posedge clk) begin
    phi_delay[0] <= phi;
    for (int i = 1; i < 6; i++)
      phi_delay[i] <= phi_delay[i - 1];
  end

  // stage 0: backward adds phi
  logic signed [11:0] start_in [3];
  logic signed [11:0] start_q [3];

  always_comb begin
    for (int k = 0; k < 3; k++)
      start_in[k] = start_zero ? 12'sd0 : $signed(metric[12 * k +: 12]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      start_q[k] <= start_backward ? start_in[k] + 12'($signed(phi[8 * k +: 8])) : start_in[k];
  end

  // stage 1: add psi; output o sums over k
  logic signed [11:0] pair_q [3][3];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 3; o++) begin
      for (int k = 0; k < 3; k++) begin
        if (pair_zero)
          pair_q[o][k] <= start_q[k];
        else if (pair_backward)
          pair_q[o][k] <= start_q[k] + 12'($signed(psi[7 * (3 * o + k) +: 7]));
        else
          pair_q[o][k] <= start_q[k] + 12'($signed(psi[7 * (3 * k + o) +: 7]));
      end
    end
  end

  // stages 2 to 5: lse3 as two lse2
  logic signed [11:0] first_larger [3];
  logic        [2:0]  first_correction [3];
  logic signed [11:0] first_larger_q [3];
  logic        [2:0]  first_correction_q [3];
  logic signed [11:0] third_q [3];
  logic signed [11:0] first_sum [3];
  logic signed [11:0] first_sum_q [3];
  logic signed [11:0] third_d [3];
  logic signed [11:0] second_larger [3];
  logic        [2:0]  second_correction [3];
  logic signed [11:0] second_larger_q [3];
  logic        [2:0]  second_correction_q [3];
  logic signed [11:0] second_sum [3];
  logic signed [11:0] sum_q [3];

  for (genvar o = 0; o < 3; o++) begin : lse
    lse_select u_first_select (
      .a          (pair_q[o][0]),
      .b          (pair_q[o][1]),
      .larger     (first_larger[o]),
      .correction (first_correction[o])
    );

    lse_finish u_first_finish (
      .larger     (first_larger_q[o]),
      .correction (first_correction_q[o]),
      .result     (first_sum[o])
    );

    lse_select u_second_select (
      .a          (first_sum_q[o]),
      .b          (third_d[o]),
      .larger     (second_larger[o]),
      .correction (second_correction[o])
    );

    lse_finish u_second_finish (
      .larger     (second_larger_q[o]),
      .correction (second_correction_q[o]),
      .result     (second_sum[o])
    );
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 3; o++) begin
      first_larger_q[o] <= first_larger[o];
      first_correction_q[o] <= first_correction[o];
      third_q[o] <= pair_q[o][2];
      first_sum_q[o] <= first_sum[o];
      third_d[o] <= third_q[o];
      second_larger_q[o] <= second_larger[o];
      second_correction_q[o] <= second_correction[o];
      sum_q[o] <= second_sum[o];
    end
  end

  // stage 6: forward adds phi
  logic signed [11:0] late_q [3];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 3; o++)
      late_q[o] <= late_forward ? sum_q[o] + 12'($signed(phi_delay[5][8 * o +: 8])) : sum_q[o];
  end

  // stage 7: subtract the largest
  logic signed [11:0] normal [3];
  logic        [1:0]  unused_largest;

  normalize3 u_normalize (
    .value0  (late_q[0]),
    .value1  (late_q[1]),
    .value2  (late_q[2]),
    .result0 (normal[0]),
    .result1 (normal[1]),
    .result2 (normal[2]),
    .largest (unused_largest)
  );

  always_ff @(posedge clk) begin
    metric <= {normal[2], normal[1], normal[0]};
  end

endmodule
