// Shared memory of 512 rows by 256 bits on eight macros.
module vla_shared_mem (
  input              clk,
  input              rst_n,
  input              test_mode,
  input              bundle_go,
  input      [2:0]   bundle_op,
  input      [8:0]   bundle_row,
  input              bundle_last,
  input      [255:0] store_data,
  input              out_request,
  input      [8:0]   out_row,
  output             out_grant,
  input              in_request,
  input      [8:0]   in_row,
  input      [255:0] in_data,
  output             in_grant,
  output     [255:0] bank0_data,
  output     [255:0] bank1_data,
  output reg [255:0] load_data,
  output reg         send_valid,
  output     [8:0]   send_row,
  output             send_last,
  output reg         tile_take,
  output reg         tile_release
);

  // ADDRESS REGISTER (T1)
  reg       t1_valid;
  reg       t1_load;
  reg       t1_store;
  reg [8:0] t1_row;
  reg       t1_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_load <= 1'b0;
      t1_store <= 1'b0;
      send_valid <= 1'b0;
      tile_take <= 1'b0;
      tile_release <= 1'b0;
    end else begin
      t1_valid <= bundle_go;
      t1_load <= bundle_go && bundle_op == 3'd1;
      t1_store <= bundle_go && (bundle_op == 3'd2 || bundle_op == 3'd3);
      send_valid <= bundle_go && (bundle_op == 3'd3 || bundle_op == 3'd4);
      tile_take <= bundle_go && bundle_op == 3'd5;
      tile_release <= bundle_go && bundle_op == 3'd6;
    end
  end

  always @(posedge clk) begin
    if (bundle_go) begin
      t1_row <= bundle_row;
      t1_last <= bundle_last;
    end
  end

  wire advance = t1_valid;

  assign send_row = t1_row;
  assign send_last = t1_last;

  // BANK ARBITRATION
  // The bundle owns its bank, stream-out takes the next free one and stream-in
  // the one after.
  wire       bundle_access = t1_load || t1_store;
  wire [1:0] bundle_claim = {bundle_access && t1_row[8], bundle_access && !t1_row[8]};

  assign out_grant = out_request && !bundle_claim[out_row[8]];
  wire [1:0] out_claim = {out_grant && out_row[8], out_grant && !out_row[8]};

  assign in_grant = in_request && !bundle_claim[in_row[8]] && !out_claim[in_row[8]];
  wire [1:0] in_claim = {in_grant && in_row[8], in_grant && !in_row[8]};

  // MACRO INPUTS
  wire [1:0]   bank_enable = bundle_claim | out_claim | in_claim;
  wire [1:0]   bank_write = (bundle_claim & {2{t1_store}}) | in_claim;
  wire [7:0]   bank0_address = bundle_claim[0] ? t1_row[7:0] : out_claim[0] ? out_row[7:0] : in_row[7:0];
  wire [7:0]   bank1_address = bundle_claim[1] ? t1_row[7:0] : out_claim[1] ? out_row[7:0] : in_row[7:0];
  wire [255:0] bank0_write_data = bundle_claim[0] ? store_data : in_data;
  wire [255:0] bank1_write_data = bundle_claim[1] ? store_data : in_data;
  wire [1:0]   macro_enable = bank_enable | {2{!rst_n}};   // open in reset

  // MACROS
  vla_sram_256x64 u_bank0_slice0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[0]),
    .ce           (bank_enable[0]),
    .we           (bank_write[0]),
    .addr         (bank0_address),
    .wdata        (bank0_write_data[63:0]),
    .rdata        (bank0_data[63:0])
  );

  vla_sram_256x64 u_bank0_slice1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[0]),
    .ce           (bank_enable[0]),
    .we           (bank_write[0]),
    .addr         (bank0_address),
    .wdata        (bank0_write_data[127:64]),
    .rdata        (bank0_data[127:64])
  );

  vla_sram_256x64 u_bank0_slice2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[0]),
    .ce           (bank_enable[0]),
    .we           (bank_write[0]),
    .addr         (bank0_address),
    .wdata        (bank0_write_data[191:128]),
    .rdata        (bank0_data[191:128])
  );

  vla_sram_256x64 u_bank0_slice3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[0]),
    .ce           (bank_enable[0]),
    .we           (bank_write[0]),
    .addr         (bank0_address),
    .wdata        (bank0_write_data[255:192]),
    .rdata        (bank0_data[255:192])
  );

  vla_sram_256x64 u_bank1_slice0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[1]),
    .ce           (bank_enable[1]),
    .we           (bank_write[1]),
    .addr         (bank1_address),
    .wdata        (bank1_write_data[63:0]),
    .rdata        (bank1_data[63:0])
  );

  vla_sram_256x64 u_bank1_slice1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[1]),
    .ce           (bank_enable[1]),
    .we           (bank_write[1]),
    .addr         (bank1_address),
    .wdata        (bank1_write_data[127:64]),
    .rdata        (bank1_data[127:64])
  );

  vla_sram_256x64 u_bank1_slice2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[1]),
    .ce           (bank_enable[1]),
    .we           (bank_write[1]),
    .addr         (bank1_address),
    .wdata        (bank1_write_data[191:128]),
    .rdata        (bank1_data[191:128])
  );

  vla_sram_256x64 u_bank1_slice3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[1]),
    .ce           (bank_enable[1]),
    .we           (bank_write[1]),
    .addr         (bank1_address),
    .wdata        (bank1_write_data[255:192]),
    .rdata        (bank1_data[255:192])
  );

  // READ REGISTER (T3)
  // Read data that lands at a stall edge waits in the holding register, because
  // the macro output is gone one cycle later.
  reg         read_landing;
  reg         read_bank;
  reg         hold_valid;
  reg [255:0] hold_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_landing <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_landing <= t1_load;
      if (read_landing && !advance)
        hold_valid <= 1'b1;
      else if (advance)
        hold_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (t1_load)
      read_bank <= t1_row[8];
  end

  wire [255:0] read_data = read_bank ? bank1_data : bank0_data;
  wire         load_enable = advance && (read_landing || hold_valid);
  wire         hold_enable = read_landing && !advance;
  wire         load_clk;
  wire         hold_clk;

  vla_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (test_mode),
    .gclk        (load_clk)
  );

  vla_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (test_mode),
    .gclk        (hold_clk)
  );

  always @(posedge load_clk) begin
    load_data <= read_landing ? read_data : hold_data;
  end

  always @(posedge hold_clk) begin
    hold_data <= read_data;
  end

endmodule
