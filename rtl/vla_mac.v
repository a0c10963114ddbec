// Lane multiply-accumulate unit with a 40-bit accumulator.
module vla_mac (
  input             clk,
  input             reset,
  input             advance,
  input      [1:0]  trigger,
  input      [15:0] operand_a,
  input      [15:0] operand_b,
  input      [4:0]  shift,
  input             saturate,
  output reg [15:0] result
);

  localparam [1:0] OP_MULTIPLY   = 2'd1;
  localparam [1:0] OP_SUBTRACT   = 2'd3;

  reg [1:0] product_op;
  reg [1:0] accumulate_op;
  reg       readout_pending;

  // TRIGGER PIPELINE
  always @(posedge clk) begin
    if (reset) begin
      product_op <= 2'd0;
      accumulate_op <= 2'd0;
      readout_pending <= 1'b0;
    end else if (advance) begin
      product_op <= trigger;
      accumulate_op <= product_op;
      readout_pending <= accumulate_op != 2'd0;
    end
  end

  // PRODUCT
  // The multiply is split into two 16 x 8 partial products so that the
  // accumulate stage adds three terms instead of finishing a 16 x 16 tree.
  wire signed [15:0] signed_a = operand_a;
  wire signed [8:0]  low_byte = {1'b0, operand_b[7:0]};
  wire signed [7:0]  high_byte = operand_b[15:8];
  wire signed [23:0] low_full = signed_a * low_byte;
  wire signed [23:0] high_full = signed_a * high_byte;

  reg [23:0] product_low;
  reg [23:0] product_high;

  always @(posedge clk) begin
    if (reset) begin
      product_low <= 24'd0;
      product_high <= 24'd0;
    end else if (advance && product_op != 2'd0) begin
      product_low <= low_full;
      product_high <= high_full;
    end
  end

  // ACCUMULATOR
  // Subtraction inverts both partial products and adds two.
  reg [39:0] accumulator;

  wire        subtract = accumulate_op == OP_SUBTRACT;
  wire [39:0] base = accumulate_op == OP_MULTIPLY ? 40'd0 : accumulator;
  wire [39:0] high_term = {{8{product_high[23]}}, product_high, 8'd0} ^ {40{subtract}};
  wire [39:0] low_term = {{16{product_low[23]}}, product_low} ^ {40{subtract}};
  wire [39:0] correction = {38'd0, subtract, 1'b0};
  wire [39:0] sum = base + high_term + low_term + correction;

  always @(posedge clk) begin
    if (reset)
      accumulator <= 40'd0;
    else if (advance && accumulate_op != 2'd0)
      accumulator <= sum;
  end

  // READOUT
  wire signed [39:0] signed_accumulator = accumulator;
  wire        [39:0] shifted = signed_accumulator >>> shift;
  wire               above = !shifted[39] && shifted[38:15] != 24'd0;
  wire               below = shifted[39] && shifted[38:15] != 24'hFFFFFF;

  reg [15:0] readout;

  always @(*) begin
    if (saturate && above)
      readout = 16'h7FFF;
    else if (saturate && below)
      readout = 16'h8000;
    else
      readout = shifted[15:0];
  end

  always @(posedge clk) begin
    if (reset)
      result <= 16'd0;
    else if (advance && readout_pending)
      result <= readout;
  end

endmodule
