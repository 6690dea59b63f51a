// Gather station of one lane. A two-entry skid buffer takes either the
// lane's own call beat, tagged with LANE_ID, or a beat from the station
// farther from the hub, alternating between the two when both wait. The
// buffer head drives the next station from registers, and the readies sent
// back depend on this station's registers and the two input valids only, so
// no ready path runs through more than one station.
module call_station #(
  parameter int LANE_ID = 0
) (
  input  logic         clk,
  input  logic         rst,

  // own lane
  input  logic         own_valid,
  output logic         own_ready,
  input  logic         own_hdr,
  input  logic [127:0] own_data,

  // station farther from the hub
  input  logic         far_valid,
  output logic         far_ready,
  input  logic [3:0]   far_lane,
  input  logic         far_hdr,
  input  logic [127:0] far_data,

  // toward the hub
  output logic         out_valid,
  input  logic         out_ready,
  output logic [3:0]   out_lane,
  output logic         out_hdr,
  output logic [127:0] out_data
);

  localparam logic [3:0] LaneNumber = 4'(LANE_ID);

  logic         space;
  logic         prefer_far;
  logic         grant_own;
  logic         grant_far;
  logic         push;
  logic         pop;
  logic [3:0]   in_lane;
  logic         in_hdr;
  logic [127:0] in_data;
  logic         second_valid;
  logic [3:0]   second_lane;
  logic         second_hdr;
  logic [127:0] second_data;

  // round-robin arbitration
  assign space = !second_valid;
  assign grant_own = own_valid && (!far_valid || !prefer_far);
  assign grant_far = far_valid && (!own_valid || prefer_far);
  assign own_ready = space && grant_own;
  assign far_ready = space && grant_far;
  assign push = own_ready || far_ready;
  assign pop = out_valid && out_ready;

  assign in_lane = grant_far ? far_lane : LaneNumber;
  assign in_hdr = grant_far ? far_hdr : own_hdr;
  assign in_data = grant_far ? far_data : own_data;

  always_ff @(posedge clk) begin
    if (rst)
      prefer_far <= 1'b0;
    else if (push)
      prefer_far <= grant_own;
  end

  // skid buffer valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      out_valid <= second_valid || push || (out_valid && !pop);
      second_valid <= (second_valid && !pop) || (out_valid && !pop && push);
    end
  end

  // The head loads whenever it is free or taken, and the second entry whenever
  // it is empty, so that out_ready steers only the valid bits and the head enable.
  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_lane <= second_valid ? second_lane : in_lane;
      out_hdr <= second_valid ? second_hdr : in_hdr;
      out_data <= second_valid ? second_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!second_valid) begin
      second_lane <= in_lane;
      second_hdr <= in_hdr;
      second_data <= in_data;
    end
  end

endmodule
