// Core reset synchronizer. Both edges of core_rst_n pass two plain flops, so
// every core register enters and leaves reset at the same clock edge.
// test_mode hands the pin straight to the logic for scan capture.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic rst_n_synced;

  bit_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n_in),
    .sync_out (rst_n_synced)
  );

  assign rst_out = test_mode ? !rst_n_in : !rst_n_synced;

endmodule
