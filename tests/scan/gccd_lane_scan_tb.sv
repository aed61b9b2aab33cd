// Scan shift through the lane's chains
module gccd_lane_scan_tb;

  logic         clk;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         far_fill_valid;
  logic         far_fill_first;
  logic [1:0]   far_fill_hop;
  logic [127:0] far_fill_data;
  logic         near_drain_valid;
  logic         near_drain_last;
  logic [127:0] near_drain_data;
  logic [10:0]  near_drain_status;
  logic         far_ctl_valid;
  logic [1:0]   far_ctl_hop;
  logic [3:0]   near_stat_free;
  logic [3:0]   near_stat_done;

  gccd_scan_shift #(
    .CHAINS(4)
  ) u_shift (
    .shift_clk(clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode with the reset released
  gccd_lane u_dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (scan_en),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .near_fill_valid  (1'b0),
    .near_fill_first  (1'b0),
    .near_fill_hop    (2'd0),
    .near_fill_data   ('0),
    .far_fill_valid   (far_fill_valid),
    .far_fill_first   (far_fill_first),
    .far_fill_hop     (far_fill_hop),
    .far_fill_data    (far_fill_data),
    .far_drain_valid  (1'b0),
    .far_drain_last   (1'b0),
    .far_drain_data   ('0),
    .far_drain_status ('0),
    .near_drain_valid (near_drain_valid),
    .near_drain_last  (near_drain_last),
    .near_drain_data  (near_drain_data),
    .near_drain_status(near_drain_status),
    .near_ctl_valid   (1'b0),
    .near_ctl_hop     (2'd0),
    .far_ctl_valid    (far_ctl_valid),
    .far_ctl_hop      (far_ctl_hop),
    .far_stat_free    (4'd0),
    .far_stat_done    (4'd0),
    .near_stat_free   (near_stat_free),
    .near_stat_done   (near_stat_done)
  );

endmodule
