// Core reset synchronizer: asserts at once, releases two core_clk edges
// after core_rst_n rises. These two flops are the only unscanned registers,
// because ASAP7 has no scan flop with an asynchronous reset. The kit flop
// holds QN, so the first stage resets QN high and the second resets it low,
// and the chain then passes the inversion along. test_mode hands the pin
// straight to the logic for scan capture.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic first_qn;
  logic second_qn;
  logic tie_high;

  TIEHIx1_ASAP7_75t_L u_tie (
    .H (tie_high)
  );

  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (tie_high),
    .RESETN (rst_n_in),
    .SETN   (tie_high),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (tie_high),
    .SETN   (rst_n_in),
    .QN     (second_qn)
  );

  assign rst_out = test_mode ? !rst_n_in : !second_qn;

endmodule
