// The recursion with the original and the mutated normalize3 side by side on
// the same inputs. Every metric of the mutant must be the original's plus one
// offset common to its three labels. The same holds for every stage of the
// ring, and asserting it stage by stage makes the proof a one-step induction.
module recursion_offset (
  input logic        clk,
  input logic [9:0]  cycle_next,
  input logic [23:0] phi,
  input logic [62:0] psi
);

  logic [35:0] metric_original;
  logic [35:0] metric_mutant;

  crf_recursion u_original (
    .clk        (clk),
    .cycle_next (cycle_next),
    .phi        (phi),
    .psi        (psi),
    .metric     (metric_original)
  );

  crf_recursion_mutant u_mutant (
    .clk        (clk),
    .cycle_next (cycle_next),
    .phi        (phi),
    .psi        (psi),
    .metric     (metric_mutant)
  );

  function automatic logic [11:0] offset(logic [11:0] original, logic [11:0] mutant);
    return mutant - original;
  endfunction

  // stage control and the delayed phi are the same in both
  always_comb begin
    assert (u_mutant.start_zero == u_original.start_zero);
    assert (u_mutant.start_backward == u_original.start_backward);
    assert (u_mutant.pair_zero == u_original.pair_zero);
    assert (u_mutant.pair_backward == u_original.pair_backward);
    assert (u_mutant.late_forward == u_original.late_forward);
    for (int i = 0; i < 6; i++)
      assert (u_mutant.phi_delay[i] == u_original.phi_delay[i]);
  end

  // one common offset per stage
  logic [11:0] start_offset;
  logic [11:0] pair_offset;
  logic [11:0] first_offset;
  logic [11:0] sum_offset;
  logic [11:0] second_offset;
  logic [11:0] total_offset;
  logic [11:0] late_offset;
  logic [11:0] metric_offset;

  assign start_offset = offset(u_original.start_q[0], u_mutant.start_q[0]);
  assign pair_offset = offset(u_original.pair_q[0][0], u_mutant.pair_q[0][0]);
  assign first_offset = offset(u_original.first_larger_q[0], u_mutant.first_larger_q[0]);
  assign sum_offset = offset(u_original.first_sum_q[0], u_mutant.first_sum_q[0]);
  assign second_offset = offset(u_original.second_larger_q[0], u_mutant.second_larger_q[0]);
  assign total_offset = offset(u_original.sum_q[0], u_mutant.sum_q[0]);
  assign late_offset = offset(u_original.late_q[0], u_mutant.late_q[0]);
  assign metric_offset = offset(metric_original[11:0], metric_mutant[11:0]);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      assert (offset(u_original.start_q[k], u_mutant.start_q[k]) == start_offset);
      for (int o = 0; o < 3; o++)
        assert (offset(u_original.pair_q[o][k], u_mutant.pair_q[o][k]) == pair_offset);
      assert (offset(u_original.first_larger_q[k], u_mutant.first_larger_q[k]) == first_offset);
      assert (u_mutant.first_correction_q[k] == u_original.first_correction_q[k]);
      assert (offset(u_original.third_q[k], u_mutant.third_q[k]) == first_offset);
      assert (offset(u_original.first_sum_q[k], u_mutant.first_sum_q[k]) == sum_offset);
      assert (offset(u_original.third_d[k], u_mutant.third_d[k]) == sum_offset);
      assert (offset(u_original.second_larger_q[k], u_mutant.second_larger_q[k]) == second_offset);
      assert (u_mutant.second_correction_q[k] == u_original.second_correction_q[k]);
      assert (offset(u_original.sum_q[k], u_mutant.sum_q[k]) == total_offset);
      assert (offset(u_original.late_q[k], u_mutant.late_q[k]) == late_offset);
      assert (offset(metric_original[12 * k +: 12], metric_mutant[12 * k +: 12]) == metric_offset);
    end
  end

endmodule
