--- a/tb/vla_partition_tb.sv
+++ b/tb/vla_partition_tb.sv
@@ -178,7 +178,7 @@
       4'd8:  return 16'($signed(a) >>> b[3:0]);
       4'd9:  return less ? a : b;
       4'd10: return less ? b : a;
-      4'd11: return a[15] ? 16'd0 - a : a;
+      4'd11: return a == 16'h8000 ? 16'h7FFF : a[15] ? 16'd0 - a : a;
       4'd12: return {15'd0, less};
       4'd13: return {15'd0, a == b};
       4'd14: return {15'd0, a < b};
@@ -448,6 +448,9 @@
   endtask
 
   // DRIVER
+  bit        shared_forced = 0;      // shared_in_data held at shared_forced_data
+  bit [63:0] shared_forced_data;
+
   // Inputs change at the falling edge, and the outputs are checked there.
   task automatic cycle_with(bit reset_n, bit valid, bundle_t b, bit shared);
     @(negedge core_clk);
@@ -458,6 +461,8 @@
     bundle_lane = {b[95:19], shared};
     shuffle_in_data = {next_random(), next_random()};
     shared_in_data = {next_random(), next_random()};
+    if (shared_forced)
+      shared_in_data = shared_forced_data;
     @(posedge core_clk);
     model_edge();
     cycle++;
@@ -529,6 +534,43 @@
     return b;
   endfunction
 
