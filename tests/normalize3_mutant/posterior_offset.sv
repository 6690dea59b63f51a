// Two posteriors, the second with every forward and backward metric moved by
// an offset common to the three labels, which may change from cycle to cycle.
// The call records must not change. The sums of the first stage carry the
// offset, and every later stage must be equal, stage by stage.
module posterior_offset (
  input logic        clk,
  input logic [9:0]  cycle_next,
  input logic [35:0] alpha,
  input logic [35:0] beta,
  input logic [11:0] alpha_offset,
  input logic [11:0] beta_offset,
  input logic [1:0]  base,
  input logic        pulse_valid
);

  logic [35:0] alpha_moved;
  logic [35:0] beta_moved;
  logic [15:0] record_original;
  logic [15:0] record_moved;

  // BAD moves the first label's forward metric alone, which must change some record
  always_comb begin
    for (int j = 0; j < 3; j++) begin
`ifdef BAD
      alpha_moved[12 * j +: 12] = alpha[12 * j +: 12] + (j == 0 ? alpha_offset : 12'd0);
      beta_moved[12 * j +: 12] = beta[12 * j +: 12];
`else
      alpha_moved[12 * j +: 12] = alpha[12 * j +: 12] + alpha_offset;
      beta_moved[12 * j +: 12] = beta[12 * j +: 12] + beta_offset;
`endif
    end
  end

  crf_posterior u_original (
    .clk         (clk),
    .cycle_next  (cycle_next),
    .alpha       (alpha),
    .beta        (beta),
    .base        (base),
    .pulse_valid (pulse_valid),
    .record      (record_original)
  );

  crf_posterior u_moved (
    .clk         (clk),
    .cycle_next  (cycle_next),
    .alpha       (alpha_moved),
    .beta        (beta_moved),
    .base        (base),
    .pulse_valid (pulse_valid),
    .record      (record_moved)
  );

  logic [11:0] joint_offset;

  assign joint_offset = u_moved.joint[0] - u_original.joint[0];

  always_comb begin
    assert (record_moved == record_original);
    assert (u_moved.record_active == u_original.record_active);
    assert (u_moved.record_index == u_original.record_index);
    for (int i = 0; i < 8; i++)
      assert (u_moved.side[i] == u_original.side[i]);
    for (int j = 0; j < 3; j++) begin
      assert (u_moved.joint[j] - u_original.joint[j] == joint_offset);
      assert (u_moved.normal_q[j] == u_original.normal_q[j]);
    end
    for (int i = 0; i < 5; i++)
      assert (u_moved.label_q[i] == u_original.label_q[i]);
    assert (u_moved.all_larger_q == u_original.all_larger_q);
    assert (u_moved.all_correction_q == u_original.all_correction_q);
    assert (u_moved.other_larger_q == u_original.other_larger_q);
    assert (u_moved.other_correction_q == u_original.other_correction_q);
    assert (u_moved.last_q == u_original.last_q);
    assert (u_moved.all_pair_q == u_original.all_pair_q);
    assert (u_moved.other_sum_q == u_original.other_sum_q);
    assert (u_moved.last_d == u_original.last_d);
    assert (u_moved.total_larger_q == u_original.total_larger_q);
    assert (u_moved.total_correction_q == u_original.total_correction_q);
    assert (u_moved.other_sum_d == u_original.other_sum_d);
    assert (u_moved.error_large == u_original.error_large);
    assert (u_moved.error_small == u_original.error_small);
  end

endmodule
