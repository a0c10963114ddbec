// Hardened partition of four lanes and their local memory.
module vla_partition #(
  parameter RF_DEPTH = 24
) (
  input         core_clk,
  input         core_rst_n,
  input         bundle_valid,
  input  [77:0] bundle_lane,
  output [63:0] shuffle_out_data,
  input  [63:0] shuffle_in_data,
  input  [63:0] shared_in_data,
  output [63:0] shared_out_data,
  output [3:0]  flag_out,
  input  [4:0]  config_mac_shift,
  input         config_mac_saturate,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // INPUT REGISTERS
  reg        reset_n;
  reg        t1_valid;
  reg [58:0] t1_bundle;
  reg [19:0] mac_shift;      // one copy for each lane
  reg [3:0]  mac_saturate;

  always @(posedge core_clk) begin
    reset_n <= core_rst_n;
    t1_bundle <= bundle_lane[58:0];
    mac_shift <= {4{config_mac_shift}};
    mac_saturate <= {4{config_mac_saturate}};
  end

  // REGISTER BANK SELECTS
  // The bank's index and write source fields are decoded ahead of the T1
  // register, so the bank's read and write paths start from one-hot selects.
  wire [4:0] read_index_a = bundle_lane[77:73];
  wire [4:0] read_index_b = bundle_lane[72:68];
  wire [3:0] write_source = bundle_lane[67:64];
  wire [4:0] write_index = bundle_lane[63:59];

  reg [RF_DEPTH-1:0] read_select_a;
  reg [RF_DEPTH-1:0] read_select_b;
  reg [RF_DEPTH-1:0] write_select;
  reg [11:1]         write_source_select;

  integer entry;
  integer source;

  always @(posedge core_clk) begin
    for (entry = 0; entry < RF_DEPTH; entry = entry + 1) begin
      read_select_a[entry] <= read_index_a == entry[4:0];
      read_select_b[entry] <= read_index_b == entry[4:0];
      write_select[entry] <= write_source != 4'd0 && write_index == entry[4:0];
    end
    for (source = 1; source < 12; source = source + 1)
      write_source_select[source] <= write_source == source[3:0];
  end

  wire reset = !reset_n;

  always @(posedge core_clk) begin
    if (reset)
      t1_valid <= 1'b0;
    else
      t1_valid <= bundle_valid;
  end

  // An edge advances the pipeline when the T1 register held a bundle.
  wire advance = t1_valid;

  // SHARED LOAD AND SHUFFLE STAGES
  reg shuffle_t2;
  reg shuffle_t3;
  reg shared_load_t2;
  reg shared_load_t3;

  always @(posedge core_clk) begin
    if (reset) begin
      shuffle_t2 <= 1'b0;
      shuffle_t3 <= 1'b0;
      shared_load_t2 <= 1'b0;
      shared_load_t3 <= 1'b0;
    end else if (advance) begin
      shuffle_t2 <= t1_bundle[11:8] != 4'd0;
      shuffle_t3 <= shuffle_t2;
      shared_load_t2 <= t1_bundle[0];
      shared_load_t3 <= shared_load_t2;
    end
  end

  wire shuffle_capture = advance && shuffle_t3;
  wire shared_capture = advance && shared_load_t3;

  // LANES
  wire [63:0] read_data_a;
  wire [63:0] read_data_b;
  wire [63:0] load_pixel0;
  wire [63:0] load_pixel1;
  wire [3:0]  compare;

  vla_lane #(
    .RF_DEPTH (RF_DEPTH)
  ) u_lane0 (
    .clk                 (core_clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .advance             (advance),
    .read_select_a       (read_select_a),
    .read_select_b       (read_select_b),
    .write_select        (write_select),
    .write_source_select (write_source_select),
    .bundle              (t1_bundle[58:4]),
    .mac_shift           (mac_shift[4:0]),
    .mac_saturate        (mac_saturate[0]),
    .local_pixel0        (load_pixel0[15:0]),
    .local_pixel1        (load_pixel1[15:0]),
    .shuffle_capture     (shuffle_capture),
    .shuffle_in          (shuffle_in_data[15:0]),
    .shared_capture      (shared_capture),
    .shared_in           (shared_in_data[15:0]),
    .read_data_a         (read_data_a[15:0]),
    .read_data_b         (read_data_b[15:0]),
    .shuffle_source      (shuffle_out_data[15:0]),
    .store_operand       (shared_out_data[15:0]),
    .compare             (compare[0])
  );

  vla_lane #(
    .RF_DEPTH (RF_DEPTH)
  ) u_lane1 (
    .clk                 (core_clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .advance             (advance),
    .read_select_a       (read_select_a),
    .read_select_b       (read_select_b),
    .write_select        (write_select),
    .write_source_select (write_source_select),
    .bundle              (t1_bundle[58:4]),
    .mac_shift           (mac_shift[9:5]),
    .mac_saturate        (mac_saturate[1]),
    .local_pixel0        (load_pixel0[31:16]),
    .local_pixel1        (load_pixel1[31:16]),
    .shuffle_capture     (shuffle_capture),
    .shuffle_in          (shuffle_in_data[31:16]),
    .shared_capture      (shared_capture),
    .shared_in           (shared_in_data[31:16]),
    .read_data_a         (read_data_a[31:16]),
    .read_data_b         (read_data_b[31:16]),
    .shuffle_source      (shuffle_out_data[31:16]),
    .store_operand       (shared_out_data[31:16]),
    .compare             (compare[1])
  );

  vla_lane #(
    .RF_DEPTH (RF_DEPTH)
  ) u_lane2 (
    .clk                 (core_clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .advance             (advance),
    .read_select_a       (read_select_a),
    .read_select_b       (read_select_b),
    .write_select        (write_select),
    .write_source_select (write_source_select),
    .bundle              (t1_bundle[58:4]),
    .mac_shift           (mac_shift[14:10]),
    .mac_saturate        (mac_saturate[2]),
    .local_pixel0        (load_pixel0[47:32]),
    .local_pixel1        (load_pixel1[47:32]),
    .shuffle_capture     (shuffle_capture),
    .shuffle_in          (shuffle_in_data[47:32]),
    .shared_capture      (shared_capture),
    .shared_in           (shared_in_data[47:32]),
    .read_data_a         (read_data_a[47:32]),
    .read_data_b         (read_data_b[47:32]),
    .shuffle_source      (shuffle_out_data[47:32]),
    .store_operand       (shared_out_data[47:32]),
    .compare             (compare[2])
  );

  vla_lane #(
    .RF_DEPTH (RF_DEPTH)
  ) u_lane3 (
    .clk                 (core_clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .advance             (advance),
    .read_select_a       (read_select_a),
    .read_select_b       (read_select_b),
    .write_select        (write_select),
    .write_source_select (write_source_select),
    .bundle              (t1_bundle[58:4]),
    .mac_shift           (mac_shift[19:15]),
    .mac_saturate        (mac_saturate[3]),
    .local_pixel0        (load_pixel0[63:48]),
    .local_pixel1        (load_pixel1[63:48]),
    .shuffle_capture     (shuffle_capture),
    .shuffle_in          (shuffle_in_data[63:48]),
    .shared_capture      (shared_capture),
    .shared_in           (shared_in_data[63:48]),
    .read_data_a         (read_data_a[63:48]),
    .read_data_b         (read_data_b[63:48]),
    .shuffle_source      (shuffle_out_data[63:48]),
    .store_operand       (shared_out_data[63:48]),
    .compare             (compare[3])
  );

  // LOCAL MEMORY
  vla_local_mem u_local_mem (
    .clk         (core_clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .advance     (advance),
    .operation   (t1_bundle[3:2]),
    .pixel       (t1_bundle[1]),
    .row         (t1_bundle[51:43]),
    .read_data_a         (read_data_a),
    .read_data_b         (read_data_b),
    .load_pixel0 (load_pixel0),
    .load_pixel1 (load_pixel1)
  );

  // FLAGS
  // The flag path runs on every edge, stalled or not, so a compare reaches
  // the flag register at T0+3 whatever follows on the link.
  wire [3:0] alu_trigger = t1_bundle[42:39];
  wire       compare_trigger = alu_trigger == 4'd12 || alu_trigger == 4'd13 || alu_trigger == 4'd14;

  reg       compare_fire;
  reg [3:0] flag;

  always @(posedge core_clk) begin
    if (reset) begin
      compare_fire <= 1'b0;
      flag <= 4'd0;
    end else begin
      compare_fire <= t1_valid && compare_trigger;
      if (compare_fire)
        flag <= compare;
    end
  end

  assign flag_out = flag;

  // SCAN
  // The chains are stitched in the layout.
  assign scan_out = 8'd0;

endmodule
