// Reset synchronizer: asserts at once, releases on the second clock edge
module gccd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  gccd_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (released)
  );

  // Scan takes every reset from its pin. The bypass is a kept kit mux, so in
  // functional mode only the synchronized release reaches the flops.
  gccd_test_mux u_bypass (
    .functional(released),
    .test      (rst_n),
    .test_mode (test_mode),
    .selected  (sync_rst_n)
  );

endmodule
