// First half of the pair log-sum-exp: the larger operand and the correction
// term T[min(|a - b|, 31)].
module lse_select (
  input  logic signed [11:0] a,
  input  logic signed [11:0] b,
  output logic signed [11:0] larger,
  output logic        [2:0]  correction
);

  logic signed [11:0] difference;
  logic        [4:0]  magnitude;
  logic        [4:0]  negated;

  assign difference = a - b;
  assign negated = 5'(-difference[4:0]);

  // min(|d|, 31)
  always_comb begin
    if (!difference[11]) begin
      magnitude = (difference[10:5] != '0) ? 5'd31 : difference[4:0];
    end else begin
      magnitude = (difference[10:5] != '1 || difference[4:0] == '0) ? 5'd31 : negated;
    end
  end

  assign larger = difference[11] ? b : a;

  // round(8 ln(1 + exp(-d/8)))
  always_comb begin
    if (magnitude == 5'd0)
      correction = 3'd6;
    else if (magnitude <= 5'd2)
      correction = 3'd5;
    else if (magnitude <= 5'd4)
      correction = 3'd4;
    else if (magnitude <= 5'd8)
      correction = 3'd3;
    else if (magnitude <= 5'd12)
      correction = 3'd2;
    else if (magnitude <= 5'd21)
      correction = 3'd1;
    else
      correction = 3'd0;
  end

endmodule
