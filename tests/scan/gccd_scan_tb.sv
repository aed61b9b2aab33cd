// Scan shift through the top's chains, lanes included
module gccd_scan_tb;

  localparam int CHAINS = 18;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              det_ready;
  logic              dec_valid;
  logic [63:0]       dec_data;
  logic              dec_last;
  logic [15:0]       dec_status;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;

  gccd_scan_shift #(
    .CHAINS(CHAINS)
  ) u_shift (
    .shift_clk(clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode with both resets released and one shift clock on both clock ports
  gccd u_dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (clk),
    .presetn    (1'b1),
    .det_valid  (1'b0),
    .det_data   ('0),
    .det_last   (1'b0),
    .det_ready  (det_ready),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_status (dec_status),
    .dec_ready  (1'b0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  ('0),
    .apb_pwdata ('0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
