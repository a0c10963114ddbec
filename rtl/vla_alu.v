// Lane ALU with its trigger register and result register.
module vla_alu (
  input             clk,
  input             reset,
  input             advance,
  input      [3:0]  trigger,
  input      [15:0] operand_a,
  input      [15:0] operand_b,
  output reg [15:0] result,
  output reg        compare
);

  localparam [3:0] OP_ADD     = 4'd1;
  localparam [3:0] OP_SUB     = 4'd2;
  localparam [3:0] OP_AND     = 4'd3;
  localparam [3:0] OP_OR      = 4'd4;
  localparam [3:0] OP_XOR     = 4'd5;
  localparam [3:0] OP_SHL     = 4'd6;
  localparam [3:0] OP_SHR     = 4'd7;
  localparam [3:0] OP_SRA     = 4'd8;
  localparam [3:0] OP_MIN     = 4'd9;
  localparam [3:0] OP_MAX     = 4'd10;
  localparam [3:0] OP_ABS     = 4'd11;
  localparam [3:0] OP_LT      = 4'd12;
  localparam [3:0] OP_EQ      = 4'd13;
  localparam [3:0] OP_LTU     = 4'd14;
  localparam [3:0] OP_ABSDIFF = 4'd15;

  reg [3:0] opcode;

  // TRIGGER
  always @(posedge clk) begin
    if (reset)
      opcode <= 4'd0;
    else if (advance)
      opcode <= trigger;
  end

  // ARITHMETIC
  wire signed [15:0] signed_a = operand_a;
  wire        [3:0]  amount = operand_b[3:0];
  wire        [16:0] difference = {operand_a[15], operand_a} - {operand_b[15], operand_b};
  wire        [15:0] reverse_difference = operand_b - operand_a;
  wire        [15:0] negated_a = 16'd0 - operand_a;
  wire               most_negative = operand_a == 16'h8000;
  wire        [15:0] distance = difference[16] ? reverse_difference : difference[15:0];

  // The distance exceeds 32767 only where the signs differ, and then where
  // the low bits of the non-negative operand are at least those of the other:
  // with a >= 0 > b, a - b = a[14:0] - b[14:0] + 32768. The comparisons run
  // beside the subtractors, so the saturation select is ready with them and
  // not behind bit 15 of the distance.
  wire               low_a_at_least_b = operand_a[14:0] >= operand_b[14:0];
  wire               low_b_at_least_a = operand_b[14:0] >= operand_a[14:0];
  wire               distance_saturates = (operand_b[15] & ~operand_a[15] & low_a_at_least_b)
                                        | (operand_a[15] & ~operand_b[15] & low_b_at_least_a);

  wire less_signed = difference[16];
  wire less_unsigned = operand_a < operand_b;
  wire equal = operand_a == operand_b;

  // RESULT
  reg [15:0] value;

  always @(*) begin
    case (opcode)
      OP_ADD:     value = operand_a + operand_b;
      OP_SUB:     value = difference[15:0];
      OP_AND:     value = operand_a & operand_b;
      OP_OR:      value = operand_a | operand_b;
      OP_XOR:     value = operand_a ^ operand_b;
      OP_SHL:     value = operand_a << amount;
      OP_SHR:     value = operand_a >> amount;
      OP_SRA:     value = signed_a >>> amount;
      OP_MIN:     value = less_signed ? operand_a : operand_b;
      OP_MAX:     value = less_signed ? operand_b : operand_a;
      OP_ABS:     value = most_negative ? 16'h7fff : operand_a[15] ? negated_a : operand_a;
      OP_LT:      value = {15'd0, less_signed};
      OP_EQ:      value = {15'd0, equal};
      OP_LTU:     value = {15'd0, less_unsigned};
      OP_ABSDIFF: value = distance_saturates ? 16'h7fff : distance;
      default:    value = 16'd0;
    endcase
  end

  always @(*) begin
    case (opcode)
      OP_LT:   compare = less_signed;
      OP_EQ:   compare = equal;
      default: compare = less_unsigned;
    endcase
  end

  always @(posedge clk) begin
    if (reset)
      result <= 16'd0;
    else if (advance && opcode != 4'd0)
      result <= value;
  end

endmodule
