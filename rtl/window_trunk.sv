// South port registers of the window stream and the credit return
module window_trunk #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,

  // south port
  input  logic             win_valid,
  input  logic             win_hdr,
  input  logic [3:0]       win_lane,
  input  logic [255:0]     win_data,
  output logic [LANES-1:0] win_credit,

  // to and from the lanes
  output logic             lane_valid,
  output logic             lane_hdr,
  output logic [3:0]       lane_select,
  output logic [255:0]     lane_data,
  input  logic [LANES-1:0] lane_credit
);

  // window port register
  always_ff @(posedge clk) begin
    if (rst)
      lane_valid <= 1'b0;
    else
      lane_valid <= win_valid;
  end

  always_ff @(posedge clk) begin
    lane_hdr <= win_hdr;
    lane_select <= win_lane;
    lane_data <= win_data;
  end

  // credit port register
  always_ff @(posedge clk) begin
    if (rst)
      win_credit <= '0;
    else
      win_credit <= lane_credit;
  end

endmodule
