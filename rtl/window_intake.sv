// Takes this lane's window beats into the fill half of the window buffer.
// Beats wait in a two-beat buffer while the write port is busy or the fill
// half holds a complete set, except that the first word of a data beat that
// finds the buffer empty is written straight from the intake register. A
// credit goes back as each beat leaves the buffer. Header fields go to the
// identity registers of the fill half, and the halves swap when a set starts.
module window_intake #(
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
  input  logic         start,
  output logic         set_ready,
  output logic         fill_half,
  output logic         fill_write,
  output logic [7:0]   fill_address,
  output logic [63:0]  fill_data,
  output logic         window_taken,
  input  logic [2:0]   header_slot,
  output logic [47:0]  header_identity,
  output logic [7:0]   slot_empty
);

  // intake register
  logic         intake_valid;
  logic         intake_hdr;
  logic [255:0] intake_data;

  always_ff @(posedge clk) begin
    if (rst)
      intake_valid <= 1'b0;
    else
      intake_valid <= win_valid && win_lane == 4'(LANE_ID);
  end

  always_ff @(posedge clk) begin
    intake_hdr <= win_hdr;
    intake_data <= win_data;
  end

  // two-beat buffer
  logic [1:0]   count;
  logic         head;
  logic         tail;
  logic         store;
  logic [1:0]   entry_gate;
  logic [1:0]   entry_clk;
  logic         entry_hdr [2];
  logic [255:0] entry_data [2];

  assign tail = head ^ count[0];

  for (genvar i = 0; i < 2; i++) begin : entries
    assign entry_gate[i] = store && tail == 1'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_gate[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic         hdr_q;
    logic [255:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      hdr_q <= intake_hdr;
      data_q <= intake_data;
    end

    assign entry_hdr[i] = hdr_q;
    assign entry_data[i] = data_q;
  end

  // head beat from the buffer, or from the intake register when the buffer is empty
  logic         bypass;
  logic         head_valid;
  logic         head_hdr;
  logic [255:0] head_data;
  logic [1:0]   word;
  logic         drain;
  logic         leave;
  logic         unbuffer;

  assign bypass = count == 2'd0;
  assign head_valid = !bypass || intake_valid;
  assign head_hdr = bypass ? intake_hdr : entry_hdr[head];
  assign head_data = entry_data[head];
  assign drain = head_valid && !set_ready;
  assign leave = drain && (head_hdr || word == 2'd3);
  assign unbuffer = leave && !bypass;
  assign store = intake_valid && !(bypass && leave);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      head <= 1'b0;
    end else begin
      count <= count + 2'(store) - 2'(unbuffer);
      if (unbuffer)
        head <= !head;
    end
  end

  // fill position
  logic [2:0] fill_slot;
  logic [2:0] fill_beat;
  logic       slot_done;
  logic       head_data_empty;

  assign head_data_empty = bypass ? intake_data[50] : head_data[50];

  assign window_taken = drain && head_hdr;
  assign slot_done = drain && (head_hdr ? head_data_empty : (word == 2'd3 && fill_beat == 3'd7));

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= 2'd0;
      fill_beat <= 3'd0;
      fill_slot <= 3'd0;
      fill_half <= 1'b0;
      set_ready <= 1'b0;
    end else begin
      if (drain && !head_hdr)
        word <= word + 2'd1;
      if (drain && head_hdr)
        fill_beat <= 3'd0;
      else if (drain && word == 2'd3)
        fill_beat <= fill_beat + 3'd1;
      if (slot_done)
        fill_slot <= fill_slot + 3'd1;
      if (start) begin
        fill_half <= !fill_half;
        set_ready <= 1'b0;
      end else if (slot_done && fill_slot == 3'd7) begin
        set_ready <= 1'b1;
      end
    end
  end

  // window buffer write
  logic [63:0] head_word;

  assign head_word = head_data[64 * word +: 64];
  assign fill_write = drain && !head_hdr;
  assign fill_address = {fill_slot, fill_beat, word};
  assign fill_data = bypass ? intake_data[63:0] : head_word;

  // two initial credits late, then one per beat that leaves
  // The sender shares core_rst_n through its own synchronizer and may leave
  // reset some cycles after the lane, so the first grants wait for it.
  logic [4:0] grant_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_delay <= 5'd15;
      credit <= 1'b0;
    end else begin
      if (grant_delay != 5'd0)
        grant_delay <= grant_delay - 5'd1;
      credit <= grant_delay == 5'd2 || grant_delay == 5'd1 || leave;
    end
  end

  // identity registers of every slot and half
  logic [47:0] identity [2][8];
  logic [47:0] header_fields;

  assign header_fields = bypass ? {intake_data[50:32], intake_data[28:0]} : {head_data[50:32], head_data[28:0]};

  for (genvar h = 0; h < 2; h++) begin : halves
    for (genvar s = 0; s < 8; s++) begin : slots
      logic identity_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (window_taken && fill_half == 1'(h) && fill_slot == 3'(s)),
        .test_enable (scan_en),
        .gated_clk   (identity_clk)
      );

      logic [47:0] fields_q;

      always_ff @(posedge identity_clk) begin
        fields_q <= header_fields;
      end

      assign identity[h][s] = fields_q;
    end
  end

  assign header_identity = identity[!fill_half][header_slot];

  always_comb begin
    for (int s = 0; s < 8; s++)
      slot_empty[s] = identity[!fill_half][s][47];
  end

endmodule
