// Partition local memory of 512 rows, two pixels per lane, on four macros.
module vla_local_mem (
  input             clk,
  input             reset,
  input             test_mode,
  input             advance,
  input      [1:0]  operation,
  input             pixel,
  input      [8:0]  row,
  input      [63:0] read_data_a,
  input      [63:0] read_data_b,
  output reg [63:0] load_pixel0,
  output reg [63:0] load_pixel1
);

  localparam [1:0] OP_LOAD    = 2'd1;
  localparam [1:0] OP_STORE16 = 2'd2;
  localparam [1:0] OP_STORE32 = 2'd3;

  // ACCESS DECODE
  wire       load = operation == OP_LOAD;
  wire       store = operation == OP_STORE16 || operation == OP_STORE32;
  wire       both_halves = operation == OP_LOAD || operation == OP_STORE32;
  wire [1:0] halves = both_halves ? 2'b11 : {store && pixel, store && !pixel};

  // T2 REGISTERS
  reg [3:0]  enable;      // bank 1 half 1, bank 1 half 0, bank 0 half 1, bank 0 half 0
  reg        write;
  reg        store_fresh; // a store entered these registers at the last edge
  reg        load_pending;
  reg        bank;
  reg [7:0]  address;
  reg [63:0] write_half0;
  reg [63:0] write_half1;

  always @(posedge clk) begin
    if (reset) begin
      enable <= 4'd0;
      write <= 1'b0;
      load_pending <= 1'b0;
    end else if (advance) begin
      enable <= {halves & {2{row[8]}}, halves & {2{!row[8]}}};
      write <= store;
      load_pending <= load;
    end
  end

  always @(posedge clk) begin
    if (reset)
      store_fresh <= 1'b0;
    else
      store_fresh <= advance && store;
  end

  always @(posedge clk) begin
    if (advance && operation != 2'd0) begin
      bank <= row[8];
      address <= row[7:0];
    end
    if (advance && store) begin
      write_half0 <= read_data_a;
      write_half1 <= operation == OP_STORE32 ? read_data_b : read_data_a;
    end
  end

  // MACROS
  // A store reaches its macro at the first edge after T2, stall or not, so no
  // store waits for a later bundle. A load samples at its T3 edge, the next
  // edge that advances, however long a stall lasts. Either access is sampled
  // once.
  wire        access_edge = write ? store_fresh : advance;
  wire [3:0]  strobe = enable & {4{access_edge}};
  wire [3:0]  macro_enable = strobe | {4{reset}};   // open in reset
  wire [63:0] bank0_half0;
  wire [63:0] bank0_half1;
  wire [63:0] bank1_half0;
  wire [63:0] bank1_half1;

  vla_sram_256x64 u_bank0_half0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[0]),
    .ce           (strobe[0]),
    .we           (write),
    .addr         (address),
    .wdata        (write_half0),
    .rdata        (bank0_half0)
  );

  vla_sram_256x64 u_bank0_half1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[1]),
    .ce           (strobe[1]),
    .we           (write),
    .addr         (address),
    .wdata        (write_half1),
    .rdata        (bank0_half1)
  );

  vla_sram_256x64 u_bank1_half0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[2]),
    .ce           (strobe[2]),
    .we           (write),
    .addr         (address),
    .wdata        (write_half0),
    .rdata        (bank1_half0)
  );

  vla_sram_256x64 u_bank1_half1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .clock_enable (macro_enable[3]),
    .ce           (strobe[3]),
    .we           (write),
    .addr         (address),
    .wdata        (write_half1),
    .rdata        (bank1_half1)
  );

  // BANK SELECT
  reg read_landing;
  reg read_bank;

  always @(posedge clk) begin
    if (reset)
      read_landing <= 1'b0;
    else
      read_landing <= advance && load_pending;
  end

  always @(posedge clk) begin
    if (advance && load_pending)
      read_bank <= bank;
  end

  wire [63:0] read_pixel0 = read_bank ? bank1_half0 : bank0_half0;
  wire [63:0] read_pixel1 = read_bank ? bank1_half1 : bank0_half1;

  // HOLDING REGISTER
  // Read data that lands at a stall edge waits here for the T4 advance edge,
  // because the macro output is unknown after a cycle without an access.
  reg        hold_pending;
  reg [63:0] hold_pixel0;
  reg [63:0] hold_pixel1;

  always @(posedge clk) begin
    if (reset)
      hold_pending <= 1'b0;
    else if (read_landing && !advance)
      hold_pending <= 1'b1;
    else if (advance)
      hold_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (read_landing && !advance) begin
      hold_pixel0 <= read_pixel0;
      hold_pixel1 <= read_pixel1;
    end
  end

  // LOAD REGISTER
  always @(posedge clk) begin
    if (reset) begin
      load_pixel0 <= 64'd0;
      load_pixel1 <= 64'd0;
    end else if (advance && read_landing) begin
      load_pixel0 <= read_pixel0;
      load_pixel1 <= read_pixel1;
    end else if (advance && hold_pending) begin
      load_pixel0 <= hold_pixel0;
      load_pixel1 <= hold_pixel1;
    end
  end

endmodule
