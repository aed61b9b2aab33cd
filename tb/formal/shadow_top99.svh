  // Shadow of top mutant 99: sram_valid without its reset. Its only reader, capture_valid,
  // is held in reset too, so the two need agree only outside a reset.
  logic shadow_sram_valid;

  always_ff @(posedge clk) begin
    shadow_sram_valid <= access_valid;
  end

  always_comb begin
    if (rst_n) shadow_check: assert (shadow_sram_valid == sram_valid);
  end
