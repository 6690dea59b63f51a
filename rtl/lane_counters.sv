// Event counters of one lane, read through the configuration bus.
module lane_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        window_taken,
  input  logic        set_done,
  input  logic        stall,
  input  logic [3:0]  calls_sent,
  input  logic [7:0]  index,
  output logic [31:0] value
);

  logic [31:0] windows;
  logic [31:0] sets;
  logic [31:0] stalls;
  logic [31:0] calls;

  always_ff @(posedge clk) begin
    if (rst) begin
      windows <= '0;
      sets <= '0;
      stalls <= '0;
      calls <= '0;
    end else begin
      windows <= windows + 32'(window_taken);
      sets <= sets + 32'(set_done);
      stalls <= stalls + 32'(stall);
      calls <= calls + 32'(calls_sent);
    end
  end

  always_comb begin
    case (index)
      8'd0: value = windows;
      8'd1: value = sets;
      8'd2: value = stalls;
      8'd3: value = calls;
      default: value = '0;
    endcase
  end

endmodule
