// Second half of the pair log-sum-exp: larger + correction.
module lse_finish (
  input  logic signed [11:0] larger,
  input  logic        [2:0]  correction,
  output logic signed [11:0] result
);

  assign result = larger + 12'(correction);

endmodule
