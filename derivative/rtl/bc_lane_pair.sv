// Hardened tile of the eight-lane derivative: two lanes with their gather
// stations. The tile is placed four times with no parameter override, so the
// lane numbers come from the strap tile_id. Tiles 0 and 1 stand upright in
// the north half and tiles 2 and 3 mirrored about the x axis in the south
// half, so that the call chain always enters at the tile's north edge
// (call_in_*, from the station farther from the hub) and leaves at its south
// edge (call_out_*, toward the merge). Slot 0 is the lane at the tile's own
// north edge and is the farther one in the chain:
//   tile k < 2:  slot 0 is lane 2k,     slot 1 is lane 2k+1
//   tile k >= 2: slot 0 is lane 2k+1,   slot 1 is lane 2k
// which is lane {tile_id, slot ^ tile_id[1]}. The configuration bus and the
// lane status signals are indexed by slot.
module bc_lane_pair (
  input  logic                core_clk,
  input  logic                rst,
  input  logic [2:0]          tile_id,

  // window trunk tap
  input  logic                win_valid,
  input  logic                win_hdr,
  input  logic [3:0]          win_lane,
  input  logic [255:0]        win_data,
  output logic [1:0]          credit,

  // configuration bus and lane status, by slot
  input  logic [1:0]          cfg_valid,
  input  logic [1:0][1:0]     cfg_op,
  input  logic [1:0][3:0]     cfg_lane,
  input  logic [1:0][7:0]     cfg_index,
  input  logic [1:0][62:0]    cfg_data,
  input  logic [1:0]          enable,
  output logic [1:0]          rsp_valid,
  output logic [1:0]          rsp_error,
  output logic [1:0][31:0]    rsp_data,
  output logic [1:0]          busy,
  output logic [1:0]          set_ready,

  // call chain: from the station farther from the hub
  input  logic                call_in_valid,
  output logic                call_in_ready,
  input  logic [3:0]          call_in_lane,
  input  logic                call_in_hdr,
  input  logic [127:0]        call_in_data,

  // call chain: toward the merge
  output logic                call_out_valid,
  input  logic                call_out_ready,
  output logic [3:0]          call_out_lane,
  output logic                call_out_hdr,
  output logic [127:0]        call_out_data,

  // test
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out,

  // Spare ports for a later metal-only change across the tile's edge: the
  // inputs reach spare gate inputs and the outputs are driven by spare gates,
  // both placed by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          spare_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          spare_out
);

  logic [1:0]        station_valid;
  logic [1:0]        station_ready;
  logic [1:0][3:0]   station_lane;
  logic [1:0]        station_hdr;
  logic [1:0][127:0] station_data;

  // Scan chains are stitched after synthesis; the spare outputs are driven
  // by spare gates whose inputs are tied to give a low level.
  assign scan_out = '0;
  assign spare_out = '0;

  // Slot 0's station takes the chain from the north edge, slot 1's passes it
  // on at the south edge.
  assign call_out_valid = station_valid[1];
  assign station_ready[1] = call_out_ready;
  assign call_out_lane = station_lane[1];
  assign call_out_hdr = station_hdr[1];
  assign call_out_data = station_data[1];

  for (genvar s = 0; s < 2; s++) begin : lanes
    logic [3:0]   lane_id;
    logic         call_valid;
    logic         call_ready;
    logic         call_hdr;
    logic [127:0] call_data;
    logic         far_valid;
    logic         far_ready;
    logic [3:0]   far_lane;
    logic         far_hdr;
    logic [127:0] far_data;

    assign lane_id = {tile_id, 1'(s) ^ tile_id[1]};

    if (s == 0) begin : from_edge
      assign far_valid = call_in_valid;
      assign call_in_ready = far_ready;
      assign far_lane = call_in_lane;
      assign far_hdr = call_in_hdr;
      assign far_data = call_in_data;
    end else begin : from_slot0
      assign far_valid = station_valid[0];
      assign station_ready[0] = far_ready;
      assign far_lane = station_lane[0];
      assign far_hdr = station_hdr[0];
      assign far_data = station_data[0];
    end

    lane u_lane (
      .clk        (core_clk),
      .rst        (rst),
      .lane_id    (lane_id),
      .scan_en    (scan_en),
      .win_valid  (win_valid),
      .win_hdr    (win_hdr),
      .win_lane   (win_lane),
      .win_data   (win_data),
      .credit     (credit[s]),
      .cfg_valid  (cfg_valid[s]),
      .cfg_op     (cfg_op[s]),
      .cfg_lane   (cfg_lane[s]),
      .cfg_index  (cfg_index[s]),
      .cfg_data   (cfg_data[s]),
      .enable     (enable[s]),
      .rsp_valid  (rsp_valid[s]),
      .rsp_error  (rsp_error[s]),
      .rsp_data   (rsp_data[s]),
      .busy       (busy[s]),
      .set_ready  (set_ready[s]),
      .call_valid (call_valid),
      .call_ready (call_ready),
      .call_hdr   (call_hdr),
      .call_data  (call_data)
    );

    call_station u_station (
      .clk       (core_clk),
      .rst       (rst),
      .lane_id   (lane_id),
      .own_valid (call_valid),
      .own_ready (call_ready),
      .own_hdr   (call_hdr),
      .own_data  (call_data),
      .far_valid (far_valid),
      .far_ready (far_ready),
      .far_lane  (far_lane),
      .far_hdr   (far_hdr),
      .far_data  (far_data),
      .out_valid (station_valid[s]),
      .out_ready (station_ready[s]),
      .out_lane  (station_lane[s]),
      .out_hdr   (station_hdr[s]),
      .out_data  (station_data[s])
    );
  end

endmodule
