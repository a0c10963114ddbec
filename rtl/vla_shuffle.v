// Shuffle select register and the 16-by-16 lane crossbar.
module vla_shuffle (
  input              clk,
  input              rst_n,
  input              test_mode,
  input              advance,
  input              t1_shuffle,
  input      [4:0]   t1_pattern,
  input      [255:0] config_patterns,
  input      [255:0] source_data,
  output reg [255:0] result_data
);

  // SOURCE SELECT
  wire [63:0] select_next;
  wire [63:0] programmed = t1_pattern[1] ? (t1_pattern[0] ? config_patterns[255:192] : config_patterns[191:128])
                                         : (t1_pattern[0] ? config_patterns[127:64] : config_patterns[63:0]);

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_select
      localparam [3:0] LANE = lane;

      wire [3:0] rotate = LANE + t1_pattern[3:0];
      wire [3:0] butterfly = LANE ^ (4'd1 << t1_pattern[1:0]);
      reg  [3:0] source;

      always @(*) begin
        if (!t1_pattern[4])
          source = rotate;
        else if (t1_pattern[3:2] == 2'b00)
          source = butterfly;
        else if (t1_pattern == 5'd20)
          source = ~LANE;
        else if (t1_pattern == 5'd21)
          source = 4'd0;
        else if (t1_pattern[3:2] == 2'b11)
          source = programmed[4*lane+3:4*lane];
        else
          source = LANE;
      end

      assign select_next[4*lane+3:4*lane] = source;
    end
  endgenerate

  // SELECT REGISTER (T2)
  reg        select_valid;
  reg [63:0] select;

  always @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else if (advance)
      select_valid <= t1_shuffle;
  end

  always @(posedge clk) begin
    if (advance && t1_shuffle)
      select <= select_next;
  end

  // CROSSBAR OUTPUT REGISTER (T3)
  wire [255:0] crossbar;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_crossbar
      assign crossbar[16*lane+15:16*lane] = source_data[16*select[4*lane+3:4*lane]+:16];
    end
  endgenerate

  wire result_clk;

  vla_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (advance && select_valid),
    .test_enable (test_mode),
    .gclk        (result_clk)
  );

  always @(posedge result_clk) begin
    result_data <= crossbar;
  end

endmodule
