`timescale 1ns/1ps

// The last call beat of a set held on a full call FIFO, at the engine, metric store, call packer and counters
module last_beat_stall_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int SET_BEATS = 40;
  localparam int FIFO_DEPTH = 8;
  localparam int STALL_CYCLES = 24;
  localparam int SET_CYCLES_MAX = 2000;
  localparam logic [63:0] STIMULUS_SEED = 64'd1;

  logic         clk;
  logic         rst;
  logic         start;
  logic         call_ready;
  logic         engine_clk;
  logic         stall;
  logic [9:0]   cycle_next;
  logic         busy;
  logic         set_done;
  logic         header_due;
  logic [2:0]   header_slot;
  logic         push;
  logic [15:0]  record;
  logic [23:0]  phi;
  logic [62:0]  psi;
  logic [1:0]   call_base;
  logic         call_pulse_valid;
  logic         metric_enable;
  logic         metric_write;
  logic [7:0]   metric_address;
  logic [127:0] metric_write_data;
  logic [127:0] metric_read_data;
  logic         fifo_full;
  logic         call_valid;
  logic         call_hdr;
  logic [127:0] call_data;
  logic [3:0]   calls_sent;
  logic [31:0]  sets;

  crf_engine u_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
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
    .scan_en         (1'b0),
    .engine_clk      (engine_clk),
    .record          (record),
    .push            (push),
    .header_due      (header_due),
    .header_slot     (header_slot),
    .header_identity (48'h0bc8_1234_5678),
    .fifo_full       (fifo_full),
    .call_valid      (call_valid),
    .call_ready      (call_ready),
    .call_hdr        (call_hdr),
    .call_data       (call_data),
    .calls_sent      (calls_sent)
  );

  // index 1 selects the SETS counter
  lane_counters u_counters (
    .clk          (clk),
    .rst          (rst),
    .window_taken (1'b0),
    .set_done     (set_done),
    .stall        (stall),
    .calls_sent   (calls_sent),
    .index        (8'd1),
    .value        (sets)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // Quantizer stand-in
  // Table data is a hash of the set's seed and the engine's cycle, registered
  // on the engine clock as the quantizer does, so that a frozen engine sees
  // the same data again and a stalled set decodes as an unstalled one.
  logic [63:0] set_seed;

  function automatic logic [63:0] mix(logic [63:0] x);
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    return x ^ (x >> 33);
  endfunction

  always_ff @(posedge engine_clk) begin
    phi <= 24'(mix(set_seed ^ {54'd1, cycle_next}));
    psi <= 63'(mix(set_seed ^ {54'd2, cycle_next}));
    {call_pulse_valid, call_base} <= 3'(mix(set_seed ^ {54'd3, cycle_next}));
  end

  // Call port
  logic         hdr_seen [$];
  logic [127:0] data_seen [$];
  int           pushes;
  int           set_done_pulses;
  int           busy_falls;
  logic         busy_before;
  int           errors;

  always @(posedge clk) begin
    if (!rst && call_valid && call_ready) begin
      hdr_seen.push_back(call_hdr);
      data_seen.push_back(call_data);
    end
    if (!rst && push === 1'b1)
      pushes++;
    if (!rst && set_done === 1'b1)
      set_done_pulses++;
    if (!rst && busy_before === 1'b1 && busy === 1'b0)
      busy_falls++;
    busy_before = busy;
  end

  function automatic void fail(string reason);
    $display("LAST BEAT STALL FAIL %s (time %0t)", reason, $time);
    errors++;
  endfunction

  task automatic run_set(input logic [63:0] seed, input bit hold_last, output int stall_cycles);
    int cycles;
    int held;
    logic [31:0] sets_before;
    stall_cycles = 0;
    hdr_seen.delete();
    data_seen.delete();
    pushes = 0;
    set_done_pulses = 0;
    busy_falls = 0;
    sets_before = sets;
    set_seed = seed;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (busy !== 1'b1)
      fail("busy did not rise after start");

    // The FIFO drains every cycle while call_ready is high, so a hold that
    // begins with 31 beats taken leaves beats 32 to 39 in the FIFO and makes
    // the 40th wait on a full FIFO.
    if (hold_last) begin
      cycles = 0;
      while (hdr_seen.size() < SET_BEATS - FIFO_DEPTH - 1 || call_valid) begin
        @(negedge clk);
        if (++cycles > SET_CYCLES_MAX) begin
          fail($sformatf("only %0d beats taken before the hold", hdr_seen.size()));
          return;
        end
      end
      call_ready = 1'b0;
      held = 0;
      while (held < STALL_CYCLES) begin
        @(negedge clk);
        if (++cycles > SET_CYCLES_MAX) begin
          fail("the last beat never waited on a full FIFO");
          return;
        end
        if (stall === 1'b1 && pushes == SET_BEATS - 1) begin
          held++;
          stall_cycles++;
          if (busy !== 1'b1)
            fail("busy fell while the last beat waited");
          if (set_done !== 1'b0)
            fail("set_done asserted while the last beat waited");
          if (sets !== sets_before)
            fail($sformatf("SETS moved from %0d to %0d while the last beat waited", sets_before, sets));
        end else if (busy !== 1'b1) begin
          fail("busy fell before the last beat was pushed");
          break;
        end
      end
      call_ready = 1'b1;
    end

    cycles = 0;
    while (busy === 1'b1 || call_valid) begin
      @(negedge clk);
      if (++cycles > SET_CYCLES_MAX) begin
        fail("the set did not end");
        return;
      end
    end
    repeat (4) @(negedge clk);
    if (hdr_seen.size() != SET_BEATS || pushes != SET_BEATS)
      fail($sformatf("%0d beats pushed and %0d taken, expected %0d", pushes, hdr_seen.size(), SET_BEATS));
    if (set_done_pulses != 1)
      fail($sformatf("set_done asserted in %0d cycles, expected 1", set_done_pulses));
    if (busy_falls != 1)
      fail($sformatf("busy fell %0d times, expected once", busy_falls));
    if (sets !== sets_before + 1)
      fail($sformatf("SETS went from %0d to %0d, expected one more", sets_before, sets));
  endtask

  logic         hdr_expected [$];
  logic [127:0] data_expected [$];
  int           stall_cycles;
  int           hdr_count;

  initial begin
    errors = 0;
    rst = 1'b1;
    start = 1'b0;
    call_ready = 1'b1;
    set_seed = STIMULUS_SEED;
    busy_before = 1'b0;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // reference set, no stall
    run_set(STIMULUS_SEED, 0, stall_cycles);
    hdr_expected = hdr_seen;
    data_expected = data_seen;
    hdr_count = 0;
    foreach (hdr_expected[i])
      hdr_count += hdr_expected[i];
    $display("reference set: %0d beats (%0d headers), SETS %0d", hdr_expected.size(), hdr_count, sets);
    if (hdr_count != 8)
      fail($sformatf("%0d header beats in the reference set, expected 8", hdr_count));

    // same set with the last beat held
    run_set(STIMULUS_SEED, 1, stall_cycles);
    $display("held set: %0d beats, last beat held %0d cycles, SETS %0d", hdr_seen.size(), stall_cycles, sets);
    if (stall_cycles != STALL_CYCLES)
      fail($sformatf("the last beat waited %0d cycles, expected %0d", stall_cycles, STALL_CYCLES));
    for (int i = 0; i < SET_BEATS && i < hdr_seen.size() && i < hdr_expected.size(); i++) begin
      if (hdr_seen[i] !== hdr_expected[i] || data_seen[i] !== data_expected[i])
        fail($sformatf("beat %0d differs from the reference: hdr %0b data %h, expected hdr %0b data %h",
                       i, hdr_seen[i], data_seen[i], hdr_expected[i], data_expected[i]));
    end

    // a third set after the held one, no stall
    run_set(STIMULUS_SEED, 0, stall_cycles);
    if (sets !== 32'd3)
      fail($sformatf("SETS %0d after three sets", sets));

    if (errors == 0)
      $display("LAST BEAT STALL PASS");
    $finish;
  end

endmodule
