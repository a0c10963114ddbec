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

  reg        fold_valid;
  reg [15:0] fold_x;
  reg [15:0] fold_y;
  reg [2:0]  fold_quadrant;

  always @(posedge clk) begin
    if (reset) begin
      fold_valid <= 1'b0;
      fold_x <= 16'd0;
      fold_y <= 16'd0;
      fold_quadrant <= 3'd0;
    end else if (advance) begin
      fold_valid <= start;
      if (start) begin
        fold_x <= swap ? absolute_y : absolute_x;
        fold_y <= swap ? absolute_x : absolute_y;
        fold_quadrant <= {swap, operand_x[15], operand_y[15]};
      end
    end
  end

  // ITERATIONS
  // One stage runs iterations 2p+1 and 2p+2 in pass p, for four passes.
  reg [3:0]  pass_done;
  reg [20:0] iterate_x;
  reg [20:0] iterate_y;
  reg [19:0] iterate_z;
  reg [2:0]  iterate_quadrant;

  wire       iterating = fold_valid || pass_done[2:0] != 3'd0;
  wire [1:0] pass = {pass_done[1] || pass_done[2], pass_done[0] || pass_done[2]};

  wire signed [20:0] x0 = fold_valid ? {1'b0, fold_x, 4'd0} : iterate_x;
  wire signed [20:0] y0 = fold_valid ? {1'b0, fold_y, 4'd0} : iterate_y;
  wire        [19:0] z0 = fold_valid ? 20'd0 : iterate_z;

  reg signed [20:0] x0_shifted;
  reg signed [20:0] y0_shifted;
  reg        [19:0] first_atan;

  always @(*) begin
    case (pass)
      2'd0: begin
        x0_shifted = x0 >>> 1;
        y0_shifted = y0 >>> 1;
        first_atan = 20'h12E40;
      end
      2'd1: begin
        x0_shifted = x0 >>> 3;
        y0_shifted = y0 >>> 3;
        first_atan = 20'h05111;
      end
      2'd2: begin
        x0_shifted = x0 >>> 5;
        y0_shifted = y0 >>> 5;
        first_atan = 20'h0145D;
      end
      default: begin
        x0_shifted = x0 >>> 7;
        y0_shifted = y0 >>> 7;
        first_atan = 20'h00518;
      end
    endcase
  end

  wire        first_up = !y0[20];
  wire [20:0] x1 = first_up ? x0 + y0_shifted : x0 - y0_shifted;
  wire [20:0] y1 = first_up ? y0 - x0_shifted : y0 + x0_shifted;
  wire [19:0] z1 = first_up ? z0 + first_atan : z0 - first_atan;

  wire signed [20:0] x1_signed = x1;
  wire signed [20:0] y1_signed = y1;

  reg signed [20:0] x1_shifted;
  reg signed [20:0] y1_shifted;
  reg        [19:0] second_atan;

  always @(*) begin
    case (pass)
      2'd0: begin
        x1_shifted = x1_signed >>> 2;
        y1_shifted = y1_signed >>> 2;
        second_atan = 20'h09FB4;
      end
      2'd1: begin
        x1_shifted = x1_signed >>> 4;
        y1_shifted = y1_signed >>> 4;
        second_atan = 20'h028B1;
      end
      2'd2: begin
        x1_shifted = x1_signed >>> 6;
        y1_shifted = y1_signed >>> 6;
        second_atan = 20'h00A2F;
      end
      default: begin
        x1_shifted = x1_signed >>> 8;
        y1_shifted = y1_signed >>> 8;
        second_atan = 20'h0028C;
      end
    endcase
  end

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
    end else if (advance) begin
      pass_done <= {pass_done[2:0], fold_valid};
      if (iterating) begin
        iterate_x <= x2;
        iterate_y <= y2;
        iterate_z <= z2;
      end
      if (fold_valid)
        iterate_quadrant <= fold_quadrant;
    end
  end

  // GAIN A AND B
  wire [19:0] radius = iterate_x[19:0];
  wire [19:0] gain_a = radius - {3'd0, radius[19:3]};
  wire [19:0] gain_b_next = gain_a - {6'd0, gain_a[19:6]};

  // A folded angle just below zero shows as bits 14 and 13 set, and is clamped to 0.
  wire [13:0] folded_angle = iterate_z[18] && iterate_z[17] ? 14'd0 : iterate_z[17:4];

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
