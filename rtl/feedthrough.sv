// Write stream through the column, two cycles, with no reset
module feedthrough (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         north_valid;
  logic [255:0] north_data;

  always_ff @(posedge clk) begin
    north_valid <= in_valid;
    north_data <= in_data;
    out_valid <= north_valid;
    out_data <= north_data;
  end

endmodule
