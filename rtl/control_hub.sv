// Control hub: the AHB-Lite slave in hclk, the register block in core_clk,
// and the configuration bus to the lanes. The two clock domains meet only in
// a four-phase request and acknowledge pair, whose data are held in the
// sending domain and captured in the receiving one on the synchronized
// level. Each side also sees the other side's reset through a synchronizer.
module control_hub #(
  parameter int LANES = 8
) (
  input  logic                   core_clk,
  input  logic                   rst,
  input  logic                   hclk,
  input  logic                   hresetn,

  // AHB-Lite
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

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
  input  logic [LANES-1:0]       lane_busy,
  input  logic [LANES-1:0]       lane_set_ready
);

  logic              fabric_reset;
  logic              core_reset_seen;
  logic              request;
  logic              request_seen;
  logic              request_local;
  logic              request_write;
  logic [1:0]        request_op;
  logic [3:0]        request_lane;
  logic [7:0]        request_index;
  logic [31:0]       request_wdata;
  logic [30:0]       request_pair_high;
  logic              acknowledge;
  logic              acknowledge_seen;
  logic [31:0]       response_data;
  logic              response_error;
  logic              core_done;
  logic              table_written;
  logic              fabric_running;
  logic [LANES-1:0]  enable;
  logic              cfg_valid;
  logic [1:0]        cfg_op;
  logic [3:0]        cfg_lane;
  logic [7:0]        cfg_index;
  logic [62:0]       cfg_data;
  logic              rsp_valid;
  logic              rsp_error;
  logic [31:0]       rsp_data;

  // fabric reset
  // hresetn may fall at any time but rises in step with hclk. Its fall acts
  // only through the synchronized copy, and its rise acts at once, so the
  // first AHB transfer after reset is still taken.
  logic hresetn_synced;
  logic fabric_reset_n;

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_fabric_reset_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (hresetn),
    .sync_out (hresetn_synced)
  );

  assign fabric_reset_n = hresetn || hresetn_synced;
  assign fabric_reset = !fabric_reset_n;

  // synchronizers into hclk
  // The core reset's synchronizer runs through a fabric reset, so the slave
  // knows the core's state from the first cycle after hresetn rises.
  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (rst),
    .sync_out (core_reset_seen)
  );

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .rst      (fabric_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // synchronizers into core_clk
  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_fabric_sync (
    .clk      (core_clk),
    .rst      (rst),
    .async_in (hresetn),
    .sync_out (fabric_running)
  );

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (core_clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_seen)
  );

  ahb_slave #(
    .LANES (LANES)
  ) u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (fabric_reset_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .core_reset        (core_reset_seen),
    .core_done         (core_done),
    .request           (request),
    .request_local     (request_local),
    .request_write     (request_write),
    .request_op        (request_op),
    .request_lane      (request_lane),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .request_pair_high (request_pair_high),
    .acknowledge       (acknowledge_seen),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  core_registers #(
    .LANES (LANES)
  ) u_core_registers (
    .clk               (core_clk),
    .rst               (rst),
    .fabric_running    (fabric_running),
    .request           (request_seen),
    .request_local     (request_local),
    .request_write     (request_write),
    .request_op        (request_op),
    .request_lane      (request_lane),
    .request_index     (request_index),
    .request_wdata     (request_wdata),
    .request_pair_high (request_pair_high),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .done              (core_done),
    .enable            (enable),
    .busy              (lane_busy),
    .set_ready         (lane_set_ready),
    .cfg_valid         (cfg_valid),
    .cfg_op            (cfg_op),
    .cfg_lane          (cfg_lane),
    .cfg_index         (cfg_index),
    .cfg_data          (cfg_data),
    .rsp_valid         (rsp_valid),
    .rsp_error         (rsp_error),
    .rsp_data          (rsp_data),
    .table_written     (table_written)
  );

  config_bus #(
    .LANES (LANES)
  ) u_config_bus (
    .clk            (core_clk),
    .rst            (rst),
    .cfg_valid      (cfg_valid),
    .cfg_op         (cfg_op),
    .cfg_lane       (cfg_lane),
    .cfg_index      (cfg_index),
    .cfg_data       (cfg_data),
    .enable         (enable),
    .rsp_valid      (rsp_valid),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .lane_cfg_valid (lane_cfg_valid),
    .lane_cfg_op    (lane_cfg_op),
    .lane_cfg_lane  (lane_cfg_lane),
    .lane_cfg_index (lane_cfg_index),
    .lane_cfg_data  (lane_cfg_data),
    .lane_enable    (lane_enable),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_error (lane_rsp_error),
    .lane_rsp_data  (lane_rsp_data),
    .lane_busy      (lane_busy),
    .table_written  (table_written)
  );

endmodule
