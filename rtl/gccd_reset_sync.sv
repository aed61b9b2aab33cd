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

  // Scan takes every reset from its pin. We use an AND-OR rather than a mux, because a
  // mux in a reset path can glitch. released is never high while rst_n is low, so in
  // functional mode the output is released alone.
  assign sync_rst_n = rst_n && (test_mode || released);

endmodule
