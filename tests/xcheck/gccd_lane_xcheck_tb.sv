// Unknown control outputs of the lane after a reset from an unknown start
module gccd_lane_xcheck_tb;

  localparam realtime CLK_PERIOD = 6.45ns;
  // The block's minimum reset is four cycles of pclk, which the lane does not have
  localparam realtime RESET_LENGTH = 4 * 20ns;
  localparam int CASE_WORDS = 1 + 16 * 257;
  localparam int IDLE_CYCLES = 200;
  // The lane's cycle budget for one codeword, 352 + 3072 / D at D = 1
  localparam int DONE_CYCLES = 3424;
  localparam int FAR_ROWS = 4;
  localparam int REPORTED = 10;
  localparam realtime WATCHDOG = 80us;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [3:0]   scan_out;
  logic         near_fill_valid = 1'b0;
  logic         near_fill_first = 1'b0;
  logic [1:0]   near_fill_hop = '0;
  logic [127:0] near_fill_data = '0;
  logic         far_fill_valid;
  logic         far_fill_first;
  logic [1:0]   far_fill_hop;
  logic [127:0] far_fill_data;
  logic         far_drain_valid = 1'b0;
  logic         far_drain_last = 1'b0;
  logic [127:0] far_drain_data = '0;
  logic [10:0]  far_drain_status = '0;
  logic         near_drain_valid;
  logic         near_drain_last;
  logic [127:0] near_drain_data;
  logic [10:0]  near_drain_status;
  logic         near_ctl_valid = 1'b0;
  logic [1:0]   near_ctl_hop = '0;
  logic         far_ctl_valid;
  logic [1:0]   far_ctl_hop;
  logic [3:0]   far_stat_free = '0;
  logic [3:0]   far_stat_done = '0;
  logic [3:0]   near_stat_free;
  logic [3:0]   near_stat_done;

  always #(CLK_PERIOD / 2) clk = !clk;

  gccd_lane u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .near_fill_valid  (near_fill_valid),
    .near_fill_first  (near_fill_first),
    .near_fill_hop    (near_fill_hop),
    .near_fill_data   (near_fill_data),
    .far_fill_valid   (far_fill_valid),
    .far_fill_first   (far_fill_first),
    .far_fill_hop     (far_fill_hop),
    .far_fill_data    (far_fill_data),
    .far_drain_valid  (far_drain_valid),
    .far_drain_last   (far_drain_last),
    .far_drain_data   (far_drain_data),
    .far_drain_status (far_drain_status),
    .near_drain_valid (near_drain_valid),
    .near_drain_last  (near_drain_last),
    .near_drain_data  (near_drain_data),
    .near_drain_status(near_drain_status),
    .near_ctl_valid   (near_ctl_valid),
    .near_ctl_hop     (near_ctl_hop),
    .far_ctl_valid    (far_ctl_valid),
    .far_ctl_hop      (far_ctl_hop),
    .far_stat_free    (far_stat_free),
    .far_stat_done    (far_stat_done),
    .near_stat_free   (near_stat_free),
    .near_stat_done   (near_stat_done)
  );

  // Unknown samples
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int drain_rows = 0;
  int passed_rows = 0;
  int passed_grants = 0;
  bit start_unknown;

  function automatic void note(string name, bit unknown);
    if (unknown) begin
      unknown_samples++;
      if (unknown_samples <= REPORTED) begin
        $display("XCHECK unknown %s at %0t", name, $realtime);
      end
    end
  endfunction

  // Outputs are sampled on the falling edge, half a cycle after they change
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      note("near_stat_free", $isunknown(near_stat_free));
      note("near_stat_done", $isunknown(near_stat_done));
      note("far_fill_valid", $isunknown(far_fill_valid));
      note("far_ctl_valid", $isunknown(far_ctl_valid));
      note("near_drain_valid", $isunknown(near_drain_valid));
      note("near_drain_last", $isunknown(near_drain_last));
      if (far_fill_valid === 1'b1) begin
        note("far_fill_first", $isunknown(far_fill_first));
        note("far_fill_hop", $isunknown(far_fill_hop));
        passed_rows++;
      end
      if (far_ctl_valid === 1'b1) begin
        note("far_ctl_hop", $isunknown(far_ctl_hop));
        passed_grants++;
      end
      if (near_drain_valid === 1'b1) begin
        note("near_drain_data", $isunknown(near_drain_data));
        drain_rows++;
        if (near_drain_last === 1'b1) begin
          note("near_drain_status", $isunknown(near_drain_status));
          $display("XCHECK drain ends at %0t with status %h", $realtime, near_drain_status);
        end
      end
    end
  end

  // One codeword from a case file
  logic [127:0] case_words [CASE_WORDS];
  string case_file;
  int codeword;

  task automatic fill(input logic [1:0] hop);
    int first_word;
    first_word = 1 + 257 * codeword;
    for (int row = 0; row < 128; row++) begin
      near_fill_valid <= 1'b1;
      near_fill_first <= row == 0;
      near_fill_hop <= hop;
      near_fill_data <= case_words[first_word + row];
      @(posedge clk);
    end
    near_fill_valid <= 1'b0;
    near_fill_first <= 1'b0;
    near_fill_hop <= '0;
  endtask

  task automatic grant(input logic [1:0] hop);
    near_ctl_valid <= 1'b1;
    near_ctl_hop <= hop;
    @(posedge clk);
    near_ctl_valid <= 1'b0;
    near_ctl_hop <= '0;
  endtask

  // Verdict
  task automatic conclude(string problem);
    $display("XCHECK %0d samples, %0d drain rows, %0d passed fill rows, %0d passed grants, %0d unknown",
             samples, drain_rows, passed_rows, passed_grants, unknown_samples);
    if (problem == "" && !start_unknown) begin
      problem = "every control output was known before the reset, so the start was not unknown";
    end
    if (problem == "" && unknown_samples > 0) begin
      problem = "unknown control outputs after the reset";
    end
    if (problem == "" && drain_rows != FAR_ROWS + 128) begin
      problem = $sformatf("%0d drain rows, expected %0d", drain_rows, FAR_ROWS + 128);
    end
    if (problem == "") begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %s", problem);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG);
    conclude($sformatf("the sequence had not ended at %0t", $realtime));
  end

  // Sequence
  initial begin
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("case=%s", case_file) || !$value$plusargs("codeword=%d", codeword)) begin
      $fatal(1, "XCHECK FAIL no codeword given (+case=FILE +codeword=N)");
    end
    $readmemh(case_file, case_words);
    if ($isunknown(case_words[0]) || case_words[0] <= codeword) begin
      $fatal(1, "XCHECK FAIL case file %s has no codeword %0d", case_file, codeword);
    end

    // Unknown start, then the reset for its minimum length with the clock running
    repeat (5) @(posedge clk);
    #(CLK_PERIOD / 3);
    start_unknown = $isunknown({near_stat_free, near_stat_done, far_fill_valid, far_ctl_valid, near_drain_valid});
    $display("XCHECK before reset: near_stat_free %b, near_stat_done %b, far_fill_valid %b, far_ctl_valid %b, near_drain_valid %b",
             near_stat_free, near_stat_done, far_fill_valid, far_ctl_valid, near_drain_valid);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    checking = 1'b1;

    // Idle ports, then traffic for the outer lanes
    repeat (IDLE_CYCLES) @(posedge clk);
    fill(2'd1);
    grant(2'd2);
    repeat (4) @(posedge clk);
    for (int row = 0; row < FAR_ROWS; row++) begin
      far_drain_valid <= 1'b1;
      far_drain_last <= row == FAR_ROWS - 1;
      far_drain_status <= row == FAR_ROWS - 1 ? 11'h005 : '0;
      far_drain_data <= {4{row}};
      @(posedge clk);
    end
    far_drain_valid <= 1'b0;
    far_drain_last <= 1'b0;
    far_drain_status <= '0;
    repeat (20) @(posedge clk);

    // One codeword through the lane
    for (int cycle = 0; cycle < DONE_CYCLES && near_stat_free[0] !== 1'b1; cycle++) begin
      @(posedge clk);
    end
    if (near_stat_free[0] !== 1'b1) begin
      conclude($sformatf("the lane did not accept a fill within %0d cycles", DONE_CYCLES));
    end
    fill(2'd0);
    for (int cycle = 0; cycle < DONE_CYCLES && near_stat_done[0] !== 1'b1; cycle++) begin
      @(posedge clk);
    end
    if (near_stat_done[0] !== 1'b1) begin
      conclude($sformatf("the lane did not finish the codeword within %0d cycles", DONE_CYCLES));
    end
    grant(2'd0);
    repeat (160) @(posedge clk);
    conclude("");
  end

endmodule
