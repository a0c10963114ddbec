--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -877,10 +877,66 @@
 
     program[index + 2].set("sm_op", SM_SEND)
     program[index + 2].set("sm_row", last_row)
+    index += 4
+
+    # saturating abs, every edge value in every lane
+    abs_edges(case, index, out_rows)
     lanes, words = run_case(case)
+    check_abs_edges(lanes, words, index)
     return emit(case, lanes, words, simple_ring(case))
 
 
+# SATURATING ABS
+# abs of -32768 is 0x7FFF from release 1.1. The results are typed in, not taken from the model.
+ABS_EDGES = {0x8000: 0x7FFF, 0x8001: 0x7FFF, 0x7FFF: 0x7FFF, 0x0000: 0x0000, 0xFFFF: 0x0001}
+ABS_OPERANDS = list(ABS_EDGES)
+
+
+def abs_edge_rows():
+    """Five rows in which lane L takes every edge value in turn."""
+    count = len(ABS_OPERANDS)
+    lanes = range(model.LANES)
+    return [[ABS_OPERANDS[(lane + row) % count] for lane in lanes] for row in range(count)]
+
+
+def abs_edges(case, index, out_rows):
+    """abs of each edge row from a tile, then of each edge value as the immediate.
+
+    The triggers come in consecutive bundles and each result is sent from bundle k+2, so a result
+    that landed one bundle early or late is sent in place of its neighbour's.
+    """
+    program = case.program
+    first_row = sum(len(beats) for beats, _, _ in case.tiles)
+    rows = abs_edge_rows()
+    case.tile(rows)
+    program[index].set("sm_op", SM_WAIT)
+    for position in range(len(rows)):
+        program[index + 1 + position].set("sm_op", SM_LOAD)
+        program[index + 1 + position].set("sm_row", first_row + position)
+        trigger = index + 4 + position
+        program.move(trigger, "alu_a", SRC_SHARED)
+        program[trigger].set("alu_op", model.ALU["abs"])
+        send_source(program, trigger + 2, SRC_ALU, out_rows())
+    program[index + 1 + len(rows)].set("sm_op", SM_RELEASE)
+    index += 4 + len(rows)
+    for position, operand in enumerate(ABS_OPERANDS):
+        program.move(index + position, "alu_a", SRC_IMM)
+        program.imm(index + position, operand)
+        program[index + position].set("alu_op", model.ALU["abs"])
+        send_source(program, index + position + 2, SRC_ALU, out_rows(),
+                    last=int(position == len(ABS_OPERANDS) - 1))
+    return index + len(ABS_OPERANDS) + 4
+
+
+def check_abs_edges(lanes, words, first_bundle):
+    """The beats sent from first_bundle on, against the typed-in table."""
+    first_beat = (words[first_bundle] >> 128) & 0xFFFF
+    results = [data for data, _ in lanes.beats[first_beat:]]
+    expected = [[ABS_EDGES[operand] for operand in row] for row in abs_edge_rows()]
+    expected += [[ABS_EDGES[operand]] * model.LANES for operand in ABS_OPERANDS]
+    assert results == expected, "abs edge results differ from the table"
+
+
 # CORDIC CORNERS
 CORNERS = [(-32768, -32768), (-32768, 0), (0, -32768), (32767, 32767), (0, 0), (32767, -32768),
            (-32768, 32767), (1, 0), (0, 1), (-1, 0), (0, -1), (-1, -1), (32767, 0), (0, 32767),
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -76,11 +76,15 @@
         self.assertEqual(model.alu(8, 0x8000, 15), (0xFFFF, None))
         self.assertEqual(model.alu(9, 0xFFFF, 1), (0xFFFF, None))
         self.assertEqual(model.alu(10, 0xFFFF, 1), (1, None))
-        self.assertEqual(model.alu(11, 0x8000, 0), (0x8000, None))
         self.assertEqual(model.alu(11, 0xFFFE, 0), (2, None))
         self.assertEqual(model.alu(15, 0x8000, 0x7FFF), (0xFFFF, None))
         self.assertEqual(model.alu(15, 0x7FFF, 0x8000), (0xFFFF, None))
 
+    def test_abs_saturates(self):
+        edges = {0x8000: 0x7FFF, 0x8001: 0x7FFF, 0x7FFF: 0x7FFF, 0x0000: 0x0000, 0xFFFF: 0x0001}
+        for operand, result in edges.items():
+            self.assertEqual(model.alu(11, operand, 0x8000), (result, None), f"abs of {operand:#06x}")
+
     def test_compares(self):
         self.assertEqual(model.alu(12, 0xFFFF, 0), (1, 1))
         self.assertEqual(model.alu(14, 0xFFFF, 0), (0, 0))
--- a/model/vla_model.py
+++ b/model/vla_model.py
@@ -130,7 +130,8 @@
     if op == 10:
         return max(sa, sb) & MASK16, None
     if op == 11:
-        return abs(sa) & MASK16, None
+        # abs saturates from release 1.1, so -32768 gives 0x7FFF and not 0x8000
+        return min(abs(sa), 0x7FFF), None
     if op == 12:
         bit = int(sa < sb)
         return bit, bit
