diff -ru a/tb/antshrike_bc_tb.sv b/tb/antshrike_bc_tb.sv
--- a/tb/antshrike_bc_tb.sv
+++ b/tb/antshrike_bc_tb.sv
@@ -5,7 +5,9 @@
   import bc_model_pkg::*;
 
   localparam int LANES = 6;
-  localparam logic [31:0] ID_VALUE = 32'h4243_0100 + LANES;
+  localparam logic [15:0] ID_BLOCK = 16'h4243;
+  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [31:0] ID_VALUE = {ID_BLOCK, ID_REVISION, 8'(LANES)};
   localparam logic [LANES-1:0] ALL_LANES = '1;
   localparam logic [31:0] CTRL_MASK = 32'(ALL_LANES);
 
@@ -25,6 +27,8 @@
 
   // Run selection
   string test_name;
+  string test_list [$];
+  int test_index;
   int unsigned seed;
   real period_ns;
   real core_high_ns;
@@ -815,6 +819,35 @@
       fail($sformatf("%s reads %h, expected %h", what, data, value));
   endtask
 
+  // ID field by field
+  function automatic void check_id(logic [31:0] value, string what);
+    if (value[31:16] !== ID_BLOCK)
+      fail($sformatf("%s: block code %h, expected %h", what, value[31:16], ID_BLOCK));
+    if (value[15:8] !== ID_REVISION)
+      fail($sformatf("%s: metal revision %h, expected %h", what, value[15:8], ID_REVISION));
+    if (value[7:0] !== 8'(LANES))
+      fail($sformatf("%s: lane count %0d, expected %0d", what, value[7:0], LANES));
+  endfunction
+
+  task automatic expect_id(input string what);
+    logic [31:0] data;
+    ahb_read(ADDR_ID, data);
+    check_id(data, what);
+  endtask
+
+  // STATUS: bit i while lane i decodes, bit 8+i while it holds a complete set
+  // that it has not started
+  localparam logic [31:0] STATUS_LANE_BITS = {16'h0, 8'(ALL_LANES), 8'(ALL_LANES)};
+
+  function automatic logic [31:0] status_word(logic [LANES-1:0] decoding, logic [LANES-1:0] waiting);
+    return {16'h0, 8'(waiting), 8'(decoding)};
+  endfunction
+
+  function automatic void check_status_reserved(logic [31:0] value, string what);
+    if ((value & ~STATUS_LANE_BITS) != 32'h0)
+      fail($sformatf("%s: STATUS %h sets bits that belong to no lane", what, value));
+  endfunction
+
   function automatic logic [15:0] counter_address(int lane, int which);
     return 16'(16'h0100 + 16 * lane + 4 * which);
   endfunction
@@ -1132,6 +1165,14 @@
     wait_core_cycles(16);
   endtask
 
+  // No lane decodes, and each stopped lane with a complete set shows it.
+  function automatic logic [31:0] status_at_rest();
+    logic [LANES-1:0] waiting;
+    for (int lane = 0; lane < LANES; lane++)
+      waiting[lane] = lane_model[lane].sets_waiting() != 0;
+    return status_word('0, waiting);
+  endfunction
+
   task automatic check_credits_home(string what);
     for (int lane = 0; lane < LANES; lane++) begin
       if (credits[lane] != CREDIT_DEPTH && lane_model[lane].filling.size() == 0 && lane_model[lane].waiting.size() == 0)
@@ -1289,6 +1330,7 @@
     polls = 0;
     do begin
       ahb_read(ADDR_STATUS, status);
+      check_status_reserved(status, $sformatf("poll for lane %0d to stop", lane));
       polls++;
       if (polls > 2000)
         fail($sformatf("lane %0d still decoding after %0d STATUS polls", lane, polls));
@@ -1312,7 +1354,7 @@
     fabric_reset_release();
     core_reset_release();
     wait_core_served();
-    expect_register(ADDR_ID, ID_VALUE, "ID");
+    expect_id("ID");
     wait_core_cycles(12);
     for (int lane = 0; lane < LANES; lane++) begin
       if (credits[lane] != CREDIT_DEPTH)
@@ -1320,12 +1362,32 @@
     end
   endtask
 
+  // Both resets fall between two tests of one run, off the edges of both
+  // clocks, and the sender goes back to its defaults.
+  task automatic power_off();
+    @(posedge core_clk);
+    fabric_fall_in_core_cycle();
+    core_rst_n = 1'b0;
+    core_fall_time = $realtime;
+    late_sender = 0;
+    sender_burst = 0;
+    sender_idle_percent = 0;
+    ready_percent = 100;
+    ready_low_until = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      beat_budget[lane] = -1;
+  endtask
+
   task automatic finish_pass();
     wait_core_cycles(20);
-    if (!failed) begin
-      $display("BENCH PASS");
-      $finish;
+    if (failed)
+      return;
+    if (test_index + 1 < test_list.size()) begin
+      $display("test %s passed", test_name);
+      return;
     end
+    $display("BENCH PASS");
+    $finish;
   endtask
 
   // Model self-test against values worked out by hand
@@ -1670,6 +1732,7 @@
     queue_random_sets(2, 1, 0, 0);
     do begin
       ahb_read(ADDR_STATUS, status);
+      check_status_reserved(status, "poll for lane 2 to decode");
       check(lane_model[2].sets_done == sets_before, "lane 2 finished before STATUS showed it");
     end while (!status[2]);
     start_lanes(model_ctrl & ~(LANES'(1) << 2));
@@ -1692,7 +1755,7 @@
       check(credits[lane] == 0, $sformatf("stopped lane %0d with a full set still granted credits", lane));
       check(send_beat[lane] == 2, $sformatf("stopped lane %0d took %0d beats of the next window", lane, send_beat[lane]));
     end
-    expect_register(ADDR_STATUS, 32'h0, "STATUS with every lane stopped");
+    expect_register(ADDR_STATUS, status_at_rest(), "STATUS with every lane stopped and holding a set");
 
     // second load while the sets wait, which then decode with it
     for (int lane = 0; lane < LANES; lane++) begin
@@ -1792,7 +1855,7 @@
       // fabric registers are served, core registers refused
       wait_core_asserted();
       $display("%0d call beats taken after the fall", beats_in_reset_window);
-      expect_register(ADDR_ID, ID_VALUE, "ID during core reset");
+      expect_id("ID during core reset");
       expect_register(ADDR_PAIR_HIGH, {1'b0, model_pair_high}, "PAIR_HIGH during core reset");
       expect_error(0, ADDR_CTRL, 3'd2, "CTRL read during core reset");
       core_down_expected++;
@@ -1818,7 +1881,7 @@
       wait_core_served();
       wait_drained(2000, "windows after core reset");
       expect_register(ADDR_CTRL, 32'h0, "CTRL after core reset");
-      expect_register(ADDR_STATUS, 32'h0, "STATUS after core reset");
+      expect_register(ADDR_STATUS, status_at_rest(), "STATUS after core reset, each lane stopped and holding a set");
       expect_register(ADDR_PAIR_HIGH, {1'b0, model_pair_high}, "PAIR_HIGH kept over core reset");
       check_counters($sformatf("core reset %0d, before restart", round));
 
@@ -1856,7 +1919,7 @@
     @(negedge core_clk);
     check(core_low_edges == 1 && call_valid === 1'b0 && win_credit === '0,
           "test mode: call_valid or win_credit not 0 after the first edge of the core reset");
-    expect_register(ADDR_ID, ID_VALUE, "ID during core reset in test mode");
+    expect_id("ID during core reset in test mode");
     expect_register(ADDR_PAIR_HIGH, {1'b0, model_pair_high}, "PAIR_HIGH during core reset in test mode");
     expect_error(0, ADDR_CTRL, 3'd2, "CTRL read during core reset in test mode");
     core_down_expected++;
@@ -1989,7 +2052,7 @@
       else
         ahb_read_now(ADDR_CTRL, value);
       if (offset % 2 == 0)
-        check(value == ID_VALUE, "ID in the first cycle after fabric reset");
+        check_id(value, "ID in the first cycle after fabric reset");
       else
         check(value == {{(32-LANES){1'b0}}, model_ctrl}, "CTRL in the first cycle after fabric reset");
       expect_register(ADDR_CORE_DOWN, 32'h0, "CORE_DOWN after fabric reset");
@@ -2013,9 +2076,10 @@
           hresetn = 1'b0;
         end
       join
-      check(!result.abandoned && !result.error && result.rdata == ID_VALUE,
-            $sformatf("ID read taken at edge %0d after hresetn fell: abandoned %0b, error %0b, data %h",
-                      1 + trial % 2, result.abandoned, result.error, result.rdata));
+      check(!result.abandoned && !result.error,
+            $sformatf("ID read taken at edge %0d after hresetn fell: abandoned %0b, error %0b",
+                      1 + trial % 2, result.abandoned, result.error));
+      check_id(result.rdata, $sformatf("ID read taken at edge %0d after hresetn fell", 1 + trial % 2));
       wait_hclk_cycles(FABRIC_RESET_CYCLES);
       fabric_reset_release();
       expect_register(ADDR_PAIR_HIGH, 32'h0, "PAIR_HIGH after fabric reset");
@@ -2103,7 +2167,7 @@
       ready_low_until = 0;
       core_reset_release();
       wait_core_served();
-      expect_register(ADDR_ID, ID_VALUE, "ID after both resets");
+      expect_id("ID after both resets");
       expect_register(ADDR_CTRL, 32'h0, "CTRL after both resets");
       expect_register(ADDR_STATUS, 32'h0, "STATUS after both resets");
       check_counters($sformatf("both resets at offset %0d", offset));
@@ -2131,7 +2195,7 @@
     longint calls;
     power_on();
     ahb_read(ADDR_ID, id);
-    lanes_read = int'(id - 32'h4243_0100);
+    lanes_read = int'(id[7:0]);
     $display("FIGURE lanes %0d", lanes_read);
     check(lanes_read == LANES, "ID gives another lane count");
     for (int lane = 0; lane < LANES; lane++)
@@ -2280,7 +2344,7 @@
     expect_error(1, ADDR_CORE_DOWN, 3'd2, "write to CORE_DOWN");
     for (int lane = 0; lane < LANES; lane++)
       expect_error(1, counter_address(lane, lane % 4), 3'd2, "write to a lane counter");
-    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
+    expect_id("ID after a write");
 
     // tables are write-only
     expect_error(0, unary_table_address(0, 0), 3'd2, "read of a unary table");
@@ -2346,28 +2410,320 @@
       fail($sformatf("pipelined read of %h gave %h, expected %h", second, hrdata, second_value));
   endtask
 
+  // STATUS around lane starts
+  // Every set here is eight empty windows, which decode without tables.
+  function automatic void queue_empty_set(int lane);
+    bc_window window;
+    for (int w = 0; w < SLOTS; w++) begin
+      window = new();
+      window.header = make_header(29'(random32()), 16'(random32()), random_chance(50), random_chance(50), 1);
+      queue_window(lane, window);
+    end
+  endfunction
+
+  // Waits until the lane has taken every queued window and the last set is complete.
+  task automatic wait_sets_taken(int lane);
+    int cycles;
+    cycles = 0;
+    while (traffic[lane].queued.size() != 0 || send_beat[lane] != 0 || lane_model[lane].filling.size() != 0) begin
+      @(posedge core_clk);
+      cycles++;
+      if (cycles > 1000)
+        fail($sformatf("lane %0d did not take its empty windows", lane));
+    end
+    wait_core_cycles(8);
+  endtask
+
+  // Clock edges in picoseconds, so that a read can be placed in a known core_clk cycle
+  localparam longint HCLK_PS = longint'($floor(HCLK_PERIOD_NS * 1000.0 + 0.5));
+  longint core_period_ps;
+  longint core_edge_ps;
+  longint core_edge_cycle;
+  longint hclk_edge_ps;
+
+  function automatic longint to_ps(realtime t);
+    return longint'($floor(t * 1000.0 + 0.5));
+  endfunction
+
+  function automatic longint now_ps();
+    return to_ps($realtime);
+  endfunction
+
+  // core_cycle as seen at the first rising edge of core_clk after t
+  function automatic longint core_cycle_after(longint t);
+    return core_edge_cycle + (t - core_edge_ps) / core_period_ps + 1;
+  endfunction
+
+  function automatic bit on_core_edge(longint t);
+    return (t - core_edge_ps) % core_period_ps == 0;
+  endfunction
+
+  // The core_clk edges after an hclk rising edge and after each of the next
+  // four, counted from the first; -1 where a core edge meets one of them. A
+  // core read whose address phase ends on an edge of a given pattern is
+  // sampled by the core a fixed number of core cycles after the first, so
+  // reads of one pattern can be ordered to the cycle.
+  function automatic longint edge_pattern(longint t);
+    longint pattern;
+    pattern = 0;
+    for (int j = 0; j <= 4; j++) begin
+      if (on_core_edge(t + j * HCLK_PS))
+        return -1;
+      pattern = pattern * 32 + core_cycle_after(t + j * HCLK_PS) - core_cycle_after(t);
+    end
+    return pattern;
+  endfunction
+
+  function automatic longint next_hclk_edge(longint t);
+    return hclk_edge_ps + (t - hclk_edge_ps + HCLK_PS - 1) / HCLK_PS * HCLK_PS;
+  endfunction
+
+  task automatic take_clock_phases();
+    core_period_ps = to_ps(period_ns);
+    @(posedge hclk);
+    hclk_edge_ps = now_ps();
+    @(posedge core_clk);
+    core_edge_ps = now_ps();
+    core_edge_cycle = core_cycle;
+  endtask
+
+  // A sample of STATUS while lane 'lane' ends set A and starts set B, which
+  // waits complete behind it. Rank 0: A decodes and B waits, 1: A is done and
+  // B waits, 2: B decodes. The lane is enabled throughout, so its two bits
+  // are never both 0, and no other bit is 1.
+  function automatic int start_rank(int lane, logic [31:0] value, string what);
+    logic [LANES-1:0] lane_bit;
+    lane_bit = LANES'(1) << lane;
+    if ((value & ~status_word(lane_bit, lane_bit)) != 32'h0)
+      fail($sformatf("%s: STATUS %h sets bits other than lane %0d's", what, value, lane));
+    case ({value[8 + lane], value[lane]})
+      2'b11: return 0;
+      2'b10: return 1;
+      2'b01: return 2;
+      default: fail($sformatf("%s: STATUS %h shows lane %0d idle and without a set while a set waits or decodes", what, value, lane));
+    endcase
+    return -1;
+  endfunction
+
+  // Sends the first seven headers of set A and queues the rest of A and all of B.
+  task automatic prepare_sets(int lane, output int headers_before);
+    headers_before = lane_model[lane].headers_sent;
+    beat_budget[lane] = SLOTS - 1;
+    queue_empty_set(lane);
+    queue_empty_set(lane);
+    while (lane_model[lane].headers_sent < headers_before + SLOTS - 1)
+      @(posedge core_clk);
+    wait_core_cycles(8);
+    if (core_cycle_after(now_ps() - 1) != core_cycle)
+      fail("status sweep: core_clk edges are not where the bench expects them");
+  endtask
+
+  // Releases A's last header in cycle 'cycle'.
+  task automatic release_last_header(int lane, int headers_before, longint cycle);
+    while (core_cycle < cycle - 1)
+      @(posedge core_clk);
+    beat_budget[lane] = -1;
+    @(posedge core_clk);
+    if (lane_model[lane].headers_sent != headers_before + SLOTS || last_send_cycle[lane] != cycle)
+      fail($sformatf("status sweep: last header of lane %0d not sent in cycle %0d", lane, cycle));
+  endtask
+
+  // STATUS read whose address phase ends on the hclk edge at edge_time
+  task automatic read_status_at(longint edge_time, output logic [31:0] value);
+    ahb_result_t result;
+    while (now_ps() < edge_time - HCLK_PS / 2)
+      @(negedge hclk);
+    if (now_ps() != edge_time - HCLK_PS / 2)
+      fail("status sweep: hclk edges are not where the bench expects them");
+    ahb_transfer(0, ADDR_STATUS, 32'h0, 3'd2, result);
+    if (result.error || result.abandoned)
+      fail("status sweep: STATUS read got ERROR");
+    value = result.rdata;
+  endtask
+
+  // Reads with idle cycles between them, from A's start until B has started.
+  // Gives the offsets from A's last header of the last read before B's start
+  // and the first one after it.
+  task automatic find_start(int lane, output longint poll_before, output longint poll_after);
+    int headers_before;
+    longint last_header;
+    logic [31:0] value;
+    int rank;
+    int last_rank;
+    longint offset;
+    prepare_sets(lane, headers_before);
+    last_header = core_cycle + 1;
+    release_last_header(lane, headers_before, last_header);
+    wait_core_cycles(32);
+    last_rank = -1;
+    poll_before = -1;
+    poll_after = -1;
+    for (int poll = 0; poll < 200 && poll_after < 0; poll++) begin
+      wait_hclk_cycles(4);
+      ahb_read(ADDR_STATUS, value);
+      offset = core_cycle_after(to_ps(ahb_address_time)) - last_header;
+      rank = start_rank(lane, value, $sformatf("STATUS poll %0d cycles after lane %0d's last header", offset, lane));
+      if (last_rank >= 0 && rank < last_rank)
+        fail($sformatf("STATUS poll %0d cycles after lane %0d's last header reads %h, which goes back", offset, lane, value));
+      if (rank < 2)
+        poll_before = offset;
+      else if (poll_before >= 0)
+        poll_after = offset;
+      if (poll_before >= 0)
+        last_rank = rank;
+    end
+    if (poll_after < 0)
+      fail($sformatf("lane %0d did not start its waiting set", lane));
+    wait_drained(4000, "status: first start");
+  endtask
+
+  // One read at 'offset' core cycles after A's last header. The header is
+  // held back until a cycle that puts an hclk edge of the sweep's pattern at
+  // that offset.
+  longint sweep_pattern;
+
+  task automatic read_at_offset(int lane, longint offset, output logic [31:0] value);
+    int headers_before;
+    longint edge_time;
+    longint pattern;
+    longint last_header;
+    prepare_sets(lane, headers_before);
+    edge_time = next_hclk_edge(now_ps());
+    forever begin
+      pattern = edge_pattern(edge_time);
+      if (pattern >= 0 && (sweep_pattern < 0 || pattern == sweep_pattern) && core_cycle_after(edge_time) - offset > core_cycle + 2)
+        break;
+      edge_time += HCLK_PS;
+    end
+    sweep_pattern = pattern;
+    last_header = core_cycle_after(edge_time) - offset;
+    release_last_header(lane, headers_before, last_header);
+    read_status_at(edge_time, value);
+    wait_drained(4000, "status sweep");
+  endtask
+
+  task automatic status_sweep();
+    localparam int MARGIN = 6;
+    longint poll_before;
+    longint poll_after;
+    logic [31:0] value;
+    int rank;
+    int last_rank;
+    int lane;
+    longint last_waiting;
+    longint first_after;
+    string between;
+    take_clock_phases();
+    find_start(0, poll_before, poll_after);
+    $display("status sweep: lane 0 started its waiting set between polls %0d and %0d cycles after its last header", poll_before, poll_after);
+
+    sweep_pattern = -1;
+    last_rank = 0;
+    last_waiting = -1;
+    first_after = -1;
+    between = "";
+    lane = 0;
+    for (longint offset = poll_before - MARGIN; offset <= poll_after + MARGIN; offset++) begin
+      lane = (lane + 1) % LANES;
+      read_at_offset(lane, offset, value);
+      rank = start_rank(lane, value, $sformatf("STATUS read %0d cycles after lane %0d's last header", offset, lane));
+      if (offset == poll_before - MARGIN && rank == 2)
+        fail($sformatf("status sweep: the first read, %0d cycles after the last header, already shows the waiting set started", offset));
+      if (rank < last_rank)
+        fail($sformatf("status sweep: STATUS read %0d cycles after lane %0d's last header reads %h, a state before that of the read one cycle earlier",
+                       offset, lane, value));
+      if (rank == 0)
+        last_waiting = offset;
+      if (rank == 1)
+        between = {between, $sformatf(" %0d", offset)};
+      if (rank == 2 && first_after < 0)
+        first_after = offset;
+      last_rank = rank;
+    end
+    if (first_after < 0)
+      fail("status sweep: no read after the start");
+    $display("status sweep: reads %0d to %0d cycles after the last header, one a cycle, lanes in turn; decoding with a set waiting up to %0d, idle with a set waiting at%s, decoding the set from %0d",
+             poll_before - MARGIN, poll_after + MARGIN, last_waiting, between == "" ? " none" : between, first_after);
+  endtask
+
+  task automatic test_status();
+    logic [LANES-1:0] lane_bit;
+    power_on();
+
+    // a stopped lane holding a set, then started by CTRL
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_bit = LANES'(1) << lane;
+      queue_empty_set(lane);
+      wait_sets_taken(lane);
+      expect_register(ADDR_STATUS, status_word('0, lane_bit), $sformatf("STATUS with lane %0d stopped and holding a set", lane));
+      start_lanes(lane_bit);
+      expect_register(ADDR_STATUS, status_word(lane_bit, '0), $sformatf("STATUS with lane %0d started by CTRL", lane));
+      wait_drained(3000, "status: one lane");
+      expect_register(ADDR_STATUS, 32'h0, $sformatf("STATUS after lane %0d's set", lane));
+      start_lanes('0);
+    end
+
+    // Every lane decoding with a second set waiting sets every lane bit, and
+    // still bits 6, 7, 14, 15 and 16 to 31 read 0.
+    for (int lane = 0; lane < LANES; lane++)
+      queue_empty_set(lane);
+    for (int lane = 0; lane < LANES; lane++)
+      wait_sets_taken(lane);
+    expect_register(ADDR_STATUS, status_word('0, '1), "STATUS with every lane stopped and holding a set");
+    start_lanes('1);
+    for (int lane = 0; lane < LANES; lane++)
+      queue_empty_set(lane);
+    for (int lane = 0; lane < LANES; lane++)
+      wait_sets_taken(lane);
+    expect_register(ADDR_STATUS, status_word('1, '1), "STATUS with every lane decoding and a set waiting");
+    wait_drained(4000, "status: every lane");
+    expect_register(ADDR_STATUS, 32'h0, "STATUS after every lane's two sets");
+
+    status_sweep();
+    check_counters("status");
+    check_credits_home("status");
+    finish_pass();
+  endtask
+
   // Run selection
+  // A run may name several tests (+test=ahb,status), which then run one after
+  // the other, each from its own power-on.
   initial begin
+    string tests;
+    int from;
     failed = 0;
-    test_name = "directed";
-    void'($value$plusargs("test=%s", test_name));
+    tests = "directed";
+    void'($value$plusargs("test=%s", tests));
+    from = 0;
+    for (int k = 0; k <= tests.len(); k++) begin
+      if (k == tests.len() || tests[k] == ",") begin
+        test_list.push_back(tests.substr(from, k - 1));
+        from = k + 1;
+      end
+    end
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     random_seed(seed);
-    $display("test %s seed %0d", test_name, seed);
-    case (test_name)
-      "directed": test_directed();
-      "random": test_random();
-      "tables": test_tables();
-      "core_reset": test_core_reset();
-      "core_access_reset": test_core_access_reset();
-      "fabric_reset": test_fabric_reset();
-      "both_resets": test_both_resets();
-      "workload": test_workload();
-      "sender_order": test_sender_order();
-      "ahb": test_ahb();
-      default: fail($sformatf("no test named %s", test_name));
-    endcase
+    for (test_index = 0; test_index < test_list.size(); test_index++) begin
+      test_name = test_list[test_index];
+      $display("test %s seed %0d", test_name, seed);
+      if (test_index > 0)
+        power_off();
+      case (test_name)
+        "directed": test_directed();
+        "random": test_random();
+        "tables": test_tables();
+        "core_reset": test_core_reset();
+        "core_access_reset": test_core_access_reset();
+        "fabric_reset": test_fabric_reset();
+        "both_resets": test_both_resets();
+        "workload": test_workload();
+        "sender_order": test_sender_order();
+        "ahb": test_ahb();
+        "status": test_status();
+        default: fail($sformatf("no test named %s", test_name));
+      endcase
+    end
   end
 
 endmodule
