// Scan shift of every chain through both levels of the derivative
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:65535];
  int cycles;
  int samples;
  string pattern_file;
  string sample_file;

  // Shift mode
  // The tester drives both clock ports from one clock and holds the resets
  // high, since test_mode hands core_rst_n to the core registers directly.
  antshrike_bc8 dut (
    .core_clk(clock),
    .hclk(clock),
    .core_rst_n(1'b1),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift: needs +pattern=, +samples= and +cycles=");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    samples = $fopen(sample_file, "w");

    // Inputs change on the falling edge and outputs are sampled just before
    // the rising edge, as the tester does.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      scan_in = pattern[cycle];
      #(PERIOD / 2 - 0.1);
      $fdisplay(samples, "%b", scan_out);
    end
    $fdisplay(samples, "end");
    $fclose(samples);
    $finish;
  end

endmodule
