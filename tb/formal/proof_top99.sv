// Top mutant 99: lane 1 behind the top's core reset synchronizer, with the shadow of
// sram_valid built into the lane
module proof_top99 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  input  logic         near_fill_valid,
  input  logic         near_fill_first,
  input  logic [1:0]   near_fill_hop,
  input  logic [127:0] near_fill_data,
  input  logic         far_drain_valid,
  input  logic         far_drain_last,
  input  logic [127:0] far_drain_data,
  input  logic [10:0]  far_drain_status,
  input  logic         near_ctl_valid,
  input  logic [1:0]   near_ctl_hop,
  input  logic [3:0]   far_stat_free,
  input  logic [3:0]   far_stat_done
);
  logic core_rst_n;
  logic test_mode;

  gccd_reset_sync u_core_reset_sync (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .sync_rst_n(core_rst_n));

  gccd_lane u_lane1 (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in),
    .scan_out(), .near_fill_valid(near_fill_valid), .near_fill_first(near_fill_first),
    .near_fill_hop(near_fill_hop), .near_fill_data(near_fill_data), .far_fill_valid(),
    .far_fill_first(), .far_fill_hop(), .far_fill_data(), .far_drain_valid(far_drain_valid),
    .far_drain_last(far_drain_last), .far_drain_data(far_drain_data),
    .far_drain_status(far_drain_status), .near_drain_valid(), .near_drain_last(),
    .near_drain_data(), .near_drain_status(), .near_ctl_valid(near_ctl_valid),
    .near_ctl_hop(near_ctl_hop), .far_ctl_valid(), .far_ctl_hop(), .far_stat_free(far_stat_free),
    .far_stat_done(far_stat_done), .near_stat_free(), .near_stat_done());

  // A reset on the pin and the clock edges in it. pending is set at once by a reset and
  // cleared by the first edge after it, so a reset that ends between two edges is seen too.
  logic pending = 1'b1;
  logic edge_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
    end else begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    edge_seen <= !rst_n;
  end

  // test_mode is set by the mode and held
  logic mode;

  always_ff @(posedge clk) begin
    mode <= mode;
  end

  assign test_mode = mode;

  // The minimum reset length of 4 cycles (section Clocks, modes and resets) is taken only as
  // far as the proof needs it: every reset on the pin spans a rising edge of clk. The check
  // that must fail holds only the first reset to it.
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) released <= 1'b1;
  end

  always_comb begin
`ifdef SHORT_RESET
    if (rst_n && pending && !released) assume (edge_seen);
`else
    if (rst_n && pending) assume (edge_seen);
`endif
  end
endmodule
