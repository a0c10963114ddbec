// One 16-bit lane: register bank, units, and the operand and result registers.
module vla_lane #(
  parameter RF_DEPTH = 16
) (
  input             clk,
  input             reset,
  input             test_mode,
  input             advance,
  input      [RF_DEPTH-1:0] read_select_a,   // one-hot, from the T1 decode
  input      [RF_DEPTH-1:0] read_select_b,
  input      [RF_DEPTH-1:0] write_select,    // one-hot, zero for no write
  input      [11:1] write_source_select,     // one-hot, zero for sources 0 and 12 to 15
  input      [58:4] bundle,
  input      [4:0]  mac_shift,
  input             mac_saturate,
  input      [15:0] local_pixel0,
  input      [15:0] local_pixel1,
  input             shuffle_capture,
  input      [15:0] shuffle_in,
  input             shared_capture,
  input      [15:0] shared_in,
  output     [15:0] read_data_a,
  output     [15:0] read_data_b,
  output reg [15:0] shuffle_source,
  output reg [15:0] store_operand,
  output            compare
);

  // BUNDLE FIELDS
  wire [15:0] immediate = bundle[58:43];
  wire [3:0]  alu_trigger = bundle[42:39];
  wire [3:0]  alu_a_source = bundle[38:35];
  wire [3:0]  alu_b_source = bundle[34:31];
  wire [1:0]  mac_trigger = bundle[30:29];
  wire [3:0]  mac_a_source = bundle[28:25];
  wire [3:0]  mac_b_source = bundle[24:21];
  wire        cordic_trigger = bundle[20];
  wire [3:0]  cordic_x_source = bundle[19:16];
  wire [3:0]  cordic_y_source = bundle[15:12];
  wire [3:0]  shuffle_select = bundle[11:8];
  wire [3:0]  store_select = bundle[7:4];

  // RESULT REGISTERS
  wire [15:0] alu_result;
  wire [15:0] mac_result;
  wire [15:0] cordic_magnitude;
  wire [15:0] cordic_angle;
  reg  [15:0] shared_load;
  reg  [15:0] shuffle_result;

  always @(posedge clk) begin
    if (reset) begin
      shared_load <= 16'd0;
      shuffle_result <= 16'd0;
    end else begin
      if (shared_capture)
        shared_load <= shared_in;
      if (shuffle_capture)
        shuffle_result <= shuffle_in;
    end
  end

  // SOURCES
  wire [255:0] sources = {
    64'd0,
    shuffle_result,
    shared_load,
    local_pixel1,
    local_pixel0,
    cordic_angle,
    cordic_magnitude,
    mac_result,
    alu_result,
    immediate,
    read_data_b,
    read_data_a,
    16'd0
  };

  wire [15:0] alu_a_next = sources[16*alu_a_source +: 16];
  wire [15:0] alu_b_next = sources[16*alu_b_source +: 16];
  wire [15:0] mac_a_next = sources[16*mac_a_source +: 16];
  wire [15:0] mac_b_next = sources[16*mac_b_source +: 16];
  wire [15:0] cordic_x_next = sources[16*cordic_x_source +: 16];
  wire [15:0] cordic_y_next = sources[16*cordic_y_source +: 16];
  wire [15:0] shuffle_next = sources[16*shuffle_select +: 16];
  wire [15:0] store_next = sources[16*store_select +: 16];

  integer source;
  reg [15:0] write_data;

  always @(*) begin
    write_data = 16'd0;
    for (source = 1; source < 12; source = source + 1)
      write_data = write_data | (sources[16*source +: 16] & {16{write_source_select[source]}});
  end

  // REGISTER BANK
  vla_regbank #(
    .RF_DEPTH (RF_DEPTH)
  ) u_regbank (
    .clk          (clk),
    .test_mode     (test_mode),
    .advance       (advance),
    .read_select_a (read_select_a),
    .read_select_b (read_select_b),
    .read_data_a   (read_data_a),
    .read_data_b   (read_data_b),
    .write_select  (write_select),
    .write_data    (write_data)
  );

  // OPERAND REGISTERS
  reg [15:0] alu_a;
  reg [15:0] alu_b;
  reg [15:0] mac_a;
  reg [15:0] mac_b;
  reg [15:0] cordic_x;
  reg [15:0] cordic_y;

  always @(posedge clk) begin
    if (reset) begin
      alu_a <= 16'd0;
      alu_b <= 16'd0;
      mac_a <= 16'd0;
      mac_b <= 16'd0;
      cordic_x <= 16'd0;
      cordic_y <= 16'd0;
      shuffle_source <= 16'd0;
      store_operand <= 16'd0;
    end else if (advance) begin
      if (alu_a_source != 4'd0)
        alu_a <= alu_a_next;
      if (alu_b_source != 4'd0)
        alu_b <= alu_b_next;
      if (mac_a_source != 4'd0)
        mac_a <= mac_a_next;
      if (mac_b_source != 4'd0)
        mac_b <= mac_b_next;
      if (cordic_x_source != 4'd0)
        cordic_x <= cordic_x_next;
      if (cordic_y_source != 4'd0)
        cordic_y <= cordic_y_next;
      if (shuffle_select != 4'd0)
        shuffle_source <= shuffle_next;
      if (store_select != 4'd0)
        store_operand <= store_next;
    end
  end

  // UNITS
  vla_alu u_alu (
    .clk       (clk),
    .reset     (reset),
    .advance   (advance),
    .trigger   (alu_trigger),
    .operand_a (alu_a),
    .operand_b (alu_b),
    .result    (alu_result),
    .compare   (compare)
  );

  vla_mac u_mac (
    .clk       (clk),
    .reset     (reset),
    .advance   (advance),
    .trigger   (mac_trigger),
    .operand_a (mac_a),
    .operand_b (mac_b),
    .shift     (mac_shift),
    .saturate  (mac_saturate),
    .result    (mac_result)
  );

  vla_cordic u_cordic (
    .clk       (clk),
    .reset     (reset),
    .advance   (advance),
    .trigger   (cordic_trigger),
    .operand_x (cordic_x),
    .operand_y (cordic_y),
    .magnitude (cordic_magnitude),
    .angle     (cordic_angle)
  );

endmodule
