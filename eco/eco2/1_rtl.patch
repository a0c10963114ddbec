--- a/rtl/vla_alu.v
+++ b/rtl/vla_alu.v
@@ -43,6 +43,7 @@
   wire        [15:0] reverse_difference = operand_b - operand_a;
   wire        [15:0] negated_a = 16'd0 - operand_a;
   wire               most_negative = operand_a == 16'h8000;
+  wire        [15:0] distance = difference[16] ? reverse_difference : difference[15:0];
 
   wire less_signed = difference[16];
   wire less_unsigned = operand_a < operand_b;
@@ -67,7 +68,7 @@
       OP_LT:      value = {15'd0, less_signed};
       OP_EQ:      value = {15'd0, equal};
       OP_LTU:     value = {15'd0, less_unsigned};
-      OP_ABSDIFF: value = difference[16] ? reverse_difference : difference[15:0];
+      OP_ABSDIFF: value = distance[15] ? 16'h7fff : distance;
       default:    value = 16'd0;
     endcase
   end
