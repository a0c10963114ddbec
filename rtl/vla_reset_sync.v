// Reset synchronizer with asynchronous assertion and synchronous release.
module vla_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_sync_n
);

  wire released;

  vla_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan drives the reset straight from the pin. Written as an OR rather than a
  // multiplexer, so that synthesis cannot add a consensus term that lets the pin
  // reach the output in functional mode.
  assign rst_sync_n = released | (test_mode & rst_n);

endmodule
