// Lane register bank with two read ports and one clock-gated write port.
module vla_regbank #(
  parameter RF_DEPTH = 16
) (
  input             clk,
  input             test_mode,
  input             advance,
  input      [RF_DEPTH-1:0] read_select_a,
  input      [RF_DEPTH-1:0] read_select_b,
  output reg [15:0] read_data_a,
  output reg [15:0] read_data_b,
  input      [RF_DEPTH-1:0] write_select,
  input      [15:0] write_data
);

  wire [16*RF_DEPTH-1:0] entries;

  // ENTRIES
  genvar entry;
  generate
    for (entry = 0; entry < RF_DEPTH; entry = entry + 1) begin : gen_entry
      wire       entry_clk;
      reg [15:0] value;

      vla_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance && write_select[entry]),
        .test_enable (test_mode),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= write_data;
      end

      assign entries[16*entry+15:16*entry] = value;
    end
  endgenerate

  // READ PORTS
  integer index;

  always @(*) begin
    read_data_a = 16'd0;
    read_data_b = 16'd0;
    for (index = 0; index < RF_DEPTH; index = index + 1) begin
      read_data_a = read_data_a | (entries[16*index +: 16] & {16{read_select_a[index]}});
      read_data_b = read_data_b | (entries[16*index +: 16] & {16{read_select_b[index]}});
    end
  end

endmodule
