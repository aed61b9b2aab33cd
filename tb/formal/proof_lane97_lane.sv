// Lane mutant 97: a lane in func mode with its ports free, reset in the first cycle
module proof_lane97_lane (
  input  logic         clk,
  input  logic         rst_n_port,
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
  logic rst_n;

  // The check that must fail starts from any state instead of a reset
`ifdef ANY_START
  logic started = 1'b1;
`else
  logic started = 1'b0;
`endif

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = rst_n_port && started;

  // scan_en is held at 0. It is 1 only in shift mode, where it opens every clock gate and the
  // chains load the flops.
  gccd_lane u_lane (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0),
    .scan_out(), .near_fill_valid(near_fill_valid), .near_fill_first(near_fill_first),
    .near_fill_hop(near_fill_hop), .near_fill_data(near_fill_data), .far_fill_valid(),
    .far_fill_first(), .far_fill_hop(), .far_fill_data(), .far_drain_valid(far_drain_valid),
    .far_drain_last(far_drain_last), .far_drain_data(far_drain_data),
    .far_drain_status(far_drain_status), .near_drain_valid(), .near_drain_last(),
    .near_drain_data(), .near_drain_status(), .near_ctl_valid(near_ctl_valid),
    .near_ctl_hop(near_ctl_hop), .far_ctl_valid(), .far_ctl_hop(), .far_stat_free(far_stat_free),
    .far_stat_done(far_stat_done), .near_stat_free(), .near_stat_done());
endmodule
