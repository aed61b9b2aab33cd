`timescale 1ns / 1ps

// Lane smoke test: fills and drains the codewords of one lane case, as fast as the lane allows
module gccd_lane_smoke_tb;

  localparam int ROWS = 128;
  localparam int CASE_STRIDE = 2 * ROWS + 1;
  localparam int MAX_CODEWORDS = 64;
  localparam int CASE_WORDS = 1 + CASE_STRIDE * MAX_CODEWORDS;
  localparam int QUIET_CYCLES = 16;
  localparam int DRAIN_TIMEOUT = 3000;
  localparam longint CYCLE_LIMIT = 200000;

  // Inputs change this long after an edge, so every simulator samples them at the next one
  localparam real DRIVE_NS = 0.5;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.225 clk = ~clk;

  // Lane ports
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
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

  gccd_lane dut (.*);

  // Case and run state
  logic [127:0] case_words [CASE_WORDS];
  string        case_name = "lane_random";
  string        cases_dir = "tests/cases";
  int           codewords = 0;
  longint       cycle = 0;
  int           failures = 0;
  int           filled = 0;
  int           drained = 0;
  int           drain_row = 0;
  int           lane_cycles = 0;
  int           bad_codewords = 0;
  logic         row_mismatch = 1'b0;
  longint       fill_start [MAX_CODEWORDS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int row_word(input int codeword, input int row, input bit expected);
    return 1 + CASE_STRIDE * codeword + (expected ? ROWS : 0) + row;
  endfunction

  // Drain monitor
  always @(posedge clk) begin
    if (rst_n && near_drain_valid) begin
      if (drained >= filled) begin
        fail("drain row with no codeword in the lane");
      end else begin
        if (near_drain_data !== case_words[row_word(drained, drain_row, 1'b1)]) begin
          row_mismatch = 1'b1;
          fail($sformatf("codeword %0d row %0d is %h, expected %h", drained, drain_row,
                         near_drain_data, case_words[row_word(drained, drain_row, 1'b1)]));
        end
        if (near_drain_last !== (drain_row == ROWS - 1)) begin
          fail($sformatf("codeword %0d row %0d has last %b", drained, drain_row, near_drain_last));
        end
        if (drain_row == ROWS - 1) begin
          if (near_drain_status !== case_words[1 + CASE_STRIDE * drained + 2 * ROWS][10:0]) begin
            row_mismatch = 1'b1;
            fail($sformatf("codeword %0d status %h, expected %h", drained, near_drain_status,
                           case_words[1 + CASE_STRIDE * drained + 2 * ROWS][10:0]));
          end
          if (row_mismatch) begin
            bad_codewords++;
          end
          row_mismatch = 1'b0;
          if (int'(cycle - fill_start[drained] + 1) > lane_cycles) begin
            lane_cycles = int'(cycle - fill_start[drained] + 1);
          end
          drained++;
          drain_row = 0;
        end else begin
          drain_row++;
        end
      end
    end
    if (rst_n && (far_fill_valid || far_ctl_valid)) begin
      fail("traffic for an outer lane");
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // The top's part, draining as soon as a codeword is done and filling as soon as the lane is free
  task automatic fill_codeword(input int codeword);
    for (int row = 0; row < ROWS; row++) begin
      near_fill_valid = 1'b1;
      near_fill_first = row == 0;
      near_fill_data = case_words[row_word(codeword, row, 1'b0)];
      next_cycle();
      if (row == 0) begin
        fill_start[codeword] = cycle - 1;
      end
    end
    near_fill_valid = 1'b0;
    near_fill_first = 1'b0;
  endtask

  task automatic drain_codeword();
    int target;
    int waited;
    target = drained + 1;
    near_ctl_valid = 1'b1;
    next_cycle();
    near_ctl_valid = 1'b0;
    waited = 0;
    while (drained < target && waited < DRAIN_TIMEOUT) begin
      next_cycle();
      waited++;
    end
    if (drained < target) begin
      fail("no drain after the grant");
    end
  endtask

  // Watchdog
  initial begin
    while (cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    fail("watchdog");
    $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    longint quiet_until;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    $readmemh({cases_dir, "/", case_name, ".mem"}, case_words);
    codewords = int'(case_words[0]);
    if (codewords < 1 || codewords > MAX_CODEWORDS) begin
      fail($sformatf("%s has no usable codeword count", case_name));
      codewords = 0;
    end

    repeat (8) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();

    quiet_until = cycle;
    while (drained < codewords && failures < 20) begin
      next_cycle();
      if (cycle >= quiet_until && near_stat_done[0] === 1'b1) begin
        drain_codeword();
        quiet_until = cycle + QUIET_CYCLES;
      end else if (cycle >= quiet_until && near_stat_free[0] === 1'b1 && filled < codewords) begin
        filled++;
        fill_codeword(filled - 1);
        quiet_until = cycle + QUIET_CYCLES;
      end
    end

    repeat (20) next_cycle();
    $display("%s: %0d of %0d codewords bit-exact, lane cycles %0d (D = %0d)", case_name,
             drained - bad_codewords, codewords, lane_cycles, gccd_pkg::D);
    if (failures == 0 && drained == codewords) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
