--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -880,9 +880,13 @@
     index += 4
 
     # saturating abs, every edge value in every lane
-    abs_edges(case, index, out_rows)
+    absdiff_index = abs_edges(case, index, out_rows)
+
+    # saturating absdiff, every edge pair in every lane
+    absdiff_edges(case, absdiff_index, out_rows)
     lanes, words = run_case(case)
     check_abs_edges(lanes, words, index)
+    check_absdiff_edges(lanes, words, absdiff_index)
     return emit(case, lanes, words, simple_ring(case))
 
 
@@ -931,12 +935,84 @@
 def check_abs_edges(lanes, words, first_bundle):
     """The beats sent from first_bundle on, against the typed-in table."""
     first_beat = (words[first_bundle] >> 128) & 0xFFFF
-    results = [data for data, _ in lanes.beats[first_beat:]]
     expected = [[ABS_EDGES[operand] for operand in row] for row in abs_edge_rows()]
     expected += [[ABS_EDGES[operand]] * model.LANES for operand in ABS_OPERANDS]
+    results = [data for data, _ in lanes.beats[first_beat:first_beat + len(expected)]]
     assert results == expected, "abs edge results differ from the table"
 
 
+# SATURATING ABSDIFF
+# |A - B| above 32767 is 0x7FFF from release 2.1, where release 2.0 gave the low 16 bits. The pairs
+# are (A, B), and the results are typed in, not taken from the model.
+ABSDIFF_EDGES = {
+    (0x7FFF, 0x8000): 0x7FFF,
+    (0x8000, 0x7FFF): 0x7FFF,
+    (0x0000, 0x8000): 0x7FFF,
+    (0xFFFF, 0x7FFF): 0x7FFF,
+    (0x0064, 0x8065): 0x7FFF,
+    (0x8065, 0x0064): 0x7FFF,
+    (0x7FFF, 0x0000): 0x7FFF,
+    (0x0064, 0x8066): 0x7FFE,
+}
+ABSDIFF_PAIRS = list(ABSDIFF_EDGES)
+
+
+def absdiff_edge_rows():
+    """Rows of pairs in which lane L takes every edge pair in turn."""
+    count = len(ABSDIFF_PAIRS)
+    lanes = range(model.LANES)
+    return [[ABSDIFF_PAIRS[(lane + row) % count] for lane in lanes] for row in range(count)]
+
+
+def absdiff_edges(case, index, out_rows):
+    """absdiff of each edge row pair from a tile, then of each edge pair from the immediate.
+
+    Both operands reach the ALU through the read ports, so that the triggers can come in consecutive
+    bundles. Each result is sent from bundle k+2, so a result that landed one bundle early or late
+    is sent in place of its neighbour's.
+    """
+    program = case.program
+    first_row = sum(len(beats) for beats, _, _ in case.tiles)
+    rows = absdiff_edge_rows()
+    count = len(rows)
+    case.tile([[a for a, _ in row] for row in rows] + [[b for _, b in row] for row in rows])
+
+    # A rows, then B rows, into the first registers
+    program[index].set("sm_op", SM_WAIT)
+    tile_rows = [first_row + position for position in range(2 * count)]
+    program[index + 1 + len(tile_rows)].set("sm_op", SM_RELEASE)
+    index = load_registers(program, index + 1, tile_rows, list(range(len(tile_rows))))
+    for position in range(count):
+        program.move(index + position, "alu_a", reg(position))
+        program.move(index + position, "alu_b", reg(count + position))
+        program[index + position].set("alu_op", model.ALU["absdiff"])
+        send_source(program, index + position + 2, SRC_ALU, out_rows())
+    index += count
+
+    # B into the registers after them, A from the immediate
+    for position, (_, operand) in enumerate(ABSDIFF_PAIRS):
+        program.write(index + position, 2 * count + position, SRC_IMM)
+        program.imm(index + position, operand)
+    index += count
+    for position, (operand, _) in enumerate(ABSDIFF_PAIRS):
+        program.move(index + position, "alu_a", SRC_IMM)
+        program.imm(index + position, operand)
+        program.move(index + position, "alu_b", reg(2 * count + position))
+        program[index + position].set("alu_op", model.ALU["absdiff"])
+        send_source(program, index + position + 2, SRC_ALU, out_rows(),
+                    last=int(position == count - 1))
+    return index + count + 4
+
+
+def check_absdiff_edges(lanes, words, first_bundle):
+    """The beats sent from first_bundle on, against the typed-in table."""
+    first_beat = (words[first_bundle] >> 128) & 0xFFFF
+    expected = [[ABSDIFF_EDGES[pair] for pair in row] for row in absdiff_edge_rows()]
+    expected += [[ABSDIFF_EDGES[pair]] * model.LANES for pair in ABSDIFF_PAIRS]
+    results = [data for data, _ in lanes.beats[first_beat:]]
+    assert results == expected, "absdiff edge results differ from the table"
+
+
 # CORDIC CORNERS
 CORNERS = [(-32768, -32768), (-32768, 0), (0, -32768), (32767, 32767), (0, 0), (32767, -32768),
            (-32768, 32767), (1, 0), (0, 1), (-1, 0), (0, -1), (-1, -1), (32767, 0), (0, 32767),
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -77,14 +77,20 @@
         self.assertEqual(model.alu(9, 0xFFFF, 1), (0xFFFF, None))
         self.assertEqual(model.alu(10, 0xFFFF, 1), (1, None))
         self.assertEqual(model.alu(11, 0xFFFE, 0), (2, None))
-        self.assertEqual(model.alu(15, 0x8000, 0x7FFF), (0xFFFF, None))
-        self.assertEqual(model.alu(15, 0x7FFF, 0x8000), (0xFFFF, None))
+        self.assertEqual(model.alu(15, 0xFFFB, 3), (8, None))
+        self.assertEqual(model.alu(15, 0x0064, 0x8066), (0x7FFE, None))
 
     def test_abs_saturates(self):
         edges = {0x8000: 0x7FFF, 0x8001: 0x7FFF, 0x7FFF: 0x7FFF, 0x0000: 0x0000, 0xFFFF: 0x0001}
         for operand, result in edges.items():
             self.assertEqual(model.alu(11, operand, 0x8000), (result, None), f"abs of {operand:#06x}")
 
+    def test_absdiff_saturates(self):
+        edges = {(0x7FFF, 0x8000): 0x7FFF, (0x8000, 0x7FFF): 0x7FFF, (0x0000, 0x8000): 0x7FFF,
+                 (0xFFFF, 0x7FFF): 0x7FFF, (0x0064, 0x8065): 0x7FFF, (0x7FFF, 0x0000): 0x7FFF}
+        for (a, b), result in edges.items():
+            self.assertEqual(model.alu(15, a, b), (result, None), f"absdiff of {a:#06x} and {b:#06x}")
+
     def test_compares(self):
         self.assertEqual(model.alu(12, 0xFFFF, 0), (1, 1))
         self.assertEqual(model.alu(14, 0xFFFF, 0), (0, 0))
--- a/model/vla_model.py
+++ b/model/vla_model.py
@@ -142,7 +142,8 @@
         bit = int(a < b)
         return bit, bit
     if op == 15:
-        return abs(sa - sb) & MASK16, None
+        # absdiff saturates from release 2.1, so a distance above 32767 gives 0x7FFF
+        return min(abs(sa - sb), 0x7FFF), None
     raise ValueError("no ALU trigger")
 
 
--- a/tests/cases/backpressure.beats.hex
+++ b/tests/cases/backpressure.beats.hex
@@ -43,10 +43,10 @@
 0785a785a785a785a785a785a785a785a785a785a785a785a785a785a785a785a
 061995e0f5bb003e12e6ef5c00aed333dcac34495aa5c30c12fd901aacfca2cc5
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
-008523d931ed91afa001e56e93bc114412bb50eb143e43a3320b53738279a8155
+008523d931ed91afa001e56e93bc114412bb50eb143e43a3320b53738279a7fff
 0dbd0e195d9a330358b631ad026366a90ade88ded177c88bcd1199ab843ce4856
 05f923e22a311ddcde713cc9442e0ea731f9729e618531f35bccea2c685cf1b59
-04e9b010f73df824a50b985c94d622913709054f353ce34b507be3d7e3e742e86
+04e9b010f73df7fff50b97fff4d622913709054f353ce34b507be3d7e3e742e86
 1dbd0e195d9a330358b631ad026366a90ade88ded177c88bcd1199ab843ce4856
 09d1e9d1e9d1e9d1e9d1e9d1e9d1e9d1e9d1e9d1e9d1e9d1e9d1e9d1e9d1e9d1e
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
@@ -70,7 +70,7 @@
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
 08442dfb77ab2edf86c70d64464d680e3b27fa40b0f2f97896dd7387ec601530f
 04158415841584158415841584158415841584158415841584158415841584158
-05f390832235a4ada56c921887df444213e6627e386b5223a8ad06dcc1b37994e
+05f390832235a4ada56c921887df444213e6627e37fff223a7fff6dcc1b377fff
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
 00f67ca2bc935d923564408b893ca855f586281e0ba47de9678395c9c5b77d2f4
 05f923e22a311ddcde713cc9442e0ea731f9729e618531f35bccea2c685cf1b59
@@ -121,7 +121,7 @@
 0b6d3719770a1808ffdb0b0243b362ccbffce294c61b386021fa5040802e37a60
 08442dfb77ab2edf86c70d64464d680e3b27fa40b0f2f97896dd7387ec601530f
 03e0b602df8a1de2cc97d3954480dd94ed5546d73b20f2ff49317a36c4a05379c
-09de3bf533d8e02d22c5546d44a34a2a189a77f587ef6781402871c8f7b1a1a70
+07fff7fff3d8e02d22c5546d44a347fff7fff7f587ef6781402871c8f7b1a1a70
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
 03e0b602df8a1de2cc97d3954480dd94ed5546d73b20f2ff49317a36c4a05379c
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
@@ -195,7 +195,7 @@
 040f040f040f040f040f040f040f040f040f040f040f040f040f040f040f040f0
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
 0dbd0e195d9a330358b631ad026366a90ade88ded177c88bcd1199ab843ce4856
-05cb105aa20d2485254411f007b6c41993bde255b842d24c288486b4418af96c6
+05cb105aa20d2485254411f007b6c41993bde255b7fff24c27fff6b4418af7fff
 0fe55fe55fe55fe55fe55fe55fe55fe55fe55fe55fe55fe55fe55fe55fe55fe55
 08442dfb77ab2edf86c70d64464d680e3b27fa40b0f2f97896dd7387ec601530f
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
@@ -220,7 +220,7 @@
 03488315b0cd2bd152bcc61d1a21ad76ce9ea47b933e136bc700115d302c5ea52
 08442dfb77ab2edf86c70d64464d680e3b27fa40b0f2f97896dd7387ec601530f
 0bf4c3d31a054b0a9574244d94b486d6a05deeb69d6ba4691554ae68be2917ab0
-019db18a2d925ae9a4e6b56bd4b1c22854066a2bdac0c6adbca5f15932b023ae7
+019db18a27fff7fff4e6b56bd4b1c228540667fff7fff6adb7fff15932b023ae7
 0dbd0e195d9a330358b631ad026366a90ade88ded177c88bcd1199ab843ce4856
 00f67ca2bc935d923564408b893ca855f586281e0ba47de9678395c9c5b77d2f4
 18b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
@@ -249,7 +249,7 @@
 0bc44bc44bc44bc44bc44bc44bc44bc44bc44bc44bc44bc44bc44bc44bc44bc44
 0b9cfb9cfb9cfb9cfb9cfb9cfb9cfb9cfb9cfb9cfb9cfb9cfb9cfb9cfb9cfb9cf
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
-02d4412c5891130a4a5c3845316be23fe02ff17093400618a65c870175e846566
+02d4412c57fff30a47fff7fff16be23fe02ff17093400618a65c870175e846566
 01b5985cfa2c6bcce1f35185329e61f97ea7342e0cc94e713ddcda3113e225f92
 08442dfb77ab2edf86c70d64464d680e3b27fa40b0f2f97896dd7387ec601530f
 05c9dc713e40afe12607959976b2a60db2bb784240dd828571f11e4557f66a0d6
@@ -279,7 +279,7 @@
 03e0b602df8a1de2cc97d3954480dd94ed5546d73b20f2ff49317a36c4a05379c
 08d36ec930848f162eb2efff01172e568316caa063194070f9f3931ecdbc75c11
 08442dfb77ab2edf86c70d64464d680e3b27fa40b0f2f97896dd7387ec601530f
-0248f3ace56833f9d39694e2b5fad33a37fa707bf7fcf554a128c80272a02aa4c
+0248f3ace56833f9d39694e2b5fad33a37fa707bf7fcf554a128c7fff2a027fff
 00f67ca2bc935d923564408b893ca855f586281e0ba47de9678395c9c5b77d2f4
 0dbd0e195d9a330358b631ad026366a90ade88ded177c88bcd1199ab843ce4856
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
@@ -366,7 +366,7 @@
 05f923e22a311ddcde713cc9442e0ea731f9729e618531f35bccea2c685cf1b59
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
 08442dfb77ab2edf86c70d64464d680e3b27fa40b0f2f97896dd7387ec601530f
-0be519ce101d03c8c45d22b53a19f49327e5688a577127df41b8d01851b727a18
+07fff7fff01d03c8c45d22b537fff49327e567fff77127df41b8d01851b727a18
 1d923564408b893ca855f586281e0ba47de9678395c9c5b77d2f40f67ca2bc935
 061995e0f5bb003e12e6ef5c00aed333dcac34495aa5c30c12fd901aacfca2cc5
 00f67ca2bc935d923564408b893ca855f586281e0ba47de9678395c9c5b77d2f4
@@ -376,7 +376,7 @@
 05fa25fa25fa25fa25fa25fa25fa25fa25fa25fa25fa25fa25fa25fa25fa25fa2
 0dbd0e195d9a330358b631ad026366a90ade88ded177c88bcd1199ab843ce4856
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
-0200d255e182999980ad154d4929fbf71ccef2f3c22e41e41648400d60e38ca57
+0200d255e18297fff0ad154d47fff7fff7fff2f3c22e41e41648400d60e387fff
 08b25159cb38734db3a34defcf71c05bcea1d25ebb568491f15ee64e29d7681fb
 0c1554e3210ce8bbc9d2940149996a231c6e0604f44ea4301ca821711d25dd143
 086f9c78ed773b667b52e75b14b26eaf7f349e7a8bf11dcf23f494898076766eb
--- a/tests/cases/flags.beats.hex
+++ b/tests/cases/flags.beats.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py; do not edit
-0000000000000000000000000000000000000000000000000000000000000003e
+0000000000000000000000000000000000000000000000000000000000000004e
 00000000000000000000000000000000000000000000000000000000000000000
 00000000000000000000000000000000000000000000000000000000000000000
 00001000100010001000100010001000100010001000100010001000100010001
@@ -62,3 +62,19 @@
 07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
 00000000000000000000000000000000000000000000000000000000000000000
 10001000100010001000100010001000100010001000100010001000100010001
+07ffe7fff7fff7fff7fff7fff7fff7fff7ffe7fff7fff7fff7fff7fff7fff7fff
+07fff7ffe7fff7fff7fff7fff7fff7fff7fff7ffe7fff7fff7fff7fff7fff7fff
+07fff7fff7ffe7fff7fff7fff7fff7fff7fff7fff7ffe7fff7fff7fff7fff7fff
+07fff7fff7fff7ffe7fff7fff7fff7fff7fff7fff7fff7ffe7fff7fff7fff7fff
+07fff7fff7fff7fff7ffe7fff7fff7fff7fff7fff7fff7fff7ffe7fff7fff7fff
+07fff7fff7fff7fff7fff7ffe7fff7fff7fff7fff7fff7fff7fff7ffe7fff7fff
+07fff7fff7fff7fff7fff7fff7ffe7fff7fff7fff7fff7fff7fff7fff7ffe7fff
+07fff7fff7fff7fff7fff7fff7fff7ffe7fff7fff7fff7fff7fff7fff7fff7ffe
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+07fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
+17ffe7ffe7ffe7ffe7ffe7ffe7ffe7ffe7ffe7ffe7ffe7ffe7ffe7ffe7ffe7ffe
--- a/tests/cases/flags.bundles.hex
+++ b/tests/cases/flags.bundles.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py; do not edit
-00000000000000000000000000000000000001b4
+00000000000000000000000000000000000001e4
 0000000000000000000000000000000000050000
 0000000000000000000000000000000000010000
 0000000000000000000000000000000000010080
@@ -436,3 +436,51 @@
 0060003b0000000000000000000000000103a500
 0060003c0000000000000000000000000103a580
 0060003d0000000000000000000000000003a602
+0060003e00000000000000000000000000000000
+0060003e00000000000000000000000000050000
+0060003e00000000000000000000000000010780
+0060003e00000000000000000000000000010800
+0060003e00000000000000000000000000010880
+0060003e00000000002800000000000000010900
+0060003e00000000002820000000000000010980
+0060003e00000000002840000000000000010a00
+0060003e00000000002860000000000000010a80
+0060003e00000000002880000000000000010b00
+0060003e000000000028a0000000000000010b80
+0060003e000000000028c0000000000000010c00
+0060003e000000000028e0000000000000010c80
+0060003e00000000002900000000000000010d00
+0060003e00000000002920000000000000010d80
+0060003e00000000002940000000000000010e00
+0060003e00000000002960000000000000010e80
+0060003e00000000002980000000000000010f00
+0060003e000000000029a0000000000000060000
+0060003e000000000029c0000000000000000000
+0060003e000000000029e0000000000000000000
+0060003e00000000020000001e24000000000000
+0060003e000000000a4000001e24000000000000
+0060003e00000000128000001e24000001000000
+0060003e000000001ac000001e2400000103a680
+0060003f00000000230000001e2400000103a700
+00600040000000002b4000001e2400000103a780
+0060004100000000338000001e2400000103a800
+00600042000000003bc000001e2400000103a880
+0060004300000000000e1000000000000103a900
+0060004400000000000e2fffe00000000103a980
+0060004500000000000e5000000000000003aa00
+0060004600000000000e6fffe000000000000000
+0060004600000000000e900ca000000000000000
+0060004600000000000ea00c8000000000000000
+0060004600000000000ec0000000000000000000
+0060004600000000000ef00cc000000000000000
+006000460000000080000ffffe62000000000000
+0060004600000000880010001e62000000000000
+0060004600000000900000001e62000001000000
+006000460000000098001ffffe6200000103aa80
+0060004700000000a000000c9e6200000103ab00
+0060004800000000a800100cbe6200000103ab80
+0060004900000000b0000ffffe6200000103ac00
+0060004a00000000b800000c9e6200000103ac80
+0060004b0000000000000000000000000103ad00
+0060004c0000000000000000000000000103ad80
+0060004d0000000000000000000000000003ae02
--- a/tests/cases/flags.tiles.hex
+++ b/tests/cases/flags.tiles.hex
@@ -1,5 +1,5 @@
 // generated by model/gen_cases.py; do not edit
-00000000000000000000000000000000000000000000000000000000000000000040000f
+00000000000000000000000000000000000000000000000000000000000000000040001f
 0000000031c1ad0dd37e800009ab9a7a5c0353c2e7daf307e881444ab351de4fb99d1ce0
 000000005b2926008000da36421da5ceda2cdbff49996dfb11696dc0fd842381d48b2e85
 00000000a256624fff2277baafbca64d73b09b26a616194b25d9b7f28000bb4aba2c3810
@@ -15,3 +15,19 @@
 000000007fff80018000ffff00007fff80018000ffff00007fff80018000ffff00007fff
 0000000000007fff80018000ffff00007fff80018000ffff00007fff80018000ffff0000
 00000001ffff00007fff80018000ffff00007fff80018000ffff00007fff80018000ffff
+0000000000647fff80650064ffff000080007fff00647fff80650064ffff000080007fff
+000000007fff00647fff80650064ffff000080007fff00647fff80650064ffff00008000
+0000000080007fff00647fff80650064ffff000080007fff00647fff80650064ffff0000
+00000000000080007fff00647fff80650064ffff000080007fff00647fff80650064ffff
+00000000ffff000080007fff00647fff80650064ffff000080007fff00647fff80650064
+000000000064ffff000080007fff00647fff80650064ffff000080007fff00647fff8065
+0000000080650064ffff000080007fff00647fff80650064ffff000080007fff00647fff
+000000007fff80650064ffff000080007fff00647fff80650064ffff000080007fff0064
+0000000080660000006480657fff80007fff800080660000006480657fff80007fff8000
+00000000800080660000006480657fff80007fff800080660000006480657fff80007fff
+000000007fff800080660000006480657fff80007fff800080660000006480657fff8000
+0000000080007fff800080660000006480657fff80007fff800080660000006480657fff
+000000007fff80007fff800080660000006480657fff80007fff80008066000000648065
+0000000080657fff80007fff800080660000006480657fff80007fff8000806600000064
+00000000006480657fff80007fff800080660000006480657fff80007fff800080660000
+000000010000006480657fff80007fff800080660000006480657fff80007fff80008066
--- a/tests/cases/random1.beats.hex
+++ b/tests/cases/random1.beats.hex
@@ -1,7 +1,7 @@
 // generated by model/gen_cases.py; do not edit
 000000000000000000000000000000000000000000000000000000000000000bc
-089ba615dad24512a10de33f53814109c9af75e90515bd829fa636752216aa6c9
-089ba615dad24512a10de33f53814109c9af75e90515bd829fa636752216aa6c9
+07fff615d7fff512a10de33f53814109c7fff5e90515b7fff7fff6752216a7fff
+07fff615d7fff512a10de33f53814109c7fff5e90515b7fff7fff6752216a7fff
 07fff80007fff7fff80007fff7fff80007fff80007fff7fff7fff7fff80007fff
 07fff80007fff7fff80007fff7fff80007fff80007fff7fff7fff7fff80007fff
 07fff80007fff7fff80007fff7fff80007fff80007fff7fff7fff7fff80007fff
--- a/tests/cases/random1.flags.hex
+++ b/tests/cases/random1.flags.hex
@@ -2,7 +2,7 @@
 00069
 0287b
 017c7
-0ffff
+039fb
 0ffff
 0f1c4
 0ffff
@@ -38,7 +38,7 @@
 05715
 00000
 0a8ea
-00000
+05715
 00000
 00000
 0a3fc
--- a/tests/cases/random2.beats.hex
+++ b/tests/cases/random2.beats.hex
@@ -1,7 +1,7 @@
 // generated by model/gen_cases.py; do not edit
 000000000000000000000000000000000000000000000000000000000000000c7
-0caad210e233f0beb48ef099703b90a688573bfb2253222164c6836445164c00f
-0caad210e233f0beb48ef099703b90a688573bfb2253222164c6836445164c00f
+07fff210e233f0beb48ef099703b90a687fff7fff253222164c68364451647fff
+07fff210e233f0beb48ef099703b90a687fff7fff253222164c68364451647fff
 0f9540f8bfee2fdc90885177a0d7efdd6ff1c03b3009302a9093a0b150674010e
 0f2a91f16fdc5fb92110a2ef51afdfbacfe380767012705531275162a0ce9021c
 0ebfd2ea1fca8f95c19904670287bf982fd540b1b01bb07fd1baf213f135d032b
@@ -55,7 +55,7 @@
 00000000000000000000000000000000000000000000000000000000000000000
 00000000000000000000000000000000000000000000000000000000000000000
 00000000000000000000000000000000000000000000000000000000000000000
-1caad210e233f0beb48ef099703b90a688573bfb2253222164c6836445164c00f
+17fff210e233f0beb48ef099703b90a687fff7fff253222164c68364451647fff
 14831c98c483bfb4fcb84ad2d608f576a0675207a714891fa6d418f3f38047e56
 04831c98c483bfb4fcb84ad2d608f576a0675207a714891fa6d418f3f38047e56
 03edbd8ba3af1ef8f1ff3c00b8b1675bdf3f1b7487cdfc1eb1e12f1f3417eba95
@@ -91,8 +91,8 @@
 16e540fbb1bf970469eda1a018a48152ca10f34482667b39542221bb9326662af
 10000000000000000000000000000000000000000000000000000000000000000
 16e540fbb1bf970469eda1a018a48152ca10f34482667b39542221bb9326662af
-0caad210e233f0beb48ef099703b90a688573bfb2253222164c6836445164c00f
-020dbca261c73c97fb0e224acd57e1341bf5d0cff1ebbbd231260e1d3d7c606e5
+07fff210e233f0beb48ef099703b90a687fff7fff253222164c68364451647fff
+020db7fff1c737fff7fff24ac7fff13417fff0cff1ebb7fff12607fff7fff06e5
 0fc3ceaf5a4ac4562b4856571eee3dc1a776106eb3f8e9fc7dc1e1cc001b13148
 14000c000c000c000c000c000c00040004000c000c000c000c000400040004000
 00000000000000000000000000000000000000000000000000000000000000000
@@ -110,7 +110,7 @@
 10000000000000000000000000000000000000000000000000000000000000000
 1fc3ceaf5a4ac4562b4856571eee3dc1a776106eb3f8e9fc7dc1e1cc001b13148
 00000000000000000000000000000000000000000000000000000000000000000
-0caad210e233f0beb48ef099703b90a688573bfb2253222164c6836445164c00f
+07fff210e233f0beb48ef099703b90a687fff7fff253222164c68364451647fff
 10000000000000000000000000000000000000000000000000000000000000000
 00000000000000000000000000000000000000000000000000000000000000000
 10000000000000000000000000000000000000000000000000000000000000000
@@ -119,8 +119,8 @@
 0c000c000c000c000c000c000c000c000c000c000c000c000c000c000c000c000
 1c000c000c000c000c000c000c000c000c000c000c000c000c000c000c000c000
 1c000c000c000c000c000c000c000c000c000c000c000c000c000c000c000c000
-1caad210e233f0beb48ef099703b90a688573bfb2253222164c6836445164c00f
-1caad210e233f0beb48ef099703b90a688573bfb2253222164c6836445164c00f
+17fff210e233f0beb48ef099703b90a687fff7fff253222164c68364451647fff
+17fff210e233f0beb48ef099703b90a687fff7fff253222164c68364451647fff
 1fc3ceaf5a4ac4562b4856571eee3dc1a776106eb3f8e9fc7dc1e1cc001b13148
 10000000000000000000000000000000000000000000000000000000000000000
 14000c000c000c000c000c000c00040004000c000c000c000c000400040004000
@@ -134,7 +134,7 @@
 026de26de26de26de26de26de26de26de26de26de26de26de26de26de26de26de
 00000000000000000000000000000000000000000000000000000000000000000
 00000000000000000000000000000000000000000000000000000000000000000
-1a6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6de
+17fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
 00000000000000000000000000000000000000000000000000000000000000000
 10000000000000000000000000000000000000000000000000000000000000000
 17abe69398596f57cc95c5733cd8abfbaf6055e9b26b9dd1f58e3ce4e94065c5e
@@ -159,7 +159,7 @@
 04d9e991ed225b8aa14aff09d1ddf14c4814752bdf7d9487661fa3f09858b66bf
 18400840084008400840084008400840084008400840084008400840084008400
 08400840084008400840084008400840084008400840084008400840084008400
-0caad210e233f0beb48ef099703b90a688573bfb2253222164c6836445164c00f
+07fff210e233f0beb48ef099703b90a687fff7fff253222164c68364451647fff
 03edbd8ba3af1ef8f1ff3c00b8b1675bdf3f1b7487cdfc1eb1e12f1f3417eba95
 10000000000000000000000000000000000000000000000000000000000000000
 10000000000000000000000000000000000000000000000000000000000000000
@@ -177,14 +177,14 @@
 10000000000000000000000000000000000000000000000000000000000000000
 00000000000000000000000000000000000000000000000000000000000000000
 04b194b194b194b194b194b194b194b194b194b194b194b194b194b194b194b19
-0caad210e233f0beb48ef099703b90a688573bfb2253222164c6836445164c00f
+07fff210e233f0beb48ef099703b90a687fff7fff253222164c68364451647fff
 00000000000000000000000000000000000000000000000000000000000000000
 00000000000000000000000000000000000000000000000000000000000000000
 1b4401fdd5b33d5557048db13619ad08837c13c58bb28159b28c08363820777cd
 00000000000000000000000000000000000000000000000000000000000000000
 10000000000000000000000000000000000000000000000000000000000000000
 10000000000000000000000000000000000000000000000000000000000000000
-1a6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6de
+17fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
 10000000000000000000000000000000000000000000000000000000000000000
 10000000000000000000000000000000000000000000000000000000000000000
 1b4401fdd5b33d5557048db13619ad08837c13c58bb28159b28c08363820777cd
@@ -194,8 +194,8 @@
 00000000000000000000000000000000000000000000000000000000000000000
 00000000000000000000000000000000000000000000000000000000000000000
 10000000000000000000000000000000000000000000000000000000000000000
-18000000000000000000000000000000080008000000000000000000000008000
-1a6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6dea6de
+10000000000000000000000000000000000000000000000000000000000000000
+17fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff7fff
 045c73cc8706fb0deac698f399097322edbc5c417c89fe834b3fb9e8522e2ac7f
 0e478d97de3a87eb5be30fd3108e25b76d4f6dc40761b5c5b2f297d6368a9cdab
 10000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases/resets1.beats.hex
+++ b/tests/cases/resets1.beats.hex
@@ -102,7 +102,7 @@
 1a10323d41ec33fc5d1b31d51d6e500453e2203e3e1734eeb7efab9297c281b62
 00000308e3e9c24b700000000000000000000105000000000534f46dc632426c0
 11796179617961796179617961796179617961796179617961796179617961796
-04cdda67363e7ae0d4ec44f16ae0db60051f3713cbbaf868b956b625b4b467469
+04cdda67363e7ae0d4ec44f16ae0db60051f3472ebbafac7db975477f45454f16
 0bdec983641a68a5de9b8abcf88f0ad68cff984cb7c75a28fccc97c5015352ae8
 0d6e500453e2203e3e1734eeb7efab9297c281b62a10323d41ec33fc5d1b31d51
 0bdec983641a68a5de9b8abcf88f0ad68cff984cb7c75a28fccc97c5015352ae8
--- a/tests/cases/resets1.flags.hex
+++ b/tests/cases/resets1.flags.hex
@@ -38,6 +38,6 @@
 02047
 00000
 0ffff
-07d6b
+07d7d
 00000
 02cc0
