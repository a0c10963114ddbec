--- a/tb/vla_partition_tb.sv
+++ b/tb/vla_partition_tb.sv
@@ -166,6 +166,7 @@
   // UNIT FUNCTIONS
   function automatic bit [15:0] alu_value(bit [3:0] op, bit [15:0] a, bit [15:0] b);
     bit signed [16:0] difference = $signed({a[15], a}) - $signed({b[15], b});
+    bit [16:0] distance = difference < 0 ? 17'(-difference) : 17'(difference);
     bit less = $signed(a) < $signed(b);
     case (op)
       4'd1:  return a + b;
@@ -182,7 +183,7 @@
       4'd12: return {15'd0, less};
       4'd13: return {15'd0, a == b};
       4'd14: return {15'd0, a < b};
-      4'd15: return difference < 0 ? 16'(-difference) : 16'(difference);
+      4'd15: return distance > 17'd32767 ? 16'h7FFF : distance[15:0];
       default: return 16'd0;
     endcase
   endfunction
@@ -571,6 +572,74 @@
       send(abs_bundle(4'd0, '0, 0), 0);
   endtask
 
+  // SATURATING ABSDIFF
+  // Every lane takes every edge pair, first with B from the immediate and then with both operands
+  // rotated across the lanes on shared_in_data. Every bundle moves the ALU result to both data
+  // outputs, and the immediate triggers come in consecutive bundles, so a result that lands a
+  // bundle early or late shows as its neighbour's.
+  bit [15:0] absdiff_a [8] = '{16'h7FFF, 16'h8000, 16'h0000, 16'hFFFF,
+                               16'h0064, 16'h8065, 16'h7FFF, 16'h0064};
+  bit [15:0] absdiff_b [8] = '{16'h8000, 16'h7FFF, 16'h8000, 16'h7FFF,
+                               16'h8065, 16'h0064, 16'h0000, 16'h8066};
+
+  function automatic bundle_t absdiff_bundle();
+    bundle_t b = empty_bundle();
+    b.st = 4'd4;
+    b.sh = 4'd4;
+    return b;
+  endfunction
+
+  task automatic absdiff_edge_bundles();
+    bundle_t b;
+
+    // A of each pair through the register bank
+    for (int pair = 0; pair < 8; pair++) begin
+      b = absdiff_bundle();
+      b.ws = 4'd3;
+      b.wd = pair;
+      b.imm = absdiff_a[pair];
+      send(b, 0);
+    end
+    for (int pair = 0; pair < 8; pair++) begin
+      b = absdiff_bundle();
+      b.ra = pair;
+      b.alu_a = 4'd1;
+      b.alu_b = 4'd3;
+      b.imm = absdiff_b[pair];
+      b.alu_op = 4'd15;
+      send(b, 0);
+    end
+
+    // The shared load register holds one row, so A goes to the register bank before B is loaded.
+    for (int rotation = 0; rotation < 8; rotation++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        shared_forced_data[16*lane +: 16] = absdiff_a[(lane + rotation) % 8];
+      shared_forced = 1;
+      send(absdiff_bundle(), 1);
+      send(absdiff_bundle(), 0);
+      send(absdiff_bundle(), 0);
+      b = absdiff_bundle();
+      b.ws = 4'd10;
+      b.wd = 5'd0;
+      send(b, 0);
+
+      for (int lane = 0; lane < LANES; lane++)
+        shared_forced_data[16*lane +: 16] = absdiff_b[(lane + rotation) % 8];
+      send(absdiff_bundle(), 1);
+      send(absdiff_bundle(), 0);
+      send(absdiff_bundle(), 0);
+      b = absdiff_bundle();
+      b.ra = 5'd0;
+      b.alu_a = 4'd1;
+      b.alu_b = 4'd10;
+      b.alu_op = 4'd15;
+      send(b, 0);
+    end
+    shared_forced = 0;
+    for (int i = 0; i < 2; i++)
+      send(absdiff_bundle(), 0);
+  endtask
+
   // SEQUENCE
   initial begin : stimulus
     bundle_t b;
@@ -605,6 +674,10 @@
     end
     bank_ready = 1;
 
+    // The absdiff edges run before the random bundles, so that a saturation fault is first
+    // reported on a known pair.
+    absdiff_edge_bundles();
+
     // random bundles with stalls and resets
     since_reset = 0;
     for (int n = 0; n < RUN_BUNDLES; n++) begin
