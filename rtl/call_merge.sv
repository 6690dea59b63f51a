// Merge of the northern and southern gather chains at the hub channel. It
// alternates between the two chains when both hold a beat and keeps a
// two-entry skid buffer whose head is the east port register. call_ready
// only enables the head, and the readies returned to the chains never depend
// on it, so no port-to-port or chained ready path exists.
module call_merge (
  input  logic         clk,
  input  logic         rst,

  // northern chain
  input  logic         north_valid,
  output logic         north_ready,
  input  logic [3:0]   north_lane,
  input  logic         north_hdr,
  input  logic [127:0] north_data,

  // southern chain
  input  logic         south_valid,
  output logic         south_ready,
  input  logic [3:0]   south_lane,
  input  logic         south_hdr,
  input  logic [127:0] south_data,

  // east port
  output logic         call_valid,
  input  logic         call_ready,
  output logic [3:0]   call_lane,
  output logic         call_hdr,
  output logic [127:0] call_data
);

  logic         space;
  logic         prefer_south;
  logic         grant_north;
  logic         grant_south;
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
  assign grant_north = north_valid && (!south_valid || !prefer_south);
  assign grant_south = south_valid && (!north_valid || prefer_south);
  assign north_ready = space && grant_north;
  assign south_ready = space && grant_south;
  assign push = north_ready || south_ready;
  assign pop = call_valid && call_ready;

  assign in_lane = grant_south ? south_lane : north_lane;
  assign in_hdr = grant_south ? south_hdr : north_hdr;
  assign in_data = grant_south ? south_data : north_data;

  always_ff @(posedge clk) begin
    if (rst)
      prefer_south <= 1'b0;
    else if (push)
      prefer_south <= grant_north;
  end

  // skid buffer valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      call_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      call_valid <= second_valid || push || (call_valid && !pop);
      second_valid <= (second_valid && !pop) || (call_valid && !pop && push);
    end
  end

  // The head loads whenever it is free or taken, and the second entry whenever
  // it is empty, so that call_ready steers only the valid bits and the head enable.
  always_ff @(posedge clk) begin
    if (!call_valid || call_ready) begin
      call_lane <= second_valid ? second_lane : in_lane;
      call_hdr <= second_valid ? second_hdr : in_hdr;
      call_data <= second_valid ? second_data : in_data;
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
