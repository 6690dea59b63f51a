`timescale 1ns/1ps

// Four-state check: no control output of antshrike_bc is unknown after reset
module xcheck_tb;

  // delivered lane count, checked against the ID register
  localparam int LANES = 6;
  localparam int LAST = LANES - 1;
  localparam real CORE_PERIOD_NS = 0.909;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int SLOTS = 8;
  localparam int SET_BEATS = 40;

  logic             core_clk;
  logic             core_rst_n;
  logic             hclk;
  logic             hresetn;
  logic             ft_in_valid;
  logic [255:0]     ft_in_data;
  logic             ft_out_valid;
  logic [255:0]     ft_out_data;
  logic             win_valid;
  logic             win_hdr;
  logic [3:0]       win_lane;
  logic [255:0]     win_data;
  logic [LANES-1:0] win_credit;
  logic             call_valid;
  logic             call_ready;
  logic [3:0]       call_lane;
  logic             call_hdr;
  logic [127:0]     call_data;
  logic             hsel;
  logic [15:0]      haddr;
  logic [1:0]       htrans;
  logic             hwrite;
  logic [2:0]       hsize;
  logic [31:0]      hwdata;
  logic             hready;
  logic             hreadyout;
  logic             hresp;
  logic [31:0]      hrdata;
  logic [15:0]      scan_out;

  // No other slave on the bus, so hready follows this one once it is out of reset.
  assign hready = hresetn ? hreadyout : 1'b1;

  antshrike_bc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ft_in_valid  (ft_in_valid),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_data  (ft_out_data),
    .win_valid    (win_valid),
    .win_hdr      (win_hdr),
    .win_lane     (win_lane),
    .win_data     (win_data),
    .win_credit   (win_credit),
    .call_valid   (call_valid),
    .call_ready   (call_ready),
    .call_lane    (call_lane),
    .call_hdr     (call_hdr),
    .call_data    (call_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  int errors;

  function automatic void report(string what);
    errors++;
    if (errors <= 10)
      $error("XCHECK %s unknown at %.3f ns", what, $realtime);
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  end

  initial begin
    hclk = 1'b0;
    #0.317;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = !hclk;
  end

  initial begin
    #200_000;
    $fatal(1, "XCHECK FAIL watchdog expired");
  end

  // Checks start once each reset has been held for its minimum length.
  bit core_checked;
  bit fabric_checked;
  int core_cycles;
  int hclk_cycles;
  int call_beats;

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_cycles == CORE_RESET_CYCLES)
      core_checked = 1;
    if (core_checked) begin
      if ($isunknown(win_credit))
        report("win_credit");
      if ($isunknown(call_valid))
        report("call_valid");
      if ($isunknown(ft_out_valid))
        report("ft_out_valid");
      if (call_valid === 1'b1) begin
        if ($isunknown(call_lane))
          report("call_lane");
        if ($isunknown(call_hdr))
          report("call_hdr");
        if ($isunknown(call_data))
          report("call_data");
      end
    end
  end

  always @(negedge hclk) begin
    hclk_cycles++;
    if (hclk_cycles == FABRIC_RESET_CYCLES)
      fabric_checked = 1;
    if (fabric_checked) begin
      if ($isunknown(hreadyout))
        report("hreadyout");
      if ($isunknown(hresp))
        report("hresp");
    end
  end

  // feedthrough input, idle in reset
  always @(negedge core_clk) begin
    ft_in_valid <= core_rst_n && core_cycles[0];
    ft_in_data <= {8{32'(core_cycles)}};
  end

  // call sink, stalling one cycle in four
  always @(negedge core_clk) begin
    bit ready;
    ready = core_cycles % 4 != 3;
    call_ready <= ready;
    if (core_checked && call_valid === 1'b1 && ready)
      call_beats++;
  end

  // AHB master
  task automatic ahb(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] rdata);
    @(negedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr <= address;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    if (hresp !== 1'b0)
      $fatal(1, "XCHECK FAIL access to %h got ERROR", address);
    rdata = hrdata;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb(1, address, data, unused);
  endtask

  // Every table entry of a lane gets a known value.
  task automatic load_tables(int lane);
    for (int entry = 0; entry < 256; entry++)
      ahb_write(16'(16'h4000 + 16'h0800 * lane + 4 * entry), {8'h00, 8'(entry), 8'(3 * entry), 8'(-entry)});
    for (int entry = 0; entry < 256; entry++) begin
      ahb_write(16'h000C, {1'b0, 31'(entry * 32'h0123_4567)});
      ahb_write(16'(16'h4400 + 16'h0800 * lane + 4 * entry), 32'(entry * 32'h89AB_CDEF));
    end
  endtask

  // window sender
  int credits [LANES];
  int queued [LANES];
  int beat [LANES];

  function automatic logic [255:0] window_beat(int lane, int window, int index);
    logic [255:0] data;
    if (index == 0)
      return {205'h0, 1'b0, 1'b0, window == 0, 16'(window), 3'h0, 29'(1000 * lane + window)};
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = {3'b000, 1'b1, 10'(7 * k + index), 8'(13 * window + k), 8'(5 * index + k), 2'(k + window)};
    return data;
  endfunction

  always @(negedge core_clk) begin
    int lane;
    win_valid <= 1'b0;
    win_hdr <= 1'b0;
    win_lane <= '0;
    win_data <= '0;
    if (!core_rst_n) begin
      credits = '{default: 0};
    end else begin
      for (int l = 0; l < LANES; l++)
        if (win_credit[l] === 1'b1)
          credits[l]++;
      lane = -1;
      for (int l = 0; l < LANES; l++)
        if (lane < 0 && credits[l] > 0 && queued[l] > 0)
          lane = l;
      if (lane >= 0) begin
        credits[lane]--;
        win_valid <= 1'b1;
        win_hdr <= beat[lane] % 9 == 0;
        win_lane <= 4'(lane);
        win_data <= window_beat(lane, beat[lane] / 9, beat[lane] % 9);
        beat[lane]++;
        if (beat[lane] % 9 == 0)
          queued[lane]--;
      end
    end
  end

  initial begin
    logic [31:0] id;
    errors = 0;
    core_checked = 0;
    fabric_checked = 0;
    core_cycles = 0;
    hclk_cycles = 0;
    call_beats = 0;
    queued = '{default: 0};
    beat = '{default: 0};
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
    hwdata = '0;
    ft_in_valid = 1'b0;
    ft_in_data = '0;
    call_ready = 1'b1;
    win_valid = 1'b0;
    win_hdr = 1'b0;
    win_lane = '0;
    win_data = '0;

    // resets from X
    #0.1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (CORE_RESET_CYCLES + 4)
      @(negedge core_clk);
    @(negedge hclk);
    hresetn <= 1'b1;
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    repeat (8)
      @(negedge hclk);

    ahb(0, 16'h0000, 32'h0, id);
    if (id !== 32'h4243_0200 + LANES)
      $fatal(1, "XCHECK FAIL ID %h, expected %0d lanes", id, LANES);

    // one set to the first and last lanes, which sit on opposite gather chains
    load_tables(0);
    load_tables(LAST);
    queued[0] = SLOTS;
    queued[LAST] = SLOTS;
    ahb_write(16'h0008, 32'(1) | 32'(1) << LAST);
    while (call_beats < 2 * SET_BEATS && $time < 150_000)
      @(negedge core_clk);
    repeat (50)
      @(negedge core_clk);

    if (call_beats != 2 * SET_BEATS)
      $fatal(1, "XCHECK FAIL %0d call beats, expected %0d", call_beats, 2 * SET_BEATS);
    if (errors != 0)
      $fatal(1, "XCHECK FAIL %0d unknown control outputs", errors);
    $display("XCHECK PASS %0d call beats, %0d core cycles", call_beats, core_cycles);
    $finish;
  end

endmodule
