// Packs the engine's call records eight to a beat and queues header and call
// beats in an eight-beat FIFO whose head drives the call port. The FIFO
// shifts toward its head, so the port is driven straight from entry 0.
module call_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         engine_clk,
  input  logic [15:0]  record,
  input  logic         push,
  input  logic         header_due,
  input  logic [2:0]   header_slot,
  input  logic [47:0]  header_identity,
  output logic         fifo_full,
  output logic         call_valid,
  input  logic         call_ready,
  output logic         call_hdr,
  output logic [127:0] call_data,
  output logic [3:0]   calls_sent
);

  // record assembly: slot 0 ends in bits 15:0
  logic [127:0] assembly;

  always_ff @(posedge engine_clk) begin
    assembly <= {record, assembly[127:16]};
  end

  // beat to push
  logic         push_hdr;
  logic [127:0] push_data;

  assign push_hdr = header_due;
  assign push_data = header_due ? {69'b0, header_slot, 5'b0, header_identity[47:29], 3'b0, header_identity[28:0]} : assembly;

  // FIFO entries
  logic         valid [8];
  logic         entry_hdr [8];
  logic [127:0] entry_data [8];
  logic         pop;

  assign pop = valid[0] && call_ready;
  assign fifo_full = valid[7];

  for (genvar i = 0; i < 8; i++) begin : entries
    logic next_valid;
    logic below_valid;
    logic load;
    logic entry_clk;

    if (i < 7) begin : upper
      assign next_valid = valid[i + 1];
    end else begin : top
      assign next_valid = 1'b0;
    end

    if (i > 0) begin : lower
      assign below_valid = valid[i - 1];
    end else begin : bottom
      assign below_valid = 1'b1;
    end

    assign load = pop ? valid[i] : (push && !valid[i] && below_valid);

    always_ff @(posedge clk) begin
      if (rst)
        valid[i] <= 1'b0;
      else if (pop && !push)
        valid[i] <= next_valid;
      else if (push && !pop)
        valid[i] <= valid[i] || below_valid;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic         hdr_q;
    logic [127:0] data_q;

    if (i < 7) begin : shifted
      always_ff @(posedge entry_clk) begin
        hdr_q <= (pop && valid[i + 1]) ? entry_hdr[i + 1] : push_hdr;
        data_q <= (pop && valid[i + 1]) ? entry_data[i + 1] : push_data;
      end
    end else begin : newest
      always_ff @(posedge entry_clk) begin
        hdr_q <= push_hdr;
        data_q <= push_data;
      end
    end

    assign entry_hdr[i] = hdr_q;
    assign entry_data[i] = data_q;
  end

  assign call_valid = valid[0];
  assign call_hdr = entry_hdr[0];
  assign call_data = entry_data[0];

  // valid records in a call beat taken by the gather station
  always_comb begin
    calls_sent = '0;
    if (pop && !entry_hdr[0]) begin
      for (int w = 0; w < 8; w++)
        calls_sent = calls_sent + 4'(entry_data[0][16 * w + 15]);
    end
  end

endmodule
