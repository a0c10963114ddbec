--- a/rtl/vla_alu.v
+++ b/rtl/vla_alu.v
@@ -42,6 +42,7 @@
   wire        [16:0] difference = {operand_a[15], operand_a} - {operand_b[15], operand_b};
   wire        [15:0] reverse_difference = operand_b - operand_a;
   wire        [15:0] negated_a = 16'd0 - operand_a;
+  wire               most_negative = operand_a == 16'h8000;
 
   wire less_signed = difference[16];
   wire less_unsigned = operand_a < operand_b;
@@ -62,7 +63,7 @@
       OP_SRA:     value = signed_a >>> amount;
       OP_MIN:     value = less_signed ? operand_a : operand_b;
       OP_MAX:     value = less_signed ? operand_b : operand_a;
-      OP_ABS:     value = operand_a[15] ? negated_a : operand_a;
+      OP_ABS:     value = most_negative ? 16'h7fff : operand_a[15] ? negated_a : operand_a;
       OP_LT:      value = {15'd0, less_signed};
       OP_EQ:      value = {15'd0, equal};
       OP_LTU:     value = {15'd0, less_unsigned};
