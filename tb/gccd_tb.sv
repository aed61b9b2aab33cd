`timescale 1ns / 1ps

// Top testbench: detector stream in, decoded stream out, APB registers
module gccd_tb;

  import gccd_bench_pkg::*;
  import gccd_top_bench_pkg::*;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 80.0;
  localparam int RELEASE_CYCLES = 2;
  localparam int BEATS = 256;
  localparam int NO_LAST = 256;
  localparam int BUDGET = 352 + 3072 / gccd_pkg::D;
  localparam int LANES = 4;
  localparam int STAGING_SLOTS = 2;
  localparam int FILL_STALL = 132;
  localparam int TOP_INTERVAL = 384;
  localparam int WAIT_LIMIT = 20000 + 8 * BUDGET;
  localparam longint CYCLE_LIMIT = 150000 + 60 * BUDGET;

  // Every drive lands DRIVE_NS after a clock edge, so the design samples it at the next
  // edge in every simulator, whatever order the processes of one edge run in. Transfers
  // are counted by edge monitors, which see the values from before the edge.
  localparam real DRIVE_NS = 0.5;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] CODEWORDS_IN_ADDRESS = 12'h010;
  localparam logic [11:0] CODEWORDS_OUT_ADDRESS = 12'h014;
  localparam logic [11:0] UNCORRECTABLE_ADDRESS = 12'h018;
  localparam logic [11:0] FRAMING_ADDRESS = 12'h01C;
  localparam logic [11:0] CORRECTED_BITS_ADDRESS = 12'h020;
  localparam logic [31:0] ID_VALUE = {16'h6CCD, 8'h01, 4'd4, 4'(gccd_pkg::D)};

  // Clocks
  real period_ns = 6.45;
  real pclk_phase_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts at a phase of its own for each seed
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk_phase_ns = 1.0 + real'((phase_seed * 37) % 190) / 10.0;
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // Top ports
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic det_valid = 1'b0;
  logic det_last = 1'b0;
  logic [63:0] det_data = '0;
  logic det_ready;
  logic dec_valid;
  logic dec_last;
  logic [63:0] dec_data;
  logic [15:0] dec_status;
  logic dec_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [gccd_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [gccd_pkg::SCAN_CHAINS-1:0] scan_out;

  gccd dut (.*);

  // Run state
  string test_name = "workload";
  string case_name = "top_stream";
  int unsigned seed = 1;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic next_pclk();
    @(posedge pclk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic settle_pclk(input int count);
    repeat (count) next_pclk();
  endtask

  // A codeword to send: a case codeword, or the zero codeword with single errors in distinct
  // rows. The decoder corrects each such error in its row pass, so the expected output of the
  // second kind is all zero, whatever part of it an early det_last cuts off.
  localparam int MAX_ERRORS = 8;

  typedef struct packed {
    logic from_case;
    logic [7:0] codeword;
    logic [8:0] last_beat;
    logic [3:0] errors;
    logic [MAX_ERRORS-1:0][13:0] error_at;
  } send_t;

  typedef struct packed {
    send_t item;
    logic [15:0] status;
  } expect_t;

  function automatic send_t case_item(input int codeword, input int last_beat);
    send_t item;
    item = '0;
    item.from_case = 1'b1;
    item.codeword = 8'(codeword % codewords);
    item.last_beat = 9'(last_beat);
    return item;
  endfunction

  // A case codeword cut by an early det_last, added to the case words with the model's decode
  function automatic send_t cut_item(input int source, input int last_beat);
    int codeword;
    logic [127:0] row_value;
    codeword = codewords;
    for (int row = 0; row < ROWS; row++) begin
      row_value = case_words[received_word(source % codewords, row)];
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        if (2 * row + bit_index / 64 > last_beat) begin
          row_value[bit_index] = 1'b0;
        end
      end
      case_words[received_word(codeword, row)] = row_value;
      model_rows[row] = row_value;
    end
    model_decode();
    for (int row = 0; row < ROWS; row++) begin
      case_words[expected_word(codeword, row)] = model_rows[row];
    end
    case_words[status_word(codeword)] = {117'h0, model_status()};
    codewords++;
    return case_item(codeword, last_beat);
  endfunction

  function automatic send_t zero_item(input int errors, input int last_beat);
    send_t item;
    int row;
    bit taken;
    item = '0;
    item.last_beat = 9'(last_beat);
    item.errors = 4'(errors);
    for (int error = 0; error < errors; error++) begin
      do begin
        row = random_below(ROWS);
        taken = 1'b0;
        for (int other = 0; other < error; other++) begin
          taken |= item.error_at[other][13:7] == 7'(row);
        end
      end while (taken);
      item.error_at[error] = {7'(row), 7'(random_below(ROWS))};
    end
    return item;
  endfunction

  function automatic logic [127:0] received_row(input send_t item, input int row);
    logic [127:0] value;
    if (item.from_case) begin
      return case_words[received_word(int'(item.codeword), row)];
    end
    value = '0;
    for (int error = 0; error < MAX_ERRORS; error++) begin
      if (error < int'(item.errors) && item.error_at[error][13:7] == 7'(row)) begin
        value[item.error_at[error][6:0]] = 1'b1;
      end
    end
    return value;
  endfunction

  function automatic logic [127:0] expected_row(input send_t item, input int row);
    return item.from_case ? case_words[expected_word(int'(item.codeword), row)] : '0;
  endfunction

  // Lane status of a codeword as it arrived; an early det_last zeroes the rest of the array
  function automatic logic [10:0] expected_lane_status(input send_t item);
    int corrected;
    int beat;
    if (item.from_case) begin
      return case_status(int'(item.codeword));
    end
    corrected = 0;
    for (int error = 0; error < MAX_ERRORS; error++) begin
      beat = 2 * int'(item.error_at[error][13:7]) + int'(item.error_at[error][6]);
      if (error < int'(item.errors) && (int'(item.last_beat) == NO_LAST || beat <= int'(item.last_beat))) begin
        corrected++;
      end
    end
    return 11'(corrected);
  endfunction

  // Counter model: upper counts every event since the last reset was asserted, lower only
  // those after its release cycles, so both equal the register when no event falls near a
  // reset. A counter takes up to 16 pclk cycles to count an event.
  localparam int COUNT_SETTLE = 17;
  localparam int COUNTERS = 5;

  typedef enum int {
    COUNT_IN,
    COUNT_OUT,
    COUNT_UNCORRECTABLE,
    COUNT_FRAMING,
    COUNT_CORRECTED
  } counter_t;

  localparam logic [11:0] COUNTER_ADDRESS [COUNTERS] = '{
    CODEWORDS_IN_ADDRESS, CODEWORDS_OUT_ADDRESS, UNCORRECTABLE_ADDRESS, FRAMING_ADDRESS, CORRECTED_BITS_ADDRESS
  };

  logic [31:0] count_upper [COUNTERS];
  logic [31:0] count_lower [COUNTERS];
  realtime lower_from = 0.0;

  task automatic count_event(input counter_t counter, input int amount);
    count_upper[counter] += 32'(amount);
    if ($realtime >= lower_from) begin
      count_lower[counter] += 32'(amount);
    end
  endtask

  task automatic clear_counters(input realtime settle);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      count_upper[counter] = '0;
      count_lower[counter] = '0;
    end
    lower_from = settle;
  endtask

  initial begin
    clear_counters(0.0);
  end

  // Detector source
  send_t send_queue[$];
  expect_t expect_queue[$];
  int gap_percent = 0;
  int core_epoch = 0;
  int sequence_number = 0;
  int beats_accepted = 0;
  bit source_busy = 1'b0;
  realtime hold_from = 1.0e12;
  int ready_low_run = 0;
  int ready_low_longest = 0;
  int ready_low_before_full = 0;

  always @(posedge clk) begin
    if (det_valid === 1'b1 && det_ready === 1'b1) begin
      beats_accepted++;
      if ($realtime > hold_from) begin
        fail($sformatf("cycle %0d: beat accepted under hold_input", cycle));
      end
    end
    if (rst_n === 1'b1 && det_valid === 1'b1 && det_ready !== 1'b1 && hold_from > 1.0e11) begin
      ready_low_run++;
      ready_low_longest = ready_low_run > ready_low_longest ? ready_low_run : ready_low_longest;
      if (count_upper[COUNT_IN] < LANES + STAGING_SLOTS) begin
        ready_low_before_full = ready_low_run > ready_low_before_full ? ready_low_run : ready_low_before_full;
      end
    end else begin
      ready_low_run = 0;
    end
  end

  longint last_in_cycle = 0;

  task automatic arrive(input send_t item);
    expect_t entry;
    logic [10:0] lane_status;
    lane_status = expected_lane_status(item);
    entry.item = item;
    entry.status = {lane_status[10], item.last_beat != 9'd255, lane_status[9:0], 4'(sequence_number)};
    expect_queue.push_back(entry);
    sequence_number++;
    last_in_cycle = cycle;
    count_event(COUNT_IN, 1);
  endtask

  // A run can keep the last beat of a codeword back until a chosen cycle
  bit hold_last_beat = 1'b0;

  task automatic send_codeword(input send_t item);
    int epoch;
    int final_beat;
    int accepted;
    logic [127:0] row_value;
    epoch = core_epoch;
    final_beat = int'(item.last_beat) == NO_LAST ? BEATS - 1 : int'(item.last_beat);
    source_busy = 1'b1;
    for (int beat = 0; beat <= final_beat; beat++) begin
      while (gap_percent != 0 && random_below(100) < gap_percent) begin
        next_cycle();
      end
      if (epoch != core_epoch) begin
        break;
      end
      while (hold_last_beat && beat == final_beat && epoch == core_epoch) begin
        next_cycle();
      end
      row_value = received_row(item, beat / 2);
      det_valid = 1'b1;
      det_data = row_value[64 * (beat % 2) +: 64];
      det_last = beat == int'(item.last_beat);
      accepted = beats_accepted;
      do begin
        next_cycle();
      end while (beats_accepted == accepted && epoch == core_epoch);
      det_valid = 1'b0;
      det_last = 1'b0;
      det_data = {random_word(), random_word()};
      if (epoch != core_epoch) begin
        break;
      end
      if (beat == final_beat) begin
        arrive(item);
      end
    end
    source_busy = 1'b0;
  endtask

  // A codeword starts at once when rst_n rises, so its first beat is offered in the
  // first cycle after the release, or during the reset when offer_in_reset is set.
  bit offer_in_reset = 1'b0;

  initial begin
    forever begin
      if ((rst_n === 1'b1 || offer_in_reset) && send_queue.size() > 0) begin
        send_codeword(send_queue.pop_front());
      end else begin
        @(posedge clk or posedge rst_n);
        #(DRIVE_NS);
      end
    end
  end

  task automatic queue_cases(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      send_queue.push_back(case_item(index, 255));
    end
  endtask

  // Decoded stream sink
  int ready_percent = 100;
  bit ready_low = 1'b0;
  bit ready_one_codeword = 1'b0;
  int out_beat = 0;
  int codewords_out = 0;
  longint last_beat_cycles[$];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      check_beat();
    end
    dec_ready <= !ready_low && (ready_percent >= 100 || random_below(100) < ready_percent);
  end

  task automatic check_beat();
    expect_t entry;
    logic [127:0] row_value;
    logic [63:0] expected_data;
    logic [15:0] expected_status;
    if (expect_queue.size() == 0) begin
      fail($sformatf("cycle %0d: decoded beat with no codeword outstanding", cycle));
      return;
    end
    entry = expect_queue[0];
    row_value = expected_row(entry.item, out_beat / 2);
    expected_data = row_value[64 * (out_beat % 2) +: 64];
    expected_status = out_beat == BEATS - 1 ? entry.status : 16'h0000;
    if (dec_data !== expected_data) begin
      fail($sformatf("cycle %0d: codeword %0d (sequence %0d) beat %0d is %h, expected %h", cycle,
                     entry.item.codeword, entry.status[3:0], out_beat, dec_data, expected_data));
    end
    if (dec_last !== (out_beat == BEATS - 1)) begin
      fail($sformatf("cycle %0d: dec_last %b on beat %0d", cycle, dec_last, out_beat));
    end
    if (dec_status !== expected_status) begin
      fail($sformatf("cycle %0d: dec_status %h on beat %0d, expected %h", cycle, dec_status, out_beat,
                     expected_status));
    end
    out_beat++;
    if (out_beat == BEATS) begin
      void'(expect_queue.pop_front());
      out_beat = 0;
      codewords_out++;
      last_beat_cycles.push_back(cycle);
      count_event(COUNT_OUT, 1);
      count_event(COUNT_UNCORRECTABLE, int'(entry.status[15]));
      count_event(COUNT_FRAMING, int'(entry.status[14]));
      count_event(COUNT_CORRECTED, int'(entry.status[13:4]));
      if (ready_one_codeword) begin
        ready_low = 1'b1;
      end
    end
  endtask

  // Decoded stream holds until accepted
  property output_held;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      dec_valid && !dec_ready |=> dec_valid && $stable(dec_data) && $stable(dec_last) && $stable(dec_status);
  endproperty

  assert property (output_held)
    else fail($sformatf("cycle %0d: decoded beat changed before it was accepted", cycle));

  // No transfer while a domain is in reset, release cycles included, and no unknown
  // handshake output once reset has acted
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;
  int core_release_edges = 0;
  int apb_release_edges = 0;

  // det_ready rises at the fifth clk edge after rst_n is released, unless a hold is set.
  // In test_mode the synchronizers pass each reset straight through, which takes away
  // both release cycles.
  localparam int READY_RISE_EDGE = 5;

  int release_cycles;
  int ready_rise_edge;

  assign release_cycles = test_mode ? 0 : RELEASE_CYCLES;
  assign ready_rise_edge = READY_RISE_EDGE - RELEASE_CYCLES + release_cycles;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_seen = 1'b1;
      core_release_edges = 0;
    end
    if (core_reset_seen && (rst_n !== 1'b1 || core_release_edges < release_cycles)) begin
      if (det_ready !== 1'b0 || dec_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: det_ready %b dec_valid %b in core reset", cycle, det_ready, dec_valid));
      end
    end else if (core_reset_seen && $isunknown({det_ready, dec_valid})) begin
      fail($sformatf("cycle %0d: det_ready %b dec_valid %b", cycle, det_ready, dec_valid));
    end else if (core_reset_seen && core_release_edges < ready_rise_edge && det_ready !== 1'b0) begin
      fail($sformatf("cycle %0d: det_ready rose at edge %0d after the core reset", cycle, core_release_edges));
    end else if (core_reset_seen && core_release_edges == ready_rise_edge && hold_from > 1.0e11
                 && det_ready !== 1'b1) begin
      fail($sformatf("cycle %0d: det_ready still 0 after edge %0d from the core reset", cycle, ready_rise_edge));
    end
    if (rst_n === 1'b1 && core_release_edges <= ready_rise_edge) begin
      core_release_edges++;
    end
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_reset_seen = 1'b1;
      apb_release_edges = 0;
    end
    if (apb_reset_seen && (presetn !== 1'b1 || apb_release_edges < release_cycles)) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail($sformatf("%0t: apb_pready %b apb_pslverr %b in APB reset", $realtime, apb_pready, apb_pslverr));
      end
    end else if (apb_reset_seen && apb_pready !== 1'b1) begin
      fail($sformatf("%0t: apb_pready %b out of reset", $realtime, apb_pready));
    end
    if (presetn === 1'b1 && apb_release_edges < release_cycles) begin
      apb_release_edges++;
    end
  end

  // APB master
  int apb_completed = 0;
  logic [31:0] apb_read_data = '0;
  logic apb_read_error = 1'b0;

  always @(posedge pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      apb_completed++;
      apb_read_data = apb_prdata;
      apb_read_error = apb_pslverr;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    int completed;
    next_pclk();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    next_pclk();
    apb_penable = 1'b1;
    completed = apb_completed;
    waited = 0;
    do begin
      next_pclk();
      waited++;
    end while (apb_completed == completed && waited < 64);
    if (apb_completed == completed) begin
      fail($sformatf("%0t: APB access to %h never completed", $realtime, address));
    end
    read_data = apb_read_data;
    error = apb_read_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(random_word());
    apb_pwdata = random_word();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error);
    logic [31:0] read_data;
    logic read_error;
    apb_access(1'b0, address, '0, read_data, read_error);
    if (read_error !== error || (!error && read_data !== value) || (error && read_data !== '0)) begin
      fail($sformatf("%0t: read %h gave %h error %b, expected %h error %b", $realtime, address, read_data,
                     read_error, error ? 32'h0 : value, error));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error);
    logic [31:0] read_data;
    logic write_error;
    apb_access(1'b1, address, value, read_data, write_error);
    if (write_error !== error) begin
      fail($sformatf("%0t: write %h to %h gave error %b, expected %b", $realtime, value, address, write_error,
                     error));
    end
  endtask

  // A hold reaches det_ready within 4 clk cycles of the completing cycle of its write
  task automatic set_hold(input bit hold);
    if (!hold) begin
      hold_from = 1.0e12;
    end
    expect_write(CTRL_ADDRESS, {31'h0, hold}, 1'b0);
    if (hold) begin
      hold_from = $realtime - DRIVE_NS + 4.0 * period_ns + 0.01;
    end
  endtask

  task automatic check_counters(input string when);
    logic [31:0] read_data;
    logic read_error;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      apb_access(1'b0, COUNTER_ADDRESS[counter], '0, read_data, read_error);
      if (read_error !== 1'b0 || read_data < count_lower[counter] || read_data > count_upper[counter]) begin
        fail($sformatf("%s: counter %h reads %0d error %b, expected %0d to %0d", when, COUNTER_ADDRESS[counter],
                       read_data, read_error, count_lower[counter], count_upper[counter]));
      end
    end
  endtask

  // Resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_epoch++;
    expect_queue.delete();
    out_beat = 0;
    sequence_number = 0;
    clear_counters(1.0e12);
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    hold_from = 1.0e12;
    clear_counters(1.0e12);
  endtask

  task automatic release_resets();
    rst_n = 1'b1;
    presetn = 1'b1;
    lower_from = $realtime + 2.0 * PCLK_PERIOD_NS + period_ns;
  endtask

  // Distance from a time to the nearest rising edge of either clock
  function automatic real edge_distance(input real time_ns);
    real clk_phase;
    real pclk_phase;
    clk_phase = time_ns - period_ns / 2.0;
    clk_phase = clk_phase - period_ns * $floor(clk_phase / period_ns);
    pclk_phase = time_ns - pclk_phase_ns - PCLK_PERIOD_NS / 2.0;
    pclk_phase = pclk_phase - PCLK_PERIOD_NS * $floor(pclk_phase / PCLK_PERIOD_NS);
    clk_phase = clk_phase < period_ns - clk_phase ? clk_phase : period_ns - clk_phase;
    pclk_phase = pclk_phase < PCLK_PERIOD_NS - pclk_phase ? pclk_phase : PCLK_PERIOD_NS - pclk_phase;
    return clk_phase < pclk_phase ? clk_phase : pclk_phase;
  endfunction

  // A reset edge that met a clock edge would leave the release cycles to the simulator's
  // order of events, so both ends of the pulse are moved at least 1 ns away from either clock.
  task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
    while (edge_distance($realtime) < 1.0 || edge_distance($realtime + length_ns) < 1.0) begin
      #0.25;
    end
    if (core) begin
      assert_core_reset();
    end
    if (apb) begin
      assert_apb_reset();
    end
    #(length_ns);
    release_resets();
  endtask

  // Waits
  task automatic wait_all_out(input string when);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || source_busy || expect_queue.size() > 0) && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("%s: %0d codewords still outstanding at cycle %0d", when, send_queue.size() + expect_queue.size(),
                     cycle));
    end
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || source_busy) && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("cycle %0d: detector stream stuck", cycle));
    end
  endtask

  // Runs
  // A codeword spends up to 352 + 3,072 / D cycles in a lane, which sets the length of every
  // run, so each run but the workload keeps to a few codewords.

  // The workload is a steady stream with dec_ready held high. Its interval is the mean over
  // the last 16 intervals between last beats at dec, long after the lanes and both staging
  // slots have filled. The intervals repeat every four codewords at D = 1, 2 and 4, so the
  // window holds four whole periods. The mean from the third to the eighth codeword, while the
  // pipeline fills, is printed as a note for comparison.
  // Dispatch gives an idle block's first codewords one to each free lane, so both staging
  // slots can be full only once every lane holds one. Until then det_ready may only drop
  // around fill bursts, which a lane that never takes a codeword would break.
  localparam int WORKLOAD_CODEWORDS = 24;
  localparam int STEADY_INTERVALS = 16;
  localparam int FILL_FIRST = 2;
  localparam int FILL_LAST = 7;

  // Mean interval between the last beats of two codewords, in whole cycles
  function automatic longint mean_interval(input int first, input int last);
    longint intervals;
    intervals = longint'(last - first);
    return (last_beat_cycles[last] - last_beat_cycles[first] + intervals / 2) / intervals;
  endfunction

  task automatic run_workload();
    longint interval;
    longint rate_limit;
    queue_cases(0, WORKLOAD_CODEWORDS);
    wait_all_out("workload");
    if (last_beat_cycles.size() == WORKLOAD_CODEWORDS) begin
      interval = mean_interval(WORKLOAD_CODEWORDS - 1 - STEADY_INTERVALS, WORKLOAD_CODEWORDS - 1);
      $display("FIGURE codeword_interval %0d", interval);
      $display("NOTE codeword_interval_fill %0d", mean_interval(FILL_FIRST, FILL_LAST));

      // Four lanes at their budget, or the top's own cost where that is slower, with 5% for
      // the fill and drain bursts that its two sides share
      rate_limit = BUDGET / LANES > TOP_INTERVAL ? BUDGET / LANES : TOP_INTERVAL * 105 / 100;
      if (interval > rate_limit) begin
        fail($sformatf("codeword_interval %0d is over %0d", interval, rate_limit));
      end
    end

    if (ready_low_before_full > FILL_STALL) begin
      fail($sformatf("det_ready low for %0d cycles before codeword %0d arrived, while a lane was due to be free",
                     ready_low_before_full, LANES + STAGING_SLOTS - 1));
    end

    // While the lanes keep up, only fill bursts stop the input
    if (BUDGET <= LANES * TOP_INTERVAL && ready_low_longest > FILL_STALL) begin
      fail($sformatf("det_ready low for %0d cycles in a row", ready_low_longest));
    end
    settle_pclk(COUNT_SETTLE);
    check_counters("workload");
  endtask

  // dec_ready low for a long stretch while the block is full
  task automatic run_backpressure();
    int waited;
    gap_percent = 10;
    ready_percent = 70;
    queue_cases(0, 9);
    waited = 0;
    while (codewords_out < 1 && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("backpressure: no codeword out by cycle %0d", cycle));
    end
    ready_low = 1'b1;
    wait_cycles(BUDGET);
    ready_low = 1'b0;
    wait_all_out("backpressure");
    settle_pclk(COUNT_SETTLE);
    check_counters("backpressure");
  endtask

  // Every lane holds a finished codeword and both reorder slots are full, then all of them
  // drain back to back in arrival order. Codewords 1 to 4 each leave while the next one
  // drains into the other reorder slot, so the top alone sets their rate, 256 beats and a
  // 128-cycle drain apiece.
  task automatic run_drains();
    longint span;
    ready_low = 1'b1;
    queue_cases(0, 8);
    wait_sent();
    wait_cycles(BUDGET + 600);
    ready_low = 1'b0;
    wait_all_out("drains");
    if (last_beat_cycles.size() == 8) begin
      span = last_beat_cycles[4] - last_beat_cycles[0];
      if (span > 4 * TOP_INTERVAL) begin
        fail($sformatf("codewords 1 to 4 took %0d cycles after codeword 0, over 4 x %0d", span, TOP_INTERVAL));
      end
    end
  endtask

  // Early and missing det_last
  task automatic run_framing();
    gap_percent = 15;
    ready_percent = 80;
    send_queue.push_back(case_item(0, 255));
    send_queue.push_back(zero_item(6, 100));
    send_queue.push_back(case_item(1, NO_LAST));
    send_queue.push_back(zero_item(3, 0));
    send_queue.push_back(cut_item(6, 200));
    send_queue.push_back(case_item(3, NO_LAST));
    send_queue.push_back(zero_item(8, 254));
    send_queue.push_back(cut_item(7, 31));
    send_queue.push_back(case_item(4, 255));
    wait_all_out("framing");
    settle_pclk(COUNT_SETTLE);
    check_counters("framing");
  endtask

  task automatic run_apb();
    logic [11:0] unmapped [8] = '{12'h001, 12'h005, 12'h00C, 12'h011, 12'h024, 12'h100, 12'h804, 12'hFFC};
    logic [11:0] read_only [7] = '{ID_ADDRESS, STATUS_ADDRESS, CODEWORDS_IN_ADDRESS, CODEWORDS_OUT_ADDRESS,
                                   UNCORRECTABLE_ADDRESS, FRAMING_ADDRESS, CORRECTED_BITS_ADDRESS};

    // Reset values
    expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
    check_counters("reset values");

    // Unmapped and read-only addresses
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, 1'b1);
      expect_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
    expect_write(ID_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
    expect_write(STATUS_ADDRESS, 32'h0, 1'b1);
    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);

    // Control register
    expect_write(CTRL_ADDRESS, 32'hFFFF_FFFF, 1'b0);
    expect_read(CTRL_ADDRESS, 32'h1, 1'b0);
    expect_write(CTRL_ADDRESS, 32'hFFFF_FFFE, 1'b0);
    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);

    // hold_input stops the detector stream, before a codeword and inside one
    set_hold(1'b1);
    queue_cases(0, 2);
    wait_cycles(300);
    set_hold(1'b0);
    wait (beats_accepted >= 100);
    set_hold(1'b1);
    wait_cycles(300);
    set_hold(1'b0);
    send_queue.push_back(zero_item(7, 255));
    send_queue.push_back(zero_item(3, 50));
    queue_cases(2, 2);
    wait_all_out("apb");

    // Counters after traffic, and writes that must not change them
    settle_pclk(COUNT_SETTLE);
    check_counters("after traffic");
    foreach (read_only[index]) begin
      expect_write(read_only[index], random_word(), 1'b1);
    end
    check_counters("after read-only writes");
    expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
  endtask

  // rst_n alone in mid-traffic, then a longer one that keeps CTRL and its hold. The codeword
  // held back by the hold is dropped by a last core reset once it has been taken.
  task automatic run_reset_core();
    gap_percent = 5;
    ready_percent = 90;
    queue_cases(0, 5);
    wait_cycles(600 + random_below(600));
    gap_percent = 0;
    #(period_ns * real'(random_below(100)) / 100.0);
    send_queue.delete();
    pulse_reset(1'b1, 1'b0, RESET_NS);
    queue_cases(3, 2);
    settle_pclk(14);
    check_counters("after rst_n");
    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
    wait_all_out("reset_core");
    settle_pclk(COUNT_SETTLE);
    check_counters("reset_core end");

    set_hold(1'b1);
    #(period_ns / 3.0);
    assert_core_reset();
    settle_pclk(3);
    expect_read(STATUS_ADDRESS, 32'h0, 1'b0);
    settle_pclk(11);
    check_counters("in a long core reset");
    release_resets();
    settle_pclk(5);
    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
    expect_read(CTRL_ADDRESS, 32'h1, 1'b0);
    queue_cases(6, 1);
    wait_cycles(200);
    set_hold(1'b0);
    wait (beats_accepted > 0 && send_queue.size() == 0 && !source_busy);
    pulse_reset(1'b1, 1'b0, RESET_NS);
  endtask

  // presetn alone in mid-traffic, with an access set up during the reset, then one that clears a hold
  task automatic run_reset_apb();
    int waited;
    gap_percent = 5;
    ready_percent = 85;
    queue_cases(0, 5);
    wait_cycles(1500 + random_below(1500));
    next_pclk();
    #(PCLK_PERIOD_NS * real'(1 + random_below(8)) / 10.0);
    fork
      pulse_reset(1'b0, 1'b1, RESET_NS);
      begin
        wait (presetn === 1'b0);
        expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
      end
    join
    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);

    waited = 0;
    while (codewords_out < 2 && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("reset_apb: %0d codewords out by cycle %0d, 2 expected", codewords_out, cycle));
    end
    set_hold(1'b1);
    ready_low = 1'b1;
    settle_pclk(6);
    pulse_reset(1'b0, 1'b1, RESET_NS);
    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
    check_counters("after presetn");
    ready_low = 1'b0;
    wait_all_out("reset_apb");
    settle_pclk(COUNT_SETTLE);
    check_counters("reset_apb end");
  endtask

  // Both resets together from a random state with det_valid held through them, then each
  // reset at several phases of a counter handshake
  task automatic run_reset_both();
    int kinds [3][2] = '{'{1, 0}, '{0, 1}, '{1, 1}};
    int phase;
    gap_percent = 10;
    ready_percent = 80;
    queue_cases(random_below(codewords), 4);
    wait_cycles(300 + random_below(1500));
    gap_percent = 0;
    #(period_ns * real'(random_below(100)) / 100.0);
    send_queue.delete();
    offer_in_reset = 1'b1;
    ready_low = 1'b1;
    fork
      pulse_reset(1'b1, 1'b1, RESET_NS);
      begin
        wait (rst_n === 1'b0);
        queue_cases(0, 4);
      end
    join
    offer_in_reset = 1'b0;
    expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
    wait_sent();

    // CODEWORDS_OUT in flight: presetn soon after the last beat of a codeword at dec
    ready_one_codeword = 1'b1;
    for (int step = 0; step < 3; step++) begin
      phase = 5 * step + random_below(5);
      ready_low = 1'b0;
      wait (ready_low);
      wait_cycles(phase);
      #(period_ns * real'(random_below(100)) / 100.0);
      pulse_reset(1'b0, 1'b1, RESET_NS);
      settle_pclk(4);
      check_counters($sformatf("presetn phase %0d after an output", phase));
    end
    ready_one_codeword = 1'b0;
    ready_low = 1'b0;
    wait_all_out("reset_both outputs");
    settle_pclk(COUNT_SETTLE);
    check_counters("reset_both outputs");

    // CODEWORDS_IN in flight: each reset soon after the last beat of a codeword at det.
    // A reset of both ends every trial and drops what is left in the core.
    ready_percent = 100;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 3; step++) begin
        phase = 5 * step + random_below(5);
        pulse_reset(1'b1, 1'b1, RESET_NS);
        settle_pclk(4);
        queue_cases(step, 1);
        wait (count_upper[COUNT_IN] == 1);
        wait_cycles(phase);
        #(period_ns * real'(random_below(100)) / 100.0);
        pulse_reset(kinds[kind][0] != 0, kinds[kind][1] != 0, RESET_NS);
        settle_pclk(4);
        check_counters($sformatf("reset kind %0d phase %0d", kind, phase));
        queue_cases(step + 1, 1);
        wait_sent();
        settle_pclk(COUNT_SETTLE);
        check_counters($sformatf("reset kind %0d phase %0d, next codeword", kind, phase));
      end
    end
    pulse_reset(1'b1, 1'b1, RESET_NS);
  endtask

  // Reset edges placed about 1 ns after a pclk edge, clear of clk, so that the reads below
  // fall at known pclk edges after the release
  task automatic wait_pclk_phase();
    next_pclk();
    #(DRIVE_NS);
    while (edge_distance($realtime) < 1.0) begin
      #0.25;
    end
  endtask

  // Reads timed from the release of a reset. A read's data is registered at the edge that
  // starts its access cycle, and apb_access starts its setup cycle at the next pclk edge.
  task automatic run_reset_release();
    logic [31:0] early_data;
    logic [31:0] read_data;
    logic read_error;
    int first;
    int access_edge;

    // STATUS after rst_n, at the second and the fifth edge
    wait_pclk_phase();
    assert_core_reset();
    #(RESET_NS);
    wait_pclk_phase();
    release_resets();
    apb_access(1'b0, STATUS_ADDRESS, '0, early_data, read_error);
    apb_access(1'b0, STATUS_ADDRESS, '0, read_data, read_error);
    $display("reset_release: STATUS reads %h at edge 2 and %h at edge 5 after rst_n", early_data, read_data);
    if (early_data !== 32'h0 || read_data !== 32'h1) begin
      fail("reset_release: STATUS must read 0 at edge 2 and 1 at edge 5 after rst_n");
    end

    // A codeword whose last beat is taken at the third clk edge after presetn, so that its
    // CODEWORDS_IN event waits for the crossing to leave reset
    settle_pclk(4);
    hold_last_beat = 1'b1;
    first = beats_accepted;
    queue_cases(0, 1);
    wait (beats_accepted == first + BEATS - 1);
    wait_pclk_phase();
    assert_apb_reset();
    #(RESET_NS);
    wait_pclk_phase();
    release_resets();
    fork
      begin
        @(posedge clk);
        #(period_ns / 2.0);
        hold_last_beat = 1'b0;
      end
      begin
        repeat (3) @(posedge pclk);
        #(DRIVE_NS);
      end
    join
    if (beats_accepted != first + BEATS) begin
      fail("reset_release: last beat not taken by pclk edge 3 after presetn");
    end

    // 0 at edge 5, then the codeword within 16 pclk cycles
    apb_access(1'b0, CODEWORDS_IN_ADDRESS, '0, early_data, read_error);
    access_edge = 5;
    read_data = '0;
    while (read_data == 32'h0 && access_edge < 17) begin
      access_edge += 3;
      apb_access(1'b0, CODEWORDS_IN_ADDRESS, '0, read_data, read_error);
    end
    $display("reset_release: CODEWORDS_IN reads %h at edge 5 and %h at edge %0d after presetn", early_data,
             read_data, access_edge);
    if (early_data !== 32'h0 || read_data !== 32'h1) begin
      fail("reset_release: CODEWORDS_IN must read 0 at edge 5 after presetn and count the codeword by edge 17");
    end
    wait_all_out("reset_release");
    settle_pclk(COUNT_SETTLE);
    check_counters("reset_release");
  endtask

  // Codewords one at a time into an idle block after a core reset go to lanes 0, 1, 2, 3
  // and 0 again. Each leaves OUTER_LANE_DELAY cycles later from an outer lane (0 or 3) than
  // from an inner one, so the pattern of latencies shows the order.
  localparam int OUTER_LANE_DELAY = 8;

  task automatic run_dispatch();
    longint latency [LANES + 1];
    longint expected;
    for (int index = 0; index <= LANES; index++) begin
      queue_cases(0, 1);
      wait_all_out("dispatch");
      latency[index] = last_beat_cycles[index] - last_in_cycle;
      wait_cycles(100);
    end
    for (int index = 0; index <= LANES; index++) begin
      expected = latency[1] + (index % LANES == 1 || index % LANES == 2 ? 0 : OUTER_LANE_DELAY);
      $display("dispatch: codeword %0d, lane %0d in turn, latency %0d, expected %0d", index, index % LANES,
               latency[index], expected);
      if (latency[index] != expected) begin
        fail($sformatf("dispatch: codeword %0d took %0d cycles, %0d expected from lane %0d", index,
                       latency[index], expected, index % LANES));
      end
    end
  endtask

  // Traffic and each reset with test_mode high, where the resets skip their synchronizers.
  // The monitors then expect apb_pready with presetn and det_ready at the third edge.
  task automatic run_test_mode();
    gap_percent = 5;
    ready_percent = 90;
    queue_cases(0, 2);
    wait_cycles(400 + random_below(400));
    fork
      pulse_reset(1'b0, 1'b1, RESET_NS);
      begin
        wait (presetn === 1'b0);
        expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
      end
    join
    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
    wait_all_out("test_mode traffic");
    settle_pclk(COUNT_SETTLE);
    check_counters("test_mode traffic");

    // det_valid held through rst_n, so the first beat goes in at the third edge
    offer_in_reset = 1'b1;
    fork
      pulse_reset(1'b1, 1'b0, RESET_NS);
      begin
        wait (rst_n === 1'b0);
        queue_cases(2, 1);
      end
    join
    offer_in_reset = 1'b0;
    settle_pclk(4);
    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
    wait_all_out("test_mode after rst_n");
    settle_pclk(COUNT_SETTLE);
    check_counters("test_mode after rst_n");
    pulse_reset(1'b1, 1'b1, RESET_NS);
    settle_pclk(4);
    check_counters("test_mode after both resets");
  endtask

  // Codewords whose patterns reach the outer decoders of every lane. The lanes take them in
  // turn, and the kinds step so that the two rounds, seeds N and N + 1, give each lane all
  // eight. Each round starts from an idle block with the generator seeded afresh, so it sends
  // what a run of its own with that seed would.
  task automatic run_lanes(input int count);
    pattern_t kind;
    int codeword;
    int unsigned round_seed;
    for (int round = 0; round < 2; round++) begin
      round_seed = seed + round;
      seed_random(round_seed);
      for (int index = 0; index < count; index++) begin
        kind = pattern_t'((index % 4 + index / 4 + 4 * int'(round_seed)) % PATTERN_KINDS);
        codeword = add_pattern_case(kind, index + int'(round_seed));
        $display("case %0d: %s, flips %0d %0d %0d %0d %0d %0d, S5 errors %0d, status %h", codeword,
                 kind.name(), model_flips[0], model_flips[1], model_flips[2], model_flips[3],
                 model_flips[4], model_flips[5], model_outer5, model_status());
        send_queue.push_back(case_item(codeword, 255));
      end
      wait_all_out($sformatf("lanes, seed %0d", round_seed));
    end
    settle_pclk(COUNT_SETTLE);
    check_counters("lanes");
  endtask

  // Random traffic with model cases, framing errors, stalls and register reads
  task automatic run_random();
    int roll;
    int first_model_case;
    check_model();
    first_model_case = codewords;
    add_model_cases(6);
    gap_percent = random_below(40);
    ready_percent = 30 + random_below(71);
    for (int index = 0; index < 9; index++) begin
      roll = random_below(10);
      if (roll == 0) begin
        send_queue.push_back(zero_item(random_below(MAX_ERRORS + 1), random_below(BEATS)));
      end else if (roll == 1) begin
        send_queue.push_back(case_item(random_below(codewords), NO_LAST));
      end else if (roll == 2) begin
        send_queue.push_back(cut_item(random_below(file_codewords), random_below(BEATS - 1)));
      end else if (roll < 7) begin
        send_queue.push_back(case_item(first_model_case + random_below(6), 255));
      end else begin
        send_queue.push_back(case_item(random_below(file_codewords), 255));
      end
    end
    fork
      begin
        while (send_queue.size() > 0 || expect_queue.size() > 0) begin
          wait_cycles(200 + random_below(800));
          ready_percent = 20 + random_below(81);
          gap_percent = random_below(50);
          ready_low = random_below(4) == 0;
        end
        ready_low = 1'b0;
      end
      begin
        while (send_queue.size() > 0 || expect_queue.size() > 0) begin
          expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
          expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
          settle_pclk(random_below(40));
        end
      end
    join
    wait_all_out("random");
    settle_pclk(COUNT_SETTLE);
    check_counters("random end");
  endtask

  // Watchdog
  initial begin
    while (cycle < CYCLE_LIMIT) begin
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

    // Both resets from a known edge, so that no output is judged before reset acts
    test_mode = test_name == "test_mode";
    #1.0;
    assert_core_reset();
    assert_apb_reset();
    #(RESET_NS + 2.0 * PCLK_PERIOD_NS);
    release_resets();
    settle_pclk(4);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "drains": run_drains();
      "framing": run_framing();
      "apb": run_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "random": run_random();
      "lanes": run_lanes(16);
      "test_mode": run_test_mode();
      "dispatch": begin
        run_dispatch();
        run_reset_release();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(40);
    if (expect_queue.size() != 0 || out_beat != 0) begin
      fail($sformatf("cycle %0d: %0d codewords never left", cycle, expect_queue.size()));
    end
    $display("%0d codewords checked in %0d cycles, longest det_ready stall %0d cycles", codewords_out, cycle,
             ready_low_longest);
    finish_bench();
  end

endmodule
