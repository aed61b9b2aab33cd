// Unknown control outputs of the top after a reset from an unknown start
module gccd_xcheck_tb;

  localparam realtime CLK_PERIOD = 6.45ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam realtime RESET_LENGTH = 4 * PCLK_PERIOD;
  localparam int CHAINS = 18;
  localparam int CASE_WORDS = 1 + 16 * 257;
  localparam int IDLE_CYCLES = 300;
  localparam int RETURN_CYCLES = 4000;
  localparam int REPORTED = 10;
  localparam realtime WATCHDOG = 100us;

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
  logic         dec_ready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [CHAINS-1:0] scan_out;

  // The APB clock starts off the core clock's edges
  initial begin
    #(PCLK_PERIOD / 7);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  always #(CLK_PERIOD / 2) clk = !clk;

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

  // Unknown samples
  bit checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_samples = 0;
  int read_samples = 0;
  int status_samples = 0;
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
      core_samples++;
      note("det_ready", $isunknown(det_ready));
      note("dec_valid", $isunknown(dec_valid));
      note("dec_last", $isunknown(dec_last));
      if (dec_valid === 1'b1) begin
        note("dec_data", $isunknown(dec_data));
        note("dec_status", $isunknown(dec_status));
        if (dec_last === 1'b1 && dec_ready) begin
          status_samples++;
          $display("XCHECK codeword back at %0t with status %h", $realtime, dec_status);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      note("apb_pready", $isunknown(apb_pready));
      note("apb_pslverr", $isunknown(apb_pslverr));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        note("apb_prdata", $isunknown(apb_prdata));
        read_samples++;
      end
    end
  end

  // APB transfers
  logic [11:0] register_addresses [8] = '{12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_reads();
    foreach (register_addresses[index]) begin
      apb_transfer(1'b0, register_addresses[index], '0);
    end
  endtask

  // One codeword from a case file, sent as beats
  logic [127:0] case_words [CASE_WORDS];
  string case_file;
  int codeword;

  task automatic send_codeword();
    int first_word;
    first_word = 1 + 257 * codeword;
    for (int beat = 0; beat < 256; beat++) begin
      det_valid <= 1'b1;
      det_data <= beat[0] ? case_words[first_word + beat / 2][127:64] : case_words[first_word + beat / 2][63:0];
      det_last <= beat == 255;
      do begin
        @(posedge clk);
      end while (det_ready !== 1'b1);
    end
    det_valid <= 1'b0;
    det_last <= 1'b0;
  endtask

  // Verdict
  task automatic conclude(string problem);
    $display("XCHECK %0d core samples, %0d APB samples, %0d reads, %0d unknown",
             core_samples, apb_samples, read_samples, unknown_samples);
    if (problem == "" && !start_unknown) begin
      problem = "every control output was known before the reset, so the start was not unknown";
    end
    if (problem == "" && unknown_samples > 0) begin
      problem = "unknown control outputs after the reset";
    end
    if (problem == "" && read_samples == 0) begin
      problem = "no APB read completed";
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

    // Unknown start, then both resets for their minimum length with the clocks running
    repeat (5) @(posedge pclk);
    #(PCLK_PERIOD / 3);
    start_unknown = $isunknown({det_ready, dec_valid, dec_last, apb_pready, apb_pslverr});
    $display("XCHECK before reset: det_ready %b, dec_valid %b, dec_last %b, apb_pready %b, apb_pslverr %b",
             det_ready, dec_valid, dec_last, apb_pready, apb_pslverr);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    // Idle stream and register reads
    fork
      repeat (IDLE_CYCLES) @(posedge clk);
      apb_reads();
    join
    apb_transfer(1'b0, 12'h0FC, '0);
    apb_transfer(1'b1, 12'h004, 32'h1);
    apb_transfer(1'b0, 12'h004, '0);
    apb_transfer(1'b1, 12'h004, 32'h0);

    // One codeword through a lane, read back while the receiver stalls now and then
    fork
      send_codeword();
      begin
        automatic int waited = 0;
        while (status_samples == 0 && waited < RETURN_CYCLES + 256) begin
          @(posedge clk);
          dec_ready <= waited % 5 != 0;
          waited++;
        end
        dec_ready <= 1'b1;
      end
    join
    if (status_samples == 0) begin
      conclude($sformatf("the codeword did not come back within %0d cycles", RETURN_CYCLES + 256));
    end
    apb_reads();
    repeat (20) @(posedge clk);
    conclude("");
  end

endmodule
