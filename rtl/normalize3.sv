// Subtracts the largest of three metrics from each and reports the lowest
// index that holds the largest. All six differences are formed side by side
// so that only a select follows the subtractors.
module normalize3 (
  input  logic signed [11:0] value0,
  input  logic signed [11:0] value1,
  input  logic signed [11:0] value2,
  output logic signed [11:0] result0,
  output logic signed [11:0] result1,
  output logic signed [11:0] result2,
  output logic        [1:0]  largest
);

  logic signed [11:0] diff01;
  logic signed [11:0] diff02;
  logic signed [11:0] diff12;
  logic signed [11:0] diff10;
  logic signed [11:0] diff20;
  logic signed [11:0] diff21;
  logic               max0;
  logic               max1;

  assign diff01 = value0 - value1;
  assign diff02 = value0 - value2;
  assign diff12 = value1 - value2;
  assign diff10 = value1 - value0;
  assign diff20 = value2 - value0;
  assign diff21 = value2 - value1;

  // lowest index wins a tie
  assign max0 = !diff01[11] && !diff02[11];
  assign max1 = diff01[11] && !diff12[11];

  always_comb begin
    if (max0) begin
      largest = 2'd0;
      result0 = '0;
      result1 = diff10;
      result2 = diff20;
    end else if (max1) begin
      largest = 2'd1;
      result0 = diff01;
      result1 = '0;
      result2 = diff21;
    end else begin
      largest = 2'd2;
      result0 = diff02;
      result1 = diff12;
      result2 = '0;
    end
  end

endmodule
