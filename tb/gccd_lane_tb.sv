`timescale 1ns / 1ps

// Lane testbench, with the bench in the place of the top and of the outer lanes
module gccd_lane_tb;

  import gccd_bench_pkg::*;

  localparam int PASS_DELAY = 2;
  localparam longint BLIND_CYCLES = 16;
  localparam longint DRAIN_START_LIMIT = 16;
  localparam int RESET_CYCLES = 13;
  localparam int BUDGET = 352 + 3072 / gccd_pkg::D;
  localparam int STATUS_TIMEOUT = 2 * BUDGET;
  localparam int MODEL_CASES = 24;
  localparam int CHAIN_CASES = 24;

  // Every drive lands DRIVE_NS after a clock edge, so the lane samples it at the next edge
  // in every simulator, whatever order the processes of one edge run in.
  localparam real DRIVE_NS = 0.5;

  // Clock and reset
  real period_ns = 6.45;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Lane ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [gccd_pkg::LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [gccd_pkg::LANE_SCAN_CHAINS-1:0] scan_out;
  logic near_fill_valid = 1'b0;
  logic near_fill_first = 1'b0;
  logic [1:0] near_fill_hop = '0;
  logic [127:0] near_fill_data = '0;
  logic far_fill_valid;
  logic far_fill_first;
  logic [1:0] far_fill_hop;
  logic [127:0] far_fill_data;
  logic far_drain_valid = 1'b0;
  logic far_drain_last = 1'b0;
  logic [127:0] far_drain_data = '0;
  logic [10:0] far_drain_status = '0;
  logic near_drain_valid;
  logic near_drain_last;
  logic [127:0] near_drain_data;
  logic [10:0] near_drain_status;
  logic near_ctl_valid = 1'b0;
  logic [1:0] near_ctl_hop = '0;
  logic far_ctl_valid;
  logic [1:0] far_ctl_hop;
  logic [3:0] far_stat_free = '0;
  logic [3:0] far_stat_done = '0;
  logic [3:0] near_stat_free;
  logic [3:0] near_stat_done;

  gccd_lane dut (.*);

  // Run state
  string test_name = "workload";
  string case_name = "lane_random";
  int unsigned seed = 1;
  longint cycle = 0;
  longint cycle_limit = 1000;
  bit noisy_idle = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // What the lane holds, as the top sees it
  int own_queue[$];
  longint fill_start_queue[$];
  int in_lane = 0;
  int own_grants = 0;
  bit own_draining = 1'b0;
  int own_row = 0;
  int own_codeword = 0;
  int own_drains_done = 0;
  int outer_rows = 0;
  int lane_cycles = 0;

  // The top reads a lane's status only outside its fills and grants and 16 cycles after them
  longint blind_until = 0;
  bit grant_open = 1'b0;
  bit grant_counted = 1'b1;
  longint grant_cycle = 0;

  function automatic bit status_visible();
    return cycle > blind_until && !grant_open;
  endfunction

  // Inputs seen at the last PASS_DELAY edges, newest first
  typedef struct packed {
    logic fill_valid;
    logic fill_first;
    logic [1:0] fill_hop;
    logic [127:0] fill_data;
    logic drain_valid;
    logic drain_last;
    logic [127:0] drain_data;
    logic [10:0] drain_status;
    logic ctl_valid;
    logic [1:0] ctl_hop;
    logic [3:0] stat_free;
    logic [3:0] stat_done;
  } edge_sample_t;

  edge_sample_t history [PASS_DELAY];
  edge_sample_t current;

  initial begin
    for (int stage = 0; stage < PASS_DELAY; stage++) begin
      history[stage] = '0;
    end
    current = '0;
  end

  // Edge monitor
  always @(posedge clk) begin
    current = '{
      fill_valid: near_fill_valid,
      fill_first: near_fill_first,
      fill_hop: near_fill_hop,
      fill_data: near_fill_data,
      drain_valid: far_drain_valid,
      drain_last: far_drain_last,
      drain_data: far_drain_data,
      drain_status: far_drain_status,
      ctl_valid: near_ctl_valid,
      ctl_hop: near_ctl_hop,
      stat_free: far_stat_free,
      stat_done: far_stat_done
    };

    if (rst_n !== 1'b1) begin
      for (int stage = 0; stage < PASS_DELAY; stage++) begin
        history[stage] = '0;
      end
      check_reset_outputs();
    end else begin
      check_pass_through(history[PASS_DELAY - 1]);
      check_drain(history[PASS_DELAY - 1]);
      check_own_status();
      record_own_traffic(current);
      for (int stage = PASS_DELAY - 1; stage > 0; stage--) begin
        history[stage] = history[stage - 1];
      end
      history[0] = current;
    end
  end

  function automatic void check_reset_outputs();
    if (near_drain_valid !== 1'b0 || far_fill_valid !== 1'b0 || far_ctl_valid !== 1'b0
        || near_stat_free !== 4'b0000 || near_stat_done !== 4'b0000) begin
      fail($sformatf("cycle %0d: outputs in reset: valid %b %b %b, free %b, done %b", cycle, near_drain_valid,
                     far_fill_valid, far_ctl_valid, near_stat_free, near_stat_done));
    end
  endfunction

  function automatic void check_pass_through(input edge_sample_t sample);
    logic fill_forward;
    logic ctl_forward;
    logic [1:0] fill_hop;
    logic [1:0] ctl_hop;
    fill_forward = sample.fill_valid && sample.fill_hop != 2'd0;
    ctl_forward = sample.ctl_valid && sample.ctl_hop != 2'd0;
    fill_hop = sample.fill_hop - 2'd1;
    ctl_hop = sample.ctl_hop - 2'd1;

    if (far_fill_valid !== fill_forward) begin
      fail($sformatf("cycle %0d: far_fill_valid %b, expected %b", cycle, far_fill_valid, fill_forward));
    end else if (fill_forward) begin
      if (far_fill_first !== sample.fill_first || far_fill_hop !== fill_hop || far_fill_data !== sample.fill_data) begin
        fail($sformatf("cycle %0d: far_fill first %b hop %0d data %h, expected %b %0d %h", cycle, far_fill_first,
                       far_fill_hop, far_fill_data, sample.fill_first, fill_hop, sample.fill_data));
      end
    end

    if (far_ctl_valid !== ctl_forward) begin
      fail($sformatf("cycle %0d: far_ctl_valid %b, expected %b", cycle, far_ctl_valid, ctl_forward));
    end else if (ctl_forward && far_ctl_hop !== ctl_hop) begin
      fail($sformatf("cycle %0d: far_ctl_hop %0d, expected %0d", cycle, far_ctl_hop, ctl_hop));
    end

    if (near_stat_free[3:1] !== sample.stat_free[2:0] || near_stat_done[3:1] !== sample.stat_done[2:0]) begin
      fail($sformatf("cycle %0d: outer status free %b done %b, expected %b %b", cycle, near_stat_free[3:1],
                     near_stat_done[3:1], sample.stat_free[2:0], sample.stat_done[2:0]));
    end
  endfunction

  function automatic void check_drain(input edge_sample_t sample);
    logic [127:0] expected_row;

    // Outer drain row, passed on unchanged
    if (sample.drain_valid) begin
      if (own_draining) begin
        fail($sformatf("cycle %0d: outer drain row during own drain", cycle));
      end
      if (near_drain_valid !== 1'b1 || near_drain_last !== sample.drain_last
          || near_drain_data !== sample.drain_data) begin
        fail($sformatf("cycle %0d: outer drain row not passed on (valid %b last %b)", cycle, near_drain_valid,
                       near_drain_last));
      end else if (sample.drain_last && near_drain_status !== sample.drain_status) begin
        fail($sformatf("cycle %0d: outer drain status %h, expected %h", cycle, near_drain_status,
                       sample.drain_status));
      end
      outer_rows++;
      return;
    end

    if (near_drain_valid !== 1'b1) begin
      if (near_drain_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: near_drain_valid is %b", cycle, near_drain_valid));
      end
      if (own_draining) begin
        fail($sformatf("cycle %0d: own drain stopped after %0d rows", cycle, own_row));
        own_draining = 1'b0;
      end
      return;
    end

    // Own drain row
    if (!own_draining) begin
      if (own_grants == 0 || own_queue.size() == 0) begin
        fail($sformatf("cycle %0d: drain row with no grant or no codeword", cycle));
        return;
      end
      if (cycle - grant_cycle > DRAIN_START_LIMIT) begin
        fail($sformatf("cycle %0d: drain started %0d cycles after its grant", cycle, cycle - grant_cycle));
      end
      own_grants--;
      own_draining = 1'b1;
      own_row = 0;
      own_codeword = own_queue.pop_front();
      in_lane--;
    end

    expected_row = case_words[expected_word(own_codeword, own_row)];
    if (near_drain_data !== expected_row) begin
      fail($sformatf("cycle %0d: codeword %0d row %0d is %h, expected %h", cycle, own_codeword, own_row,
                     near_drain_data, expected_row));
    end
    if (near_drain_last !== (own_row == ROWS - 1)) begin
      fail($sformatf("cycle %0d: codeword %0d row %0d has last %b", cycle, own_codeword, own_row, near_drain_last));
    end

    if (own_row == ROWS - 1) begin
      if (near_drain_status !== case_status(own_codeword)) begin
        fail($sformatf("cycle %0d: codeword %0d status %h, expected %h", cycle, own_codeword, near_drain_status,
                       case_status(own_codeword)));
      end
      if (fill_start_queue.size() > 0) begin
        lane_cycles = max_int(lane_cycles, int'(cycle - fill_start_queue.pop_front() + 1));
      end
      own_draining = 1'b0;
      own_drains_done++;
      grant_open = 1'b0;
      blind_until = cycle + BLIND_CYCLES;
    end
    own_row++;
  endfunction

  function automatic int max_int(input int first, input int second);
    return first > second ? first : second;
  endfunction

  // Status outside the blind window must agree with what the lane holds
  function automatic void check_own_status();
    if (!status_visible()) begin
      return;
    end
    if (near_stat_done[0] === 1'b1 && in_lane == 0) begin
      fail($sformatf("cycle %0d: done with no codeword in the lane", cycle));
    end
    if (near_stat_free[0] === 1'b1 && in_lane >= 2) begin
      fail($sformatf("cycle %0d: free with both slots taken", cycle));
    end
  endfunction

  function automatic void record_own_traffic(input edge_sample_t sample);
    if (sample.fill_valid && sample.fill_hop == 2'd0) begin
      if (sample.fill_first) begin
        fill_start_queue.push_back(cycle);
        in_lane++;
      end
      blind_until = cycle + BLIND_CYCLES;
    end

    // A grant while the lane holds no finished codeword must be ignored
    if (sample.ctl_valid && sample.ctl_hop == 2'd0) begin
      if (grant_counted) begin
        own_grants++;
        grant_open = 1'b1;
        grant_cycle = cycle;
      end else begin
        blind_until = cycle + BLIND_CYCLES;
      end
    end
  endfunction

  // Port drivers
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic idle_bus();
    near_fill_valid = 1'b0;
    near_fill_first = noisy_idle && random_word() % 2 == 1;
    near_fill_hop = noisy_idle ? 2'(random_word()) : 2'd0;
    near_fill_data = noisy_idle ? random_row() : '0;
  endtask

  // A codeword of -1 sends random rows, as the fill of another lane
  task automatic fill_rows(input int codeword, input logic [1:0] hop, input int row_count);
    for (int row = 0; row < row_count; row++) begin
      near_fill_valid = 1'b1;
      near_fill_first = row == 0;
      near_fill_hop = hop;
      near_fill_data = codeword >= 0 ? case_words[received_word(codeword, row)] : random_row();
      next_cycle();
    end
    if (row_count == ROWS) begin
      idle_bus();
    end
  endtask

  task automatic fill_own(input int codeword);
    own_queue.push_back(codeword);
    fill_rows(codeword, 2'd0, ROWS);
  endtask

  task automatic grant(input logic [1:0] hop);
    grant_counted = 1'b1;
    near_ctl_valid = 1'b1;
    near_ctl_hop = hop;
    next_cycle();
    near_ctl_valid = 1'b0;
    near_ctl_hop = noisy_idle ? 2'(random_word()) : 2'd0;
  endtask

  task automatic grant_ignored();
    grant_counted = 1'b0;
    near_ctl_valid = 1'b1;
    near_ctl_hop = 2'd0;
    next_cycle();
    near_ctl_valid = 1'b0;
    grant_counted = 1'b1;
  endtask

  task automatic drain_own();
    int target;
    int waited;
    target = own_drains_done + 1;
    grant(2'd0);
    waited = 0;
    while (own_drains_done < target && waited < STATUS_TIMEOUT) begin
      next_cycle();
      waited++;
    end
    if (own_drains_done < target) begin
      fail($sformatf("cycle %0d: no drain %0d cycles after the grant", cycle, waited));
    end
  endtask

  // Rows of an outer lane, as it drains after its grant
  task automatic drain_outer();
    logic [10:0] status;
    status = 11'(random_word());
    for (int row = 0; row < ROWS; row++) begin
      far_drain_valid = 1'b1;
      far_drain_last = row == ROWS - 1;
      far_drain_data = random_row();
      far_drain_status = row == ROWS - 1 ? status : 11'(random_word());
      next_cycle();
    end
    far_drain_valid = 1'b0;
    far_drain_last = noisy_idle && random_word() % 2 == 1;
    far_drain_data = noisy_idle ? random_row() : '0;
    far_drain_status = noisy_idle ? 11'(random_word()) : '0;
  endtask

  task automatic wait_own(input bit want_done);
    int waited;
    logic shown;
    waited = 0;
    do begin
      next_cycle();
      waited++;
      shown = want_done ? near_stat_done[0] : near_stat_free[0];
    end while ((!status_visible() || shown !== 1'b1) && waited < STATUS_TIMEOUT);
    if (waited >= STATUS_TIMEOUT) begin
      fail($sformatf("cycle %0d: lane not %s after %0d cycles", cycle, want_done ? "done" : "free", waited));
    end
  endtask

  // Fill as soon as the lane is free and drain as soon as it is done
  task automatic run_sustained(input int first, input int count);
    int next;
    int drained;
    int waited;
    next = first;
    drained = own_drains_done;
    waited = 0;
    while (own_drains_done - drained < count && waited < STATUS_TIMEOUT) begin
      next_cycle();
      waited++;
      if (status_visible() && near_stat_done[0] === 1'b1) begin
        drain_own();
        waited = 0;
      end else if (status_visible() && near_stat_free[0] === 1'b1 && next < first + count) begin
        fill_own(next % codewords);
        next++;
        waited = 0;
      end
    end
    if (waited >= STATUS_TIMEOUT) begin
      fail($sformatf("cycle %0d: traffic stalled after %0d drains", cycle, own_drains_done - drained));
    end
  endtask

  // rst_n is asserted between edges and released just after one, as the top's synchronizer
  // does. The inputs carry random transfers during the reset, which the lane must not take.
  task automatic apply_reset();
    #(period_ns * (0.2 + 0.6 * real'(random_below(100)) / 100.0));
    rst_n = 1'b0;
    own_queue.delete();
    fill_start_queue.delete();
    in_lane = 0;
    own_grants = 0;
    own_draining = 1'b0;
    grant_open = 1'b0;
    repeat (RESET_CYCLES) begin
      near_fill_valid = random_word() % 2 == 1;
      near_fill_first = random_word() % 2 == 1;
      near_fill_hop = 2'(random_word());
      near_fill_data = random_row();
      near_ctl_valid = random_word() % 2 == 1;
      near_ctl_hop = 2'(random_word());
      far_drain_valid = random_word() % 2 == 1;
      far_drain_last = random_word() % 2 == 1;
      far_drain_data = random_row();
      far_drain_status = 11'(random_word());
      next_cycle();
    end
    rst_n = 1'b1;
    idle_bus();
    near_ctl_valid = 1'b0;
    near_ctl_hop = 2'd0;
    far_drain_valid = 1'b0;
    far_drain_last = 1'b0;
    blind_until = cycle;
  endtask

  // Runs
  task automatic run_workload();
    run_sustained(0, codewords);
    $display("FIGURE lane_cycles %0d", lane_cycles);
    $display("FIGURE decoder_units %0d", gccd_pkg::D);
  endtask

  // Cases from the bench's decoder model, after it agrees with every case of the file
  task automatic run_model(input int count);
    check_model();
    add_model_cases(count);
    run_sustained(file_codewords, count);
  endtask

  // Directed cases for the cube roots and the column lists, and chains from C2 into R3
  task automatic run_lists();
    check_model();
    add_list_cases(CHAIN_CASES);
    run_sustained(file_codewords, codewords - file_codewords);
  endtask

  // A grant while passes run, a second fill while a finished codeword waits, a late grant
  task automatic run_slots();
    fill_own(0);
    wait_cycles(int'(BLIND_CYCLES) + 100);
    grant_ignored();
    wait_own(1'b1);
    wait_own(1'b0);
    fill_own(1 % codewords);
    wait_cycles(int'(BLIND_CYCLES) + 600);
    if (near_stat_done[0] !== 1'b1 || near_stat_free[0] !== 1'b0) begin
      fail($sformatf("cycle %0d: two codewords held, done %b free %b", cycle, near_stat_done[0], near_stat_free[0]));
    end
    drain_own();
    wait_own(1'b1);
    wait_cycles(200);
    drain_own();
    run_sustained(2, 2);
  endtask

  // rst_n at random points of fills, passes and drains, with one or two codewords held.
  // near_stat is 0 in reset, so each new fill starts in the first cycle that shows the lane free.
  task automatic run_reset();
    for (int trial = 0; trial < 8; trial++) begin
      if (trial > 0) begin
        wait_own(1'b0);
      end
      case (trial % 4)
        0: begin
          fill_own(trial % codewords);
          wait_cycles(random_below(1100));
        end
        1: begin
          fill_own(trial % codewords);
          wait_own(1'b1);
          grant(2'd0);
          wait_cycles(random_below(130));
        end
        2: begin
          fill_rows(trial % codewords, 2'd0, 1 + random_below(127));
        end
        default: begin
          fill_own(trial % codewords);
          wait_own(1'b1);
          wait_own(1'b0);
          fill_own((trial + 1) % codewords);
          wait_cycles(random_below(1000));
        end
      endcase
      apply_reset();
      if (trial == 0) begin
        grant_ignored();
      end
    end
    wait_own(1'b0);
    run_sustained(0, 2);
  endtask

  // Fills, grants, drains and status of the outer lanes through this one
  task automatic run_hops();
    noisy_idle = 1'b1;
    fork
      forever begin
        next_cycle();
        far_stat_free = 4'(random_word());
        far_stat_done = 4'(random_word());
      end
    join_none

    fill_rows(-1, 2'd1, ROWS);
    wait_cycles(int'(BLIND_CYCLES) + 4);
    if (near_stat_free[0] !== 1'b1 || near_stat_done[0] !== 1'b0) begin
      fail($sformatf("cycle %0d: a fill for hop 1 changed own status", cycle));
    end

    fill_own(0);
    fill_rows(-1, 2'd2, ROWS);
    grant(2'd1);
    wait_cycles(3);
    drain_outer();
    grant(2'd2);
    fill_rows(-1, 2'd3, ROWS);
    drain_outer();
    wait_own(1'b1);

    grant(2'd1);
    wait_cycles(3);
    drain_outer();
    if (own_drains_done != 0) begin
      fail($sformatf("cycle %0d: own drain on a grant for hop 1", cycle));
    end
    drain_own();
    grant(2'd2);
    drain_outer();
    run_sustained(1, 1);
    disable fork;
  endtask

  // Watchdog
  initial begin
    wait (cycle > 0);
    while (cycle < cycle_limit) begin
      next_cycle();
    end
    fail($sformatf("watchdog at cycle %0d", cycle));
    finish_bench();
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    if (!load_case(case_name)) begin
      finish_bench();
    end
    cycle_limit = longint'(BUDGET * (2 * (codewords + MODEL_CASES) + 20));

    // Reset from a known edge, so that no output is judged before reset acts
    #1.0;
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload": run_workload();
      "cases": run_sustained(0, codewords);
      "model": run_model(MODEL_CASES);
      "lists": run_lists();
      "slots": run_slots();
      "reset": run_reset();
      "hops": run_hops();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(40);
    if (own_queue.size() != 0 || own_draining) begin
      fail($sformatf("cycle %0d: %0d codewords never drained", cycle, own_queue.size()));
    end
    $display("%0d codewords and %0d outer drain rows checked in %0d cycles", own_drains_done, outer_rows, cycle);
    finish_bench();
  end

endmodule
