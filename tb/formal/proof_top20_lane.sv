// Top mutant 20 in the lane: one lane with its ports free, reset in the first cycle. With
// ONE_CODEWORD the lane gets one fill right after that reset and nothing else.
module proof_top20_lane (
  input  logic         clk,
  input  logic         rst_n_port,
  input  logic         scan_en,
  input  logic         test_mode,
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
  logic rst_n;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Stimulus
  logic       fill_valid;
  logic       fill_first;
  logic [1:0] fill_hop;
  logic       ctl_valid;

`ifdef ONE_CODEWORD
  logic [7:0] rows_sent = 8'd0;

  always_ff @(posedge clk) begin
    if (started && rows_sent != 8'd128) begin
      rows_sent <= rows_sent + 8'd1;
    end
  end

  assign rst_n = started;
  assign fill_valid = started && rows_sent != 8'd128;
  assign fill_first = rows_sent == 8'd0;
  assign fill_hop = 2'd0;
  assign ctl_valid = 1'b0;
`else
  assign rst_n = rst_n_port && started;
  assign fill_valid = near_fill_valid;
  assign fill_first = near_fill_first;
  assign fill_hop = near_fill_hop;
  assign ctl_valid = near_ctl_valid;
`endif

  gccd_lane u_lane2 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in),
    .scan_out(), .near_fill_valid(fill_valid), .near_fill_first(fill_first),
    .near_fill_hop(fill_hop), .near_fill_data(near_fill_data), .far_fill_valid(),
    .far_fill_first(), .far_fill_hop(), .far_fill_data(), .far_drain_valid(far_drain_valid),
    .far_drain_last(far_drain_last), .far_drain_data(far_drain_data),
    .far_drain_status(far_drain_status), .near_drain_valid(), .near_drain_last(),
    .near_drain_data(), .near_drain_status(), .near_ctl_valid(ctl_valid),
    .near_ctl_hop(near_ctl_hop), .far_ctl_valid(), .far_ctl_hop(), .far_stat_free(far_stat_free),
    .far_stat_done(far_stat_done), .near_stat_free(), .near_stat_done());
endmodule
