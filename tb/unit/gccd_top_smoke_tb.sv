// Smoke test of the decoder top
module gccd_top_smoke_tb;

  import gccd_pkg::*;
  import gccd_bench_pkg::*;

  localparam realtime CLK_PERIOD = 6450ps;
  localparam realtime PCLK_PERIOD = 20000ps;
  localparam int MAX_SENT = 256;
  localparam int WATCHDOG_CYCLES = 400000;

  // Clocks and ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         det_valid = 1'b0;
  logic [63:0]  det_data = '0;
  logic         det_last = 1'b0;
  logic         det_ready;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         dec_last;
  logic [15:0]  dec_status;
  logic         dec_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  gccd u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .det_valid  (det_valid),
    .det_data   (det_data),
    .det_last   (det_last),
    .det_ready  (det_ready),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_status (dec_status),
    .dec_ready  (dec_ready),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Codewords
  // Random rows, with zeros after an early end, and the rows and status that the decoder
  // model gives for them. With +case=FILE the rows and status come from a case file of the
  // model instead.
  logic [127:0] sent_rows [MAX_SENT*128];
  logic [127:0] expected_rows [MAX_SENT*128];
  logic [10:0]  expected_lane_status [MAX_SENT];
  int           sent_beats [MAX_SENT];
  bit           sent_with_last [MAX_SENT];
  bit           framing_error [MAX_SENT];
  int           codeword_count = 0;
  bit           use_case = 1'b0;
  logic [127:0] case_words [CASE_WORDS];
  int           case_codewords = 0;
  int           case_next = 0;

  function automatic int new_codeword(input int beats, input bit with_last);
    int id;
    id = codeword_count;
    codeword_count++;
    sent_beats[id] = beats;
    sent_with_last[id] = with_last;
    framing_error[id] = beats != 256 || !with_last;
    for (int row = 0; row < 128; row++) begin
      if (use_case) begin
        sent_rows[id*128 + row] = case_words[received_word(case_next, row)];
        expected_rows[id*128 + row] = case_words[expected_word(case_next, row)];
      end else begin
        sent_rows[id*128 + row] = random_row();
        if (2*row >= beats) begin
          sent_rows[id*128 + row] = '0;
        end else if (2*row + 1 >= beats) begin
          sent_rows[id*128 + row][127:64] = '0;
        end
        model_rows[row] = sent_rows[id*128 + row];
      end
    end
    if (use_case) begin
      expected_lane_status[id] = case_words[status_word(case_next)][10:0];
      case_next = (case_next + 1) % case_codewords;
    end else begin
      model_decode();
      for (int row = 0; row < 128; row++) begin
        expected_rows[id*128 + row] = model_rows[row];
      end
      expected_lane_status[id] = model_status();
    end
    return id;
  endfunction

  // Detector source
  int  send_queue[$];
  int  expect_queue[$];
  int  expect_sequence[$];
  bit  abort_sending = 1'b0;
  bit  sending = 1'b0;
  int  idle_percent = 0;
  int  arrivals = 0;

  // Inputs change at the falling edge, where det_ready already holds the value that
  // the next rising edge will use.
  initial begin
    forever begin
      wait (send_queue.size() != 0);
      sending = 1'b1;
      begin
        int id;
        bit accepted;
        id = send_queue.pop_front();
        @(negedge clk);
        for (int beat = 0; beat < sent_beats[id] && !abort_sending; beat++) begin
          while (random_below(100) < idle_percent && !abort_sending) begin
            det_valid = 1'b0;
            @(negedge clk);
          end
          det_valid = 1'b1;
          det_data = beat[0] ? sent_rows[id*128 + beat/2][127:64] : sent_rows[id*128 + beat/2][63:0];
          det_last = sent_with_last[id] && beat == sent_beats[id] - 1;
          accepted = 1'b0;
          while (!accepted && !abort_sending) begin
            accepted = det_ready;
            @(negedge clk);
          end
          if (accepted && beat == sent_beats[id] - 1) begin
            expect_queue.push_back(id);
            expect_sequence.push_back(arrivals % 16);
            arrivals++;
          end
        end
        det_valid = 1'b0;
        det_last = 1'b0;
      end
      sending = 1'b0;
    end
  end

  // Decoded sink
  int          ready_percent = 100;
  int          beat_count = 0;
  int          received = 0;
  int          out_uncorrectable = 0;
  int          out_framing = 0;
  longint      out_corrected = 0;
  longint      cycle = 0;
  longint      last_times[$];
  logic [63:0] held_data;
  logic        held_last;
  logic [15:0] held_status;
  bit          was_stalled = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && random_below(100) < ready_percent) begin
      dec_ready <= 1'b1;
    end else begin
      dec_ready <= 1'b0;
    end
  end

  // A beat that was not taken must stay exactly as it was, unless the core is reset
  always @(posedge clk) begin
    if (was_stalled && rst_n) begin
      assert (dec_valid && dec_data == held_data && dec_last == held_last && dec_status == held_status)
      else fail($sformatf("dec_valid or its data changed before dec_ready at cycle %0d", cycle));
    end
    was_stalled <= dec_valid && !dec_ready;
    held_data <= dec_data;
    held_last <= dec_last;
    held_status <= dec_status;
  end

  always @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected beat at cycle %0d", cycle));
      end else begin
        int id;
        int row;
        logic [63:0] want;
        logic [15:0] want_status;
        id = expect_queue[0];
        row = beat_count / 2;
        want = beat_count[0] ? expected_rows[id*128 + row][127:64] : expected_rows[id*128 + row][63:0];
        want_status = '0;
        if (beat_count == 255) begin
          want_status = {expected_lane_status[id][10], framing_error[id], expected_lane_status[id][9:0], 4'(expect_sequence[0])};
        end
        if (dec_data !== want) begin
          fail($sformatf("codeword %0d beat %0d data %h, expected %h", id, beat_count, dec_data, want));
        end
        if (dec_last !== (beat_count == 255)) begin
          fail($sformatf("codeword %0d beat %0d dec_last %b", id, beat_count, dec_last));
        end
        if (dec_status !== want_status) begin
          fail($sformatf("codeword %0d beat %0d status %h, expected %h", id, beat_count, dec_status, want_status));
        end
        if (beat_count == 255) begin
          beat_count = 0;
          received++;
          out_uncorrectable += int'(want_status[15]);
          out_framing += int'(want_status[14]);
          out_corrected += longint'(want_status[13:4]);
          last_times.push_back(cycle);
          void'(expect_queue.pop_front());
          void'(expect_sequence.pop_front());
        end else begin
          beat_count++;
        end
      end
    end
  end

  // No control output is unknown once the first reset is over
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset_done) begin
      assert (!$isunknown({det_ready, dec_valid, dec_last, dec_status}))
      else fail($sformatf("unknown stream control output at cycle %0d", cycle));
      if (dec_valid) begin
        assert (!$isunknown(dec_data))
        else fail($sformatf("unknown dec_data at cycle %0d", cycle));
      end
    end
  end

  always @(posedge pclk) begin
    if (reset_done) begin
      assert (!$isunknown({apb_pready, apb_pslverr}))
      else fail("unknown APB control output");
    end
  end

  // Each domain stays in reset for two edges after its reset input rises
  logic [1:0] core_release;
  logic [1:0] apb_release;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_release <= '0;
    end else begin
      core_release <= {core_release[0], 1'b1};
    end
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_release <= '0;
    end else begin
      apb_release <= {apb_release[0], 1'b1};
    end
  end

  // Resets hold the stream ports still. The first edge is left out, because a random
  // start state with the reset already low sees no reset edge before it.
  always @(posedge clk) begin
    if (!core_release[1] && cycle > 0) begin
      assert (!det_ready && !dec_valid)
      else fail($sformatf("stream port active in reset at cycle %0d", cycle));
    end
  end

  always @(posedge pclk) begin
    if (!apb_release[1] && cycle > 1) begin
      assert (apb_pready === 1'b0 && apb_pslverr === 1'b0)
      else fail("apb_pready or apb_pslverr high in reset");
    end
  end

  // APB master
  logic [31:0] read_data;
  bit          read_error;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    apb_access(1'b0, address, '0);
    if (read_data !== expected || read_error !== 1'b0) begin
      fail($sformatf("%s read %h (pslverr %b), expected %h", name, read_data, read_error, expected));
    end
  endtask

  // Counters since the last reset of either domain
  int     count_in = 0;
  int     count_out = 0;
  int     count_uncorrectable = 0;
  int     count_framing = 0;
  longint count_corrected = 0;

  task automatic check_counters();
    repeat (4) @(posedge pclk);
    check_register(12'h010, 32'(arrivals - count_in), "CODEWORDS_IN");
    check_register(12'h014, 32'(received - count_out), "CODEWORDS_OUT");
    check_register(12'h018, 32'(out_uncorrectable - count_uncorrectable), "UNCORRECTABLE");
    check_register(12'h01C, 32'(out_framing - count_framing), "FRAMING");
    check_register(12'h020, 32'(out_corrected - count_corrected), "CORRECTED_BITS");
  endtask

  task automatic clear_counts();
    count_in = arrivals;
    count_out = received;
    count_uncorrectable = out_uncorrectable;
    count_framing = out_framing;
    count_corrected = out_corrected;
  endtask

  task automatic queue_codewords(input int count);
    for (int index = 0; index < count; index++) begin
      send_queue.push_back(new_codeword(256, 1'b1));
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || sending || expect_queue.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d codewords still expected after %0d cycles", expect_queue.size(), limit));
    end
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog expired");
    finish_bench();
  end

  // Test sequence
  initial begin
    string case_file;
    int unsigned seed;
    int interval;
    int first;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    if ($value$plusargs("case=%s", case_file)) begin
      use_case = 1'b1;
      $readmemh(case_file, case_words);
      case_codewords = int'(case_words[0]);
      if (case_codewords == 0) begin
        fail($sformatf("no codewords in %s", case_file));
        finish_bench();
      end
    end

    // Both resets, asserted with an edge so that a random start state is cleared at once
    #1ps;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    reset_done = 1'b1;

    // Registers
    check_register(12'h000, {ID_CODE, ID_VERSION, 4'(LANES), 4'(D)}, "ID");
    check_register(12'h008, 32'd1, "STATUS");
    check_register(12'h004, 32'd0, "CTRL");
    apb_access(1'b0, 12'h00C, '0);
    if (!read_error || read_data !== '0) begin
      fail("unmapped read did not give pslverr and zero");
    end
    apb_access(1'b1, 12'h000, 32'hFFFF_FFFF);
    if (!read_error) begin
      fail("write to ID did not give pslverr");
    end
    check_register(12'h000, {ID_CODE, ID_VERSION, 4'(LANES), 4'(D)}, "ID after write");

    // hold_input keeps det_ready low
    apb_access(1'b1, 12'h004, 32'd1);
    check_register(12'h004, 32'd1, "CTRL");
    queue_codewords(1);
    repeat (200) begin
      @(posedge clk);
      if (det_ready) begin
        fail("det_ready high while CTRL.hold_input is set");
        break;
      end
    end
    apb_access(1'b1, 12'h004, 32'd0);

    // Random gaps and backpressure, with framing errors
    $display("phase: gaps and backpressure");
    idle_percent = 20;
    ready_percent = 60;
    // A case file gives no expected rows for a codeword cut short
    queue_codewords(4);
    if (!use_case) begin
      send_queue.push_back(new_codeword(75, 1'b1));
      send_queue.push_back(new_codeword(256, 1'b0));
    end
    queue_codewords(2);
    if (!use_case) begin
      send_queue.push_back(new_codeword(1, 1'b1));
      send_queue.push_back(new_codeword(130, 1'b1));
    end
    queue_codewords(3);
    wait_drained(60000);
    check_counters();

    // Long stall on the output, then drains back to back
    $display("phase: output stall");
    idle_percent = 0;
    ready_percent = 0;
    queue_codewords(12);
    repeat (12000) @(posedge clk);
    ready_percent = 100;
    wait_drained(60000);

    // Sustained rate
    $display("phase: sustained");
    ready_percent = 100;
    idle_percent = 0;
    first = last_times.size();
    queue_codewords(96);
    wait_drained(100000);
    // The window leaves out the first codewords and the tail that drains after the input stops
    if (last_times.size() - first == 96) begin
      interval = int'((last_times[first + 88] - last_times[first + 8]) / 80);
      $display("FIGURE codeword_interval %0d", interval);
    end else begin
      fail("codewords missing in the sustained run");
    end
    check_counters();

    // APB reset alone, with codewords waiting in the lanes
    $display("phase: presetn alone");
    ready_percent = 0;
    queue_codewords(6);
    while (send_queue.size() != 0 || sending) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    clear_counts();
    // The setup phase falls in the last cycle of reset and the access phase in the first one after it
    @(negedge pclk);
    if (apb_pready) begin
      fail("apb_pready high in the first release cycle");
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = 12'h000;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    if (!apb_pready || apb_prdata !== {ID_CODE, ID_VERSION, 4'(LANES), 4'(D)} || apb_pslverr) begin
      fail($sformatf("first access after presetn: pready %b prdata %h", apb_pready, apb_prdata));
    end
    apb_penable = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    check_register(12'h004, 32'd0, "CTRL after presetn");
    check_counters();
    ready_percent = 100;
    wait_drained(60000);
    check_counters();

    // Core reset alone in mid-traffic
    $display("phase: rst_n alone");
    ready_percent = 70;
    queue_codewords(8);
    repeat (2500) @(posedge clk);
    abort_sending = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    check_register(12'h008, 32'd0, "STATUS in rst_n");
    check_register(12'h014, 32'd0, "CODEWORDS_OUT in rst_n");
    send_queue.delete();
    expect_queue.delete();
    expect_sequence.delete();
    beat_count = 0;
    arrivals = 0;
    abort_sending = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    clear_counts();
    repeat (4) @(posedge pclk);
    check_register(12'h008, 32'd1, "STATUS after rst_n");
    check_counters();
    queue_codewords(6);
    wait_drained(60000);
    check_counters();

    $display("codewords checked: %0d", received);
    finish_bench();
  end

endmodule
