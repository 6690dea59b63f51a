// Runs one set of eight windows: a step counter paces the quantizer, the
// recursion ring and the posterior, forward metrics go to the metric store
// and come back for the posteriors, and the call records leave for the call
// packer. The whole engine freezes on a gated clock while the call FIFO
// cannot take a beat that is due; the memories then repeat their last read
// and never repeat a write.
module crf_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         fifo_full,
  output logic         engine_clk,
  output logic         stall,
  output logic [9:0]   cycle_next,
  output logic         busy,
  output logic         set_done,
  // beats due at the call packer
  output logic         header_due,
  output logic [2:0]   header_slot,
  output logic         push,
  output logic [15:0]  record,
  // quantizer
  input  logic [23:0]  phi,
  input  logic [62:0]  psi,
  input  logic [1:0]   call_base,
  input  logic         call_valid,
  // metric store
  output logic         metric_enable,
  output logic         metric_write,
  output logic [7:0]   metric_address,
  output logic [127:0] metric_write_data,
  input  logic [127:0] metric_read_data
);

  // step counter
  logic [9:0] cycle;
  logic       calls_due;
  logic       last_due;
  logic       due;

  assign cycle_next = start ? 10'd0 : cycle + 10'd1;
  assign header_due = busy && cycle[9:3] == 7'd0;
  assign header_slot = cycle[2:0];
  assign due = header_due || (busy && calls_due);
  assign stall = due && fifo_full;
  assign push = due && !fifo_full;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (rst || start || (busy && !stall)),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (rst)
      cycle <= '0;
    else
      cycle <= cycle_next;
  end

  // call beat due when the record of slot 7 of a backward step is packed
  logic [9:0] cycle_packed;
  logic [6:0] step_packed;

  assign cycle_packed = cycle_next - 10'd12;
  assign step_packed = cycle_packed[9:3];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      calls_due <= 1'b0;
      last_due <= 1'b0;
    end else begin
      calls_due <= cycle_packed[2:0] == 3'd7 && step_packed[6:5] == 2'b10;
      last_due <= cycle_packed[2:0] == 3'd7 && step_packed == 7'd95;
    end
  end

  assign set_done = push && last_due;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (set_done)
      busy <= 1'b0;
  end

  // metric store, written on odd forward steps and read on odd backward steps
  logic [9:0] cycle_read;
  logic [9:0] cycle_write;
  logic [9:0] cycle_head;
  logic [6:0] step_read;
  logic [6:0] step_write;
  logic [6:0] step_head;
  logic       issue_read;
  logic       issue_write;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic       last_read;
  logic [7:0] last_address;
  logic       head_backward;
  logic       head_stored;

  assign cycle_read = cycle_next - 10'd3;
  assign cycle_write = cycle_next - 10'd13;
  assign cycle_head = cycle_next - 10'd5;
  assign step_read = cycle_read[9:3];
  assign step_write = cycle_write[9:3];
  assign step_head = cycle_head[9:3];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      issue_read <= 1'b0;
      issue_write <= 1'b0;
      last_read <= 1'b0;
    end else begin
      issue_read <= step_read[6:5] == 2'b10 && !step_read[0];
      issue_write <= step_write >= 7'd17 && step_write < 7'd48 && step_write[0];
      last_read <= issue_read;
    end
  end

  always_ff @(posedge engine_clk) begin
    read_address <= {1'b0, cycle_read[2:0], ~step_read[4:1]};
    write_address <= {1'b0, cycle_write[2:0], step_write[4:1] ^ 4'b1000};
    last_address <= read_address;
    head_backward <= step_head >= 7'd48;
    head_stored <= !step_head[0];
  end

  assign metric_enable = busy && (stall ? last_read : (issue_read || issue_write));
  assign metric_write = !stall && issue_write;
  assign metric_address = stall ? last_address : (issue_write ? write_address : read_address);

  // metric pair holding: the even step's metrics wait eight cycles for the odd one
  logic [71:0] stored;
  logic [35:0] held [8];
  logic [35:0] ring;
  logic [35:0] alpha;

  always_ff @(posedge engine_clk) begin
    for (int j = 0; j < 6; j++)
      stored[12 * j +: 12] <= metric_read_data[16 * j +: 12];
    held[0] <= head_backward ? stored[35:0] : ring;
    for (int i = 1; i < 8; i++)
      held[i] <= held[i - 1];
  end

  // 12-bit metrics are stored sign-extended to 16 bits
  always_comb begin
    metric_write_data = '0;
    for (int j = 0; j < 3; j++) begin
      metric_write_data[16 * j +: 16] = 16'($signed(held[7][12 * j +: 12]));
      metric_write_data[16 * j + 48 +: 16] = 16'($signed(ring[12 * j +: 12]));
    end
  end

  assign alpha = head_stored ? stored[71:36] : held[7];

  crf_recursion u_recursion (
    .clk        (engine_clk),
    .cycle_next (cycle_next),
    .phi        (phi),
    .psi        (psi),
    .metric     (ring)
  );

  crf_posterior u_posterior (
    .clk         (engine_clk),
    .cycle_next  (cycle_next),
    .alpha       (alpha),
    .beta        (ring),
    .base        (call_base),
    .pulse_valid (call_valid),
    .record      (record)
  );

endmodule
