// Lane mutant 97 from reset, one lane in func mode with one codeword after the first cycle
module proof_lane97_reach (
  input  logic         clk,
  input  logic [127:0] near_fill_data,
  input  logic         far_drain_valid,
  input  logic         far_drain_last,
  input  logic [127:0] far_drain_data,
  input  logic [10:0]  far_drain_status,
  input  logic [3:0]   far_stat_free,
  input  logic [3:0]   far_stat_done
);
  logic       started = 1'b0;
  logic [7:0] rows_sent = 8'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && rows_sent != 8'd128) begin
      rows_sent <= rows_sent + 8'd1;
    end
  end

  gccd_lane u_lane (
    .clk(clk), .rst_n(started), .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0),
    .scan_out(), .near_fill_valid(started && rows_sent != 8'd128),
    .near_fill_first(rows_sent == 8'd0), .near_fill_hop(2'd0), .near_fill_data(near_fill_data),
    .far_fill_valid(), .far_fill_first(), .far_fill_hop(), .far_fill_data(),
    .far_drain_valid(far_drain_valid),
    .far_drain_last(far_drain_last), .far_drain_data(far_drain_data),
    .far_drain_status(far_drain_status), .near_drain_valid(), .near_drain_last(),
    .near_drain_data(), .near_drain_status(), .near_ctl_valid(1'b0), .near_ctl_hop(2'd0),
    .far_ctl_valid(), .far_ctl_hop(), .far_stat_free(far_stat_free),
    .far_stat_done(far_stat_done), .near_stat_free(), .near_stat_done());
endmodule