+  // SATURATING ABS
+  // Every lane takes -32768 and its neighbours, first as the immediate and then rotated across the
+  // lanes on shared_in_data. Each result is moved to both data outputs two bundles after its
+  // trigger, so a result that lands a bundle early or late shows as its neighbour's.
+  bit [15:0] abs_edges [5] = '{16'h8000, 16'h8001, 16'h7FFF, 16'h0000, 16'hFFFF};
+
+  function automatic bundle_t abs_bundle(bit [3:0] operand, bit [15:0] value, bit trigger);
+    bundle_t b = empty_bundle();
+    b.st = 4'd4;
+    b.sh = 4'd4;
+    if (trigger) begin
+      b.alu_op = 4'd11;
+      b.alu_a = operand;
+      b.imm = value;
+    end
+    return b;
+  endfunction
+
+  task automatic abs_edge_bundles();
+    for (int edge_index = 0; edge_index < 5; edge_index++)
+      send(abs_bundle(4'd3, abs_edges[edge_index], 1), 0);
+    for (int rotation = 0; rotation < 5; rotation++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        shared_forced_data[16*lane +: 16] = abs_edges[(lane + rotation) % 5];
+      shared_forced = 1;
+      send(empty_bundle(), 1);
+      send(empty_bundle(), 0);
+      send(empty_bundle(), 0);
+      send(abs_bundle(4'd10, '0, 1), 0);
+      send(empty_bundle(), 0);
+      send(abs_bundle(4'd0, '0, 0), 0);
+    end
+    shared_forced = 0;
+    for (int i = 0; i < 2; i++)
+      send(abs_bundle(4'd0, '0, 0), 0);
+  endtask
+
   // SEQUENCE
   initial begin : stimulus
     bundle_t b;
@@ -576,6 +618,8 @@
       end
     end
 
+    abs_edge_bundles();
+
     for (int i = 0; i < 12; i++)
       cycle_with(1, 0, noise(), 0);
     $display("%0d bundles in %0d cycles", advances, cycle);
--- a/tb/vla_tb.sv
+++ b/tb/vla_tb.sv
@@ -93,6 +93,7 @@
   // RUN SELECTION
   string test_name = "workload";
   string case_name;
+  string case_folder;                     // from +cases, so that a patched copy reads its own
   int    seed = 1;
   real   core_period = 1.111;
   real   ring_offset;
@@ -336,12 +337,22 @@
     expected = beats[beat_idx + 1];
     got_beat[beat_idx] = m_axis_tdata;
     beat_cycle[beat_idx] = cycle;
-    if (m_axis_tdata !== expected[255:0] || m_axis_tlast !== expected[256])
+    if (m_axis_tdata !== expected[255:0] || m_axis_tlast !== expected[256]) begin
       fail($sformatf("cycle %0d: beat %0d expected %h last %b, got %h last %b", cycle, beat_idx,
                      expected[255:0], expected[256], m_axis_tdata, m_axis_tlast));
+      report_lanes(expected[255:0], m_axis_tdata);
+    end
     beat_idx++;
   endtask
 
+  task automatic report_lanes(logic [255:0] expected, logic [255:0] got);
+    string lanes = "";
+    for (int lane = 0; lane < 16; lane++)
+      if (got[16*lane +: 16] !== expected[16*lane +: 16])
+        lanes = {lanes, $sformatf(" %0d", lane)};
+    $display("lanes that differ:%s", lanes);
+  endtask
+
   always @(posedge core_clk) begin : engine
     bit rst_now;
     cycle++;
@@ -683,7 +694,7 @@
 
   // SEQUENCER HELPERS
   task automatic load_cases();
-    string base = {"tests/cases/", case_name};
+    string base = {case_folder, "/", case_name};
     bundles[0] = '1;
     tiles[0] = '1;
     beats[0] = '1;
@@ -714,7 +725,7 @@
 
   task automatic load_extra(string suffix);
     extra[0] = '1;
-    $readmemh({"tests/cases/", case_name, ".", suffix, ".hex"}, extra);
+    $readmemh({case_folder, "/", case_name, ".", suffix, ".hex"}, extra);
     if (extra[0] === '1 || $isunknown(extra[0])) begin
       fail($sformatf("case file %s.%s missing", case_name, suffix));
       finish_run();
@@ -1081,14 +1092,18 @@
         finish_run();
       end
     endcase
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      fail("no case folder given (+cases=DIR)");
+      finish_run();
+    end
     load_cases();
     if (test_name == "latency")
       load_extra("new");
     if (test_name == "cfgreset")
       load_extra("cand");
     gap_left = next_gap(0);
-    $display("run %s seed %0d: %0d bundles, %0d beats, %0d flags, %0d tile beats, core period %0.3f ns",
-             case_name, seed, n_bundles, n_beats, n_flags, n_tiles, core_period);
+    $display("run %s seed %0d from %s: %0d bundles, %0d beats, %0d flags, %0d tile beats, core period %0.3f ns",
+             case_name, seed, case_folder, n_bundles, n_beats, n_flags, n_tiles, core_period);
 
     // both resets from power-up
     offer_stop = 1;
--- a/tests/cases/flags.beats.hex
+++ b/tests/cases/flags.beats.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py; do not edit
-00000000000000000000000000000000000000000000000000000000000000034
+0000000000000000000000000000000000000000000000000000000000000003e
 00000000000000000000000000000000000000000000000000000000000000000
 00000000000000000000000000000000000000000000000000000000000000000
 00001000100010001000100010001000100010001000100010001000100010001
@@ -42,7 +42,7 @@
 00014000c0004000600057fff4004200410040804040402040104008400440024
 07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
 00004000400040004000400040004000400040004000400040004000400040004
-08000800080008000800080008000800080008000800080008000800080008000
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
 01234123412341234123412341234123412341234123412341234123412341234
 00001000100010001000100010001000100010001000100010001000100010001
 02468246824682468246824682468246824682468246824682468246824682468
@@ -52,3 +52,13 @@
 02340234023402340234023402340234023402340234023402340234023402340
 01d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b
 01d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b1d3b
+07fff000100007fff7fff7fff000100007fff7fff7fff000100007fff7fff7fff
+07fff7fff000100007fff7fff7fff000100007fff7fff7fff000100007fff7fff
+07fff7fff7fff000100007fff7fff7fff000100007fff7fff7fff000100007fff
+000007fff7fff7fff000100007fff7fff7fff000100007fff7fff7fff00010000
+0000100007fff7fff7fff000100007fff7fff7fff000100007fff7fff7fff0001
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+00000000000000000000000000000000000000000000000000000000000000000
+10001000100010001000100010001000100010001000100010001000100010001
--- a/tests/cases/flags.bundles.hex
+++ b/tests/cases/flags.bundles.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py; do not edit
-00000000000000000000000000000000000001a2
+00000000000000000000000000000000000001b4
 0000000000000000000000000000000000050000
 0000000000000000000000000000000000010000
 0000000000000000000000000000000000010080
@@ -418,3 +418,21 @@
 0060003300000000000000000000000000000000
 0060003300000000000000000000000000000000
 006000330000000000000000000000000004a100
+0060003400000000000000000000000000000000
+0060003400000000000000000000000000050000
+0060003400000000000000000000000000010500
+0060003400000000000000000000000000010580
+0060003400000000000000000000000000010600
+0060003400000000000000001740000000010680
+0060003400000000000000001740000000010700
+0060003400000000000000001740000001060000
+006000340000000000000000174000000103a180
+006000350000000000000000174000000103a200
+006000360000000000001000166000000103a280
+006000370000000000001000366000000103a300
+006000380000000000000ffff66000000103a380
+006000390000000000000000166000000103a400
+0060003a0000000000001ffff66000000103a480
+0060003b0000000000000000000000000103a500
+0060003c0000000000000000000000000103a580
+0060003d0000000000000000000000000003a602
--- a/tests/cases/flags.tiles.hex
+++ b/tests/cases/flags.tiles.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py; do not edit
-00000000000000000000000000000000000000000000000000000000000000000040000a
+00000000000000000000000000000000000000000000000000000000000000000040000f
 0000000031c1ad0dd37e800009ab9a7a5c0353c2e7daf307e881444ab351de4fb99d1ce0
 000000005b2926008000da36421da5ceda2cdbff49996dfb11696dc0fd842381d48b2e85
 00000000a256624fff2277baafbca64d73b09b26a616194b25d9b7f28000bb4aba2c3810
@@ -10,3 +10,8 @@
 018f0001fd66d332696b52298489324f099f5d7b1341299623a5533e4ca0d6f2faa6a989
 01950001586a4c1fce57f335ccd2452a235734f7974187f0fd8e75e294938bae17c02db2
 019b00011fe59e75556e6e11ffa5b1680c6931a9f0a8a9a212029576a339f74d4bd7ba22
+000000008000ffff00007fff80018000ffff00007fff80018000ffff00007fff80018000
+0000000080018000ffff00007fff80018000ffff00007fff80018000ffff00007fff8001
+000000007fff80018000ffff00007fff80018000ffff00007fff80018000ffff00007fff
+0000000000007fff80018000ffff00007fff80018000ffff00007fff80018000ffff0000
+00000001ffff00007fff80018000ffff00007fff80018000ffff00007fff80018000ffff
