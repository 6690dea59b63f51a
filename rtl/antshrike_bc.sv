// Top of the block: the lanes in a column with the window trunk and the
// feedthrough along it, the call gather meeting at the hub channel halfway
// up, and the control hub in the west strip. Lane 0 is the northmost, and
// lanes 0 to LANES/2-1 gather southward while the others gather northward.
module antshrike_bc #(
  parameter int LANES = 6
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             hclk,
  input  logic             hresetn,

  // feedthrough
  input  logic             ft_in_valid,
  input  logic [255:0]     ft_in_data,
  output logic             ft_out_valid,
  output logic [255:0]     ft_out_data,

  // window stream
  input  logic             win_valid,
  input  logic             win_hdr,
  input  logic [3:0]       win_lane,
  input  logic [255:0]     win_data,
  output logic [LANES-1:0] win_credit,

  // call stream
  output logic             call_valid,
  input  logic             call_ready,
  output logic [3:0]       call_lane,
  output logic             call_hdr,
  output logic [127:0]     call_data,

  // AHB-Lite
  input  logic             hsel,
  input  logic [15:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,

  // test
  input  logic             scan_en,
  input  logic             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]      scan_out
);

  localparam int North = LANES / 2;

  logic                   rst;
  logic                   trunk_valid;
  logic                   trunk_hdr;
  logic [3:0]             trunk_lane;
  logic [255:0]           trunk_data;
  logic [LANES-1:0]       lane_credit;
  logic [LANES-1:0]       lane_cfg_valid;
  logic [LANES-1:0][1:0]  lane_cfg_op;
  logic [LANES-1:0][3:0]  lane_cfg_lane;
  logic [LANES-1:0][7:0]  lane_cfg_index;
  logic [LANES-1:0][62:0] lane_cfg_data;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       lane_rsp_valid;
  logic [LANES-1:0]       lane_rsp_error;
  logic [LANES-1:0][31:0] lane_rsp_data;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_set_ready;
  logic [LANES-1:0]       lane_call_valid;
  logic [LANES-1:0]       lane_call_ready;
  logic [LANES-1:0]       lane_call_hdr;
  logic [LANES-1:0][127:0] lane_call_data;
  logic [LANES-1:0]       station_valid;
  logic [LANES-1:0]       station_ready;
  logic [LANES-1:0][3:0]  station_lane;
  logic [LANES-1:0]       station_hdr;
  logic [LANES-1:0][127:0] station_data;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // reset
  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (rst)
  );

  feedthrough u_feedthrough (
    .clk       (core_clk),
    .in_valid  (ft_in_valid),
    .in_data   (ft_in_data),
    .out_valid (ft_out_valid),
    .out_data  (ft_out_data)
  );

  window_trunk #(
    .LANES (LANES)
  ) u_window_trunk (
    .clk         (core_clk),
    .rst         (rst),
    .win_valid   (win_valid),
    .win_hdr     (win_hdr),
    .win_lane    (win_lane),
    .win_data    (win_data),
    .win_credit  (win_credit),
    .lane_valid  (trunk_valid),
    .lane_hdr    (trunk_hdr),
    .lane_select (trunk_lane),
    .lane_data   (trunk_data),
    .lane_credit (lane_credit)
  );

  // lanes and their gather stations
  for (genvar i = 0; i < LANES; i++) begin : lanes
    localparam bit Farthest = (i == 0) || (i == LANES - 1);
    localparam int Farther = (i < North) ? i - 1 : i + 1;

    logic         far_valid;
    logic [3:0]   far_lane;
    logic         far_hdr;
    logic [127:0] far_data;
    // left unloaded at the two chain ends
    /* verilator lint_off UNUSEDSIGNAL */
    logic         far_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    lane #(
      .LANE_ID (i)
    ) u_lane (
      .clk        (core_clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .win_valid  (trunk_valid),
      .win_hdr    (trunk_hdr),
      .win_lane   (trunk_lane),
      .win_data   (trunk_data),
      .credit     (lane_credit[i]),
      .cfg_valid  (lane_cfg_valid[i]),
      .cfg_op     (lane_cfg_op[i]),
      .cfg_lane   (lane_cfg_lane[i]),
      .cfg_index  (lane_cfg_index[i]),
      .cfg_data   (lane_cfg_data[i]),
      .enable     (lane_enable[i]),
      .rsp_valid  (lane_rsp_valid[i]),
      .rsp_error  (lane_rsp_error[i]),
      .rsp_data   (lane_rsp_data[i]),
      .busy       (lane_busy[i]),
      .set_ready  (lane_set_ready[i]),
      .call_valid (lane_call_valid[i]),
      .call_ready (lane_call_ready[i]),
      .call_hdr   (lane_call_hdr[i]),
      .call_data  (lane_call_data[i])
    );

    if (Farthest) begin : chain_end
      assign far_valid = 1'b0;
      assign far_lane = '0;
      assign far_hdr = 1'b0;
      assign far_data = '0;
    end else begin : chain_link
      assign far_valid = station_valid[Farther];
      assign far_lane = station_lane[Farther];
      assign far_hdr = station_hdr[Farther];
      assign far_data = station_data[Farther];
      assign station_ready[Farther] = far_ready;
    end

    call_station #(
      .LANE_ID (i)
    ) u_station (
      .clk       (core_clk),
      .rst       (rst),
      .own_valid (lane_call_valid[i]),
      .own_ready (lane_call_ready[i]),
      .own_hdr   (lane_call_hdr[i]),
      .own_data  (lane_call_data[i]),
      .far_valid (far_valid),
      .far_ready (far_ready),
      .far_lane  (far_lane),
      .far_hdr   (far_hdr),
      .far_data  (far_data),
      .out_valid (station_valid[i]),
      .out_ready (station_ready[i]),
      .out_lane  (station_lane[i]),
      .out_hdr   (station_hdr[i]),
      .out_data  (station_data[i])
    );
  end

  call_merge u_call_merge (
    .clk         (core_clk),
    .rst         (rst),
    .north_valid (station_valid[North - 1]),
    .north_ready (station_ready[North - 1]),
    .north_lane  (station_lane[North - 1]),
    .north_hdr   (station_hdr[North - 1]),
    .north_data  (station_data[North - 1]),
    .south_valid (station_valid[North]),
    .south_ready (station_ready[North]),
    .south_lane  (station_lane[North]),
    .south_hdr   (station_hdr[North]),
    .south_data  (station_data[North]),
    .call_valid  (call_valid),
    .call_ready  (call_ready),
    .call_lane   (call_lane),
    .call_hdr    (call_hdr),
    .call_data   (call_data)
  );

  control_hub #(
    .LANES (LANES)
  ) u_control_hub (
    .core_clk       (core_clk),
    .rst            (rst),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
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
    .lane_set_ready (lane_set_ready)
  );

endmodule
