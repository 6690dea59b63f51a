// Top of the eight-lane derivative: four hardened tiles of two lanes
// (bc_lane_pair) stacked from tile 0 (lanes 0 and 1) at the north edge to
// tile 3 at the south, with the window trunk and the feedthrough along them,
// the call gather meeting at the hub channel between tiles 1 and 2, and the
// control hub in the west strip. Its function is that of antshrike_bc with
// LANES = 8. Tiles 2 and 3 are mirrored about the x axis, so each tile's call
// chain runs from its north edge to its south edge in its own frame (see
// bc_lane_pair): slot s of tile k is lane 2k + (s ^ k[1]).
module antshrike_bc8 (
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
  output logic [7:0]       win_credit,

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
  input  logic [15:0]      scan_in,
  output logic [15:0]      scan_out
);

  localparam int LANES = 8;
  localparam int Tiles = LANES / 2;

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
  logic [Tiles-1:0]       chain_valid;
  logic [Tiles-1:0]       chain_ready;
  logic [Tiles-1:0][3:0]  chain_lane;
  logic [Tiles-1:0]       chain_hdr;
  logic [Tiles-1:0][127:0] chain_data;
  logic [Tiles:0][15:0]   chain_scan;

  // Scan chains run through the tiles from tile 0 to tile 3; the flow adds
  // the top's own segments at their ends.
  assign chain_scan[0] = scan_in;
  assign scan_out = chain_scan[Tiles];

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

  // tiles
  for (genvar k = 0; k < Tiles; k++) begin : tiles
    // lanes of slots 0 and 1
    localparam int Lane0 = 2 * k + ((k >= Tiles / 2) ? 1 : 0);
    localparam int Lane1 = 2 * k + ((k >= Tiles / 2) ? 0 : 1);

    logic         in_valid;
    logic [3:0]   in_lane;
    logic         in_hdr;
    logic [127:0] in_data;
    // left unloaded at the two chain ends
    /* verilator lint_off UNUSEDSIGNAL */
    logic         in_ready;
    logic [3:0]   spare_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // The chain enters tiles 0 and 3 from nothing, tile 1 from tile 0 and
    // tile 2 from tile 3; tiles 1 and 2 end at the merge.
    if (k == 0 || k == Tiles - 1) begin : chain_end
      assign in_valid = 1'b0;
      assign in_lane = '0;
      assign in_hdr = 1'b0;
      assign in_data = '0;
    end else begin : chain_link
      localparam int Farther = (k < Tiles / 2) ? k - 1 : k + 1;
      assign in_valid = chain_valid[Farther];
      assign in_lane = chain_lane[Farther];
      assign in_hdr = chain_hdr[Farther];
      assign in_data = chain_data[Farther];
      assign chain_ready[Farther] = in_ready;
    end

    bc_lane_pair u_tile (
      .core_clk       (core_clk),
      .rst            (rst),
      .tile_id        (3'(k)),
      .win_valid      (trunk_valid),
      .win_hdr        (trunk_hdr),
      .win_lane       (trunk_lane),
      .win_data       (trunk_data),
      .credit         ({lane_credit[Lane1], lane_credit[Lane0]}),
      .cfg_valid      ({lane_cfg_valid[Lane1], lane_cfg_valid[Lane0]}),
      .cfg_op         ({lane_cfg_op[Lane1], lane_cfg_op[Lane0]}),
      .cfg_lane       ({lane_cfg_lane[Lane1], lane_cfg_lane[Lane0]}),
      .cfg_index      ({lane_cfg_index[Lane1], lane_cfg_index[Lane0]}),
      .cfg_data       ({lane_cfg_data[Lane1], lane_cfg_data[Lane0]}),
      .enable         ({lane_enable[Lane1], lane_enable[Lane0]}),
      .rsp_valid      ({lane_rsp_valid[Lane1], lane_rsp_valid[Lane0]}),
      .rsp_error      ({lane_rsp_error[Lane1], lane_rsp_error[Lane0]}),
      .rsp_data       ({lane_rsp_data[Lane1], lane_rsp_data[Lane0]}),
      .busy           ({lane_busy[Lane1], lane_busy[Lane0]}),
      .set_ready      ({lane_set_ready[Lane1], lane_set_ready[Lane0]}),
      .call_in_valid  (in_valid),
      .call_in_ready  (in_ready),
      .call_in_lane   (in_lane),
      .call_in_hdr    (in_hdr),
      .call_in_data   (in_data),
      .call_out_valid (chain_valid[k]),
      .call_out_ready (chain_ready[k]),
      .call_out_lane  (chain_lane[k]),
      .call_out_hdr   (chain_hdr[k]),
      .call_out_data  (chain_data[k]),
      .scan_en        (scan_en),
      .scan_in        (chain_scan[k]),
      .scan_out       (chain_scan[k + 1]),
      .spare_in       (4'b0000),
      .spare_out      (spare_out)
    );
  end

  call_merge u_call_merge (
    .clk         (core_clk),
    .rst         (rst),
    .north_valid (chain_valid[Tiles / 2 - 1]),
    .north_ready (chain_ready[Tiles / 2 - 1]),
    .north_lane  (chain_lane[Tiles / 2 - 1]),
    .north_hdr   (chain_hdr[Tiles / 2 - 1]),
    .north_data  (chain_data[Tiles / 2 - 1]),
    .south_valid (chain_valid[Tiles / 2]),
    .south_ready (chain_ready[Tiles / 2]),
    .south_lane  (chain_lane[Tiles / 2]),
    .south_hdr   (chain_hdr[Tiles / 2]),
    .south_data  (chain_data[Tiles / 2]),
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
