// One decode lane: window intake, feature quantizer, CRF engine and call
// packer around the lane's five memories. The memories sit here by name; the
// units drive them through the port selects below.
module lane #(
  parameter int LANE_ID = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         win_valid,
  input  logic         win_hdr,
  input  logic [3:0]   win_lane,
  input  logic [255:0] win_data,
  output logic         credit,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_op,
  input  logic [3:0]   cfg_lane,
  input  logic [7:0]   cfg_index,
  input  logic [62:0]  cfg_data,
  input  logic         enable,
  output logic         rsp_valid,
  output logic         rsp_error,
  output logic [31:0]  rsp_data,
  output logic         busy,
  output logic         set_ready,
  output logic         call_valid,
  input  logic         call_ready,
  output logic         call_hdr,
  output logic [127:0] call_data
);

  logic         start;
  logic         fill_half;
  logic         fill_write;
  logic [7:0]   fill_address;
  logic [63:0]  fill_data;
  logic         window_taken;
  logic [2:0]   header_slot;
  logic [47:0]  header_identity;
  logic [7:0]   slot_empty;
  logic         engine_clk;
  logic         stall;
  logic [9:0]   cycle_next;
  logic         set_done;
  logic         header_due;
  logic         push;
  logic [15:0]  record;
  logic         fifo_full;
  logic [3:0]   calls_sent;
  logic         window_read;
  logic [7:0]   window_address;
  logic [63:0]  window_data;
  logic         unary_read;
  logic [7:0]   unary_address;
  logic [31:0]  unary_data;
  logic         pair_read;
  logic [7:0]   pair_address;
  logic [63:0]  pair_data;
  logic [23:0]  phi;
  logic [62:0]  psi;
  logic [1:0]   call_base;
  logic         call_pulse_valid;
  logic         metric_enable;
  logic         metric_write;
  logic [7:0]   metric_address;
  logic [127:0] metric_write_data;
  logic [127:0] metric_read_data;
  logic         unary_write;
  logic         pair_write;
  logic [31:0]  counter_value;

  assign start = set_ready && enable && !busy;

  window_intake #(
    .LANE_ID (LANE_ID)
  ) u_intake (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .win_valid       (win_valid),
    .win_hdr         (win_hdr),
    .win_lane        (win_lane),
    .win_data        (win_data),
    .credit          (credit),
    .start           (start),
    .set_ready       (set_ready),
    .fill_half       (fill_half),
    .fill_write      (fill_write),
    .fill_address    (fill_address),
    .fill_data       (fill_data),
    .window_taken    (window_taken),
    .header_slot     (header_slot),
    .header_identity (header_identity),
    .slot_empty      (slot_empty)
  );

  // window buffer halves: the intake writes the fill half, the engine reads the other
  logic        wbuf0_enable;
  logic        wbuf0_write;
  logic [7:0]  wbuf0_address;
  logic [63:0] wbuf0_read_data;
  logic        wbuf1_enable;
  logic        wbuf1_write;
  logic [7:0]  wbuf1_address;
  logic [63:0] wbuf1_read_data;

  assign wbuf0_write = fill_write && !fill_half;
  assign wbuf0_enable = wbuf0_write || (busy && window_read && fill_half);
  assign wbuf0_address = fill_half ? window_address : fill_address;
  assign wbuf1_write = fill_write && fill_half;
  assign wbuf1_enable = wbuf1_write || (busy && window_read && !fill_half);
  assign wbuf1_address = fill_half ? fill_address : window_address;
  assign window_data = fill_half ? wbuf0_read_data : wbuf1_read_data;

  sram_256x64 u_wbuf0 (
    .clk        (clk),
    .enable     (wbuf0_enable),
    .write      (wbuf0_write),
    .address    (wbuf0_address),
    .write_data (fill_data),
    .read_data  (wbuf0_read_data)
  );

  sram_256x64 u_wbuf1 (
    .clk        (clk),
    .enable     (wbuf1_enable),
    .write      (wbuf1_write),
    .address    (wbuf1_address),
    .write_data (fill_data),
    .read_data  (wbuf1_read_data)
  );

  feature_quantizer u_quantizer (
    .rst            (rst),
    .engine_clk     (engine_clk),
    .stall          (stall),
    .cycle_next     (cycle_next),
    .slot_empty     (slot_empty),
    .window_read    (window_read),
    .window_address (window_address),
    .window_data    (window_data),
    .unary_read     (unary_read),
    .unary_address  (unary_address),
    .unary_data     (unary_data),
    .pair_read      (pair_read),
    .pair_address   (pair_address),
    .pair_data      (pair_data),
    .phi            (phi),
    .psi            (psi),
    .call_base      (call_base),
    .call_valid     (call_pulse_valid)
  );

  // tables: configuration writes while stopped, engine reads while busy
  sram_256x32 u_unary (
    .clk        (clk),
    .enable     (unary_write || (busy && unary_read)),
    .write      (unary_write),
    .address    (busy ? unary_address : cfg_index),
    .write_data ({8'b0, cfg_data[23:0]}),
    .read_data  (unary_data)
  );

  sram_256x64 u_pair (
    .clk        (clk),
    .enable     (pair_write || (busy && pair_read)),
    .write      (pair_write),
    .address    (busy ? pair_address : cfg_index),
    .write_data ({1'b0, cfg_data}),
    .read_data  (pair_data)
  );

  crf_engine u_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (start),
    .fifo_full         (fifo_full),
    .engine_clk        (engine_clk),
    .stall             (stall),
    .cycle_next        (cycle_next),
    .busy              (busy),
    .set_done          (set_done),
    .header_due        (header_due),
    .header_slot       (header_slot),
    .push              (push),
    .record            (record),
    .phi               (phi),
    .psi               (psi),
    .call_base         (call_base),
    .call_valid        (call_pulse_valid),
    .metric_enable     (metric_enable),
    .metric_write      (metric_write),
    .metric_address    (metric_address),
    .metric_write_data (metric_write_data),
    .metric_read_data  (metric_read_data)
  );

  sram_256x128 u_metric (
    .clk        (clk),
    .enable     (metric_enable),
    .write      (metric_write),
    .address    (metric_address),
    .write_data (metric_write_data),
    .read_data  (metric_read_data)
  );

  call_packer u_packer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .engine_clk      (engine_clk),
    .record          (record),
    .push            (push),
    .header_due      (header_due),
    .header_slot     (header_slot),
    .header_identity (header_identity),
    .fifo_full       (fifo_full),
    .call_valid      (call_valid),
    .call_ready      (call_ready),
    .call_hdr        (call_hdr),
    .call_data       (call_data),
    .calls_sent      (calls_sent)
  );

  lane_counters u_counters (
    .clk          (clk),
    .rst          (rst),
    .window_taken (window_taken),
    .set_done     (set_done),
    .stall        (stall),
    .calls_sent   (calls_sent),
    .index        (cfg_index),
    .value        (counter_value)
  );

  config_decode #(
    .LANE_ID (LANE_ID)
  ) u_config (
    .clk           (clk),
    .rst           (rst),
    .cfg_valid     (cfg_valid),
    .cfg_op        (cfg_op),
    .cfg_lane      (cfg_lane),
    .enable        (enable),
    .busy          (busy),
    .counter_value (counter_value),
    .unary_write   (unary_write),
    .pair_write    (pair_write),
    .rsp_valid     (rsp_valid),
    .rsp_error     (rsp_error),
    .rsp_data      (rsp_data)
  );

endmodule
