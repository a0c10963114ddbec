// Single-port 256 x 64 memory on the kit's macro, behind a clock gate of its own.
module vla_sram_256x64 (
  input         clk,
  input         test_mode,
  input         clock_enable,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  // CLOCK GATE
  // The macro's model draws its clock energy on every edge, chip enable or
  // not, so the clock stops in cycles without an access.
  wire macro_clk;

  vla_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (macro_clk)
  );

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
