// Configuration bus from the hub down the west strip. Lanes 0 to LANES/2-1
// lie north of the hub and the rest south of it. Each lane position holds one
// register stage of the command, fed from the stage nearer the hub, and each
// lane's enable bit passes the same number of registers, so an enable change
// and a later command reach a lane in order. Responses come back on a mirror
// chain that ORs each lane into the stage beside it.
module config_bus #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // hub
  input  logic                   cfg_valid,
  input  logic [1:0]             cfg_op,
  input  logic [3:0]             cfg_lane,
  input  logic [7:0]             cfg_index,
  input  logic [62:0]            cfg_data,
  input  logic [LANES-1:0]       enable,
  output logic                   rsp_valid,
  output logic                   rsp_error,
  output logic [31:0]            rsp_data,
  output logic                   table_written,

  // lanes
  output logic [LANES-1:0]       lane_cfg_valid,
  output logic [LANES-1:0][1:0]  lane_cfg_op,
  output logic [LANES-1:0][3:0]  lane_cfg_lane,
  output logic [LANES-1:0][7:0]  lane_cfg_index,
  output logic [LANES-1:0][62:0] lane_cfg_data,
  output logic [LANES-1:0]       lane_enable,
  input  logic [LANES-1:0]       lane_rsp_valid,
  input  logic [LANES-1:0]       lane_rsp_error,
  input  logic [LANES-1:0][31:0] lane_rsp_data,
  input  logic [LANES-1:0]       lane_busy
);

  localparam int North = LANES / 2;

  logic [LANES-1:0]       stage_rsp_valid;
  logic [LANES-1:0]       stage_rsp_error;
  logic [LANES-1:0][31:0] stage_rsp_data;
  logic [LANES-1:0]       written;

  for (genvar i = 0; i < LANES; i++) begin : positions
    localparam bit Nearest = (i == North - 1) || (i == North);
    localparam bit Farthest = (i == 0) || (i == LANES - 1);
    localparam int Nearer = (i < North) ? i + 1 : i - 1;
    localparam int Farther = (i < North) ? i - 1 : i + 1;
    localparam int Depth = (i < North) ? North - i : i - North + 1;

    logic             source_valid;
    logic [1:0]       source_op;
    logic [3:0]       source_lane;
    logic [7:0]       source_index;
    logic [62:0]      source_data;
    logic [Depth-1:0] enable_chain;
    logic             far_valid;
    logic             far_error;
    logic [31:0]      far_data;

    // command stage
    if (Nearest) begin : from_hub
      assign source_valid = cfg_valid;
      assign source_op = cfg_op;
      assign source_lane = cfg_lane;
      assign source_index = cfg_index;
      assign source_data = cfg_data;
    end else begin : from_stage
      assign source_valid = lane_cfg_valid[Nearer];
      assign source_op = lane_cfg_op[Nearer];
      assign source_lane = lane_cfg_lane[Nearer];
      assign source_index = lane_cfg_index[Nearer];
      assign source_data = lane_cfg_data[Nearer];
    end

    always_ff @(posedge clk) begin
      if (rst)
        lane_cfg_valid[i] <= 1'b0;
      else
        lane_cfg_valid[i] <= source_valid;
    end

    always_ff @(posedge clk) begin
      lane_cfg_op[i] <= source_op;
      lane_cfg_lane[i] <= source_lane;
      lane_cfg_index[i] <= source_index;
      lane_cfg_data[i] <= source_data;
    end

    // enable delay, one register per stage
    always_ff @(posedge clk) begin
      if (rst)
        enable_chain <= '0;
      else
        enable_chain <= Depth'({enable_chain, enable[i]});
    end

    assign lane_enable[i] = enable_chain[Depth-1];

    // table write, the lane's own condition
    // The lane writes in the cycle the command reaches it, also at the edge
    // where the core enters reset, so the hub takes the write from here
    // rather than from the response.
    assign written[i] = lane_cfg_valid[i] && (lane_cfg_lane[i] == 4'(i)) &&
                        (lane_cfg_op[i] == 2'd1 || lane_cfg_op[i] == 2'd2) &&
                        !(lane_enable[i] || lane_busy[i]);

    // response stage
    if (Farthest) begin : end_of_chain
      assign far_valid = 1'b0;
      assign far_error = 1'b0;
      assign far_data = '0;
    end else begin : from_farther
      assign far_valid = stage_rsp_valid[Farther];
      assign far_error = stage_rsp_error[Farther];
      assign far_data = stage_rsp_data[Farther];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_rsp_valid[i] <= 1'b0;
        stage_rsp_error[i] <= 1'b0;
      end else begin
        stage_rsp_valid[i] <= lane_rsp_valid[i] || far_valid;
        stage_rsp_error[i] <= lane_rsp_error[i] || far_error;
      end
    end

    always_ff @(posedge clk) begin
      stage_rsp_data[i] <= lane_rsp_data[i] | far_data;
    end
  end

  assign table_written = |written;

  // hub response register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= stage_rsp_valid[North - 1] || stage_rsp_valid[North];
      rsp_error <= stage_rsp_error[North - 1] || stage_rsp_error[North];
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= stage_rsp_data[North - 1] | stage_rsp_data[North];
  end

endmodule
