// Decodes configuration commands addressed to this lane. A table write is
// refused while the lane is enabled or decoding; otherwise it is written in
// the cycle it arrives, which the engine never shares because it reads the
// tables only while busy.
module config_decode #(
  parameter int LANE_ID = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [3:0]  cfg_lane,
  input  logic        enable,
  input  logic        busy,
  input  logic [31:0] counter_value,
  output logic        unary_write,
  output logic        pair_write,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_data
);

  logic addressed;
  logic table_write;
  logic refused;

  assign addressed = cfg_valid && cfg_lane == 4'(LANE_ID);
  assign table_write = addressed && (cfg_op == 2'd1 || cfg_op == 2'd2);
  assign refused = table_write && (enable || busy);
  assign unary_write = addressed && cfg_op == 2'd1 && !refused;
  assign pair_write = addressed && cfg_op == 2'd2 && !refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_data <= '0;
    end else begin
      rsp_valid <= addressed;
      rsp_error <= refused;
      rsp_data <= (addressed && cfg_op == 2'd0) ? counter_value : '0;
    end
  end

endmodule
