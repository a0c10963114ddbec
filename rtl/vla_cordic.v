// Lane vectoring CORDIC with eight iterations, two per cycle.
module vla_cordic (
  input             clk,
  input             reset,
  input             advance,
  input             trigger,
  input      [15:0] operand_x,
  input      [15:0] operand_y,
  output reg [15:0] magnitude,
  output reg [15:0] angle
);

  // TRIGGER
  reg [1:0] busy;
  reg       start;

  wire accept = trigger && busy == 2'd0;

  always @(posedge clk) begin
    if (reset) begin
      busy <= 2'd0;
      start <= 1'b0;
    end else if (advance) begin
      start <= accept;
      if (accept)
        busy <= 2'd3;
      else if (busy != 2'd0)
        busy <= busy - 2'd1;
    end
  end

  // FOLD
  wire [15:0] negated_x = 16'd0 - operand_x;
  wire [15:0] negated_y = 16'd0 - operand_y;
  wire [15:0] absolute_x = operand_x[15] ? negated_x : operand_x;
  wire [15:0] absolute_y = operand_y[15] ? negated_y : operand_y;
  wire        swap = absolute_y > absolute_x;
  wire [15:0] fold_x = swap ? absolute_y : absolute_x;
  wire [15:0] fold_y = swap ? absolute_x : absolute_y;

  reg       fold_valid;
  reg [2:0] fold_quadrant;

  always @(posedge clk) begin
    if (reset) begin
      fold_valid <= 1'b0;
      fold_quadrant <= 3'd0;
    end else if (advance) begin
      fold_valid <= start;
      if (start)
        fold_quadrant <= {swap, operand_x[15], operand_y[15]};
    end
  end

  // ITERATIONS
  // One stage runs iterations 2p+1 and 2p+2 in pass p, for four passes.
  // The folded vector is loaded straight into the iteration registers, which
  // keeps the load select off the two chained iterations. The last pass is
  // copied to the final registers because the next vector can load on the
  // same edge.
  reg [3:0]  pass_done;
  reg [20:0] iterate_x;
  reg [20:0] iterate_y;
  reg [19:0] iterate_z;
  reg [2:0]  iterate_quadrant;
  reg [19:0] final_x;
  reg [14:0] final_z;         // bits 18 to 4 of the angle

  wire       iterating = fold_valid || pass_done[2:0] != 3'd0;

  wire signed [20:0] x0 = iterate_x;
  wire signed [20:0] y0 = iterate_y;
  wire        [19:0] z0 = iterate_z;

  // Pass p is selected one-hot by fold_valid and pass_done, which never
  // overlap because a vector is accepted at most every fourth advance.
  wire [3:0] pass_select = {pass_done[2:0], fold_valid};

  // Shifts are taken apart from the selects to keep them arithmetic.
  wire signed [20:0] x0_by1 = x0 >>> 1;
  wire signed [20:0] x0_by3 = x0 >>> 3;
  wire signed [20:0] x0_by5 = x0 >>> 5;
  wire signed [20:0] x0_by7 = x0 >>> 7;
  wire signed [20:0] y0_by1 = y0 >>> 1;
  wire signed [20:0] y0_by3 = y0 >>> 3;
  wire signed [20:0] y0_by5 = y0 >>> 5;
  wire signed [20:0] y0_by7 = y0 >>> 7;

  wire [20:0] x0_shifted = {21{pass_select[0]}} & x0_by1 | {21{pass_select[1]}} & x0_by3
                         | {21{pass_select[2]}} & x0_by5 | {21{pass_select[3]}} & x0_by7;
  wire [20:0] y0_shifted = {21{pass_select[0]}} & y0_by1 | {21{pass_select[1]}} & y0_by3
                         | {21{pass_select[2]}} & y0_by5 | {21{pass_select[3]}} & y0_by7;
  wire [19:0] first_atan = {20{pass_select[0]}} & 20'h12E40 | {20{pass_select[1]}} & 20'h05111
                         | {20{pass_select[2]}} & 20'h0145D | {20{pass_select[3]}} & 20'h00518;

  wire        first_up = !y0[20];
  wire [20:0] x1 = first_up ? x0 + y0_shifted : x0 - y0_shifted;
  wire [20:0] y1 = first_up ? y0 - x0_shifted : y0 + x0_shifted;
  wire [19:0] z1 = first_up ? z0 + first_atan : z0 - first_atan;

  wire signed [20:0] x1_signed = x1;
  wire signed [20:0] y1_signed = y1;

  wire signed [20:0] x1_by2 = x1_signed >>> 2;
  wire signed [20:0] x1_by4 = x1_signed >>> 4;
  wire signed [20:0] x1_by6 = x1_signed >>> 6;
  wire signed [20:0] x1_by8 = x1_signed >>> 8;
  wire signed [20:0] y1_by2 = y1_signed >>> 2;
  wire signed [20:0] y1_by4 = y1_signed >>> 4;
  wire signed [20:0] y1_by6 = y1_signed >>> 6;
  wire signed [20:0] y1_by8 = y1_signed >>> 8;

  wire [20:0] x1_shifted = {21{pass_select[0]}} & x1_by2 | {21{pass_select[1]}} & x1_by4
                         | {21{pass_select[2]}} & x1_by6 | {21{pass_select[3]}} & x1_by8;
  wire [20:0] y1_shifted = {21{pass_select[0]}} & y1_by2 | {21{pass_select[1]}} & y1_by4
                         | {21{pass_select[2]}} & y1_by6 | {21{pass_select[3]}} & y1_by8;
  wire [19:0] second_atan = {20{pass_select[0]}} & 20'h09FB4 | {20{pass_select[1]}} & 20'h028B1
                         | {20{pass_select[2]}} & 20'h00A2F | {20{pass_select[3]}} & 20'h0028C;

  wire        second_up = !y1[20];
  wire [20:0] x2 = second_up ? x1 + y1_shifted : x1 - y1_shifted;
  wire [20:0] y2 = second_up ? y1 - x1_shifted : y1 + x1_shifted;
  wire [19:0] z2 = second_up ? z1 + second_atan : z1 - second_atan;

  always @(posedge clk) begin
    if (reset) begin
      pass_done <= 4'd0;
      iterate_x <= 21'd0;
      iterate_y <= 21'd0;
      iterate_z <= 20'd0;
      iterate_quadrant <= 3'd0;
      final_x <= 20'd0;
      final_z <= 15'd0;
    end else if (advance) begin
      pass_done <= {pass_done[2:0], fold_valid};
      if (start) begin
        iterate_x <= {1'b0, fold_x, 4'd0};
        iterate_y <= {1'b0, fold_y, 4'd0};
        iterate_z <= 20'd0;
      end else if (iterating) begin
        iterate_x <= x2;
        iterate_y <= y2;
        iterate_z <= z2;
      end
      if (pass_done[2]) begin
        final_x <= x2[19:0];
        final_z <= z2[18:4];
      end
      if (fold_valid)
        iterate_quadrant <= fold_quadrant;
    end
  end

  // GAIN A AND B
  wire [19:0] radius = final_x;
  wire [19:0] gain_a = radius - {3'd0, radius[19:3]};
  wire [19:0] gain_b_next = gain_a - {6'd0, gain_a[19:6]};

  // A folded angle just below zero shows as bits 14 and 13 set, and is clamped to 0.
  wire [13:0] folded_angle = final_z[14] && final_z[13] ? 14'd0 : final_z[13:0];

  reg        gain_valid;
  reg [19:0] gain_b;
  reg [13:0] gain_angle;
  reg [2:0]  gain_quadrant;

  always @(posedge clk) begin
    if (reset) begin
      gain_valid <= 1'b0;
      gain_b <= 20'd0;
      gain_angle <= 14'd0;
      gain_quadrant <= 3'd0;
    end else if (advance) begin
      gain_valid <= pass_done[3];
      if (pass_done[3]) begin
        gain_b <= gain_b_next;
        gain_angle <= folded_angle;
        gain_quadrant <= iterate_quadrant;
      end
    end
  end

  // GAIN C AND ANGLE RESTORE
  wire [19:0] gain_c = gain_b - {9'd0, gain_b[19:9]};
  wire [15:0] angle_octant = {2'b00, gain_angle};
  wire [15:0] angle_swapped = gain_quadrant[2] ? 16'h4000 - angle_octant : angle_octant;
  wire [15:0] angle_half = gain_quadrant[1] ? 16'h8000 - angle_swapped : angle_swapped;
  wire [15:0] angle_turn = gain_quadrant[0] ? 16'h0000 - angle_half : angle_half;

  always @(posedge clk) begin
    if (reset) begin
      magnitude <= 16'd0;
      angle <= 16'd0;
    end else if (advance && gain_valid) begin
      magnitude <= gain_c[19:4];
      angle <= angle_turn;
    end
  end

endmodule
