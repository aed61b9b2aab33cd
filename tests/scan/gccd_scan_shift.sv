// Shift clock, patterns, chain lengths and output gates for the scan benches
module gccd_scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              shift_clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime SHIFT_PERIOD = 40ns;
  localparam int MARKER_BITS = 32;
  localparam int PATTERN_BITS = 64;
  localparam int SLACK_CYCLES = 64;
  localparam int GATE_CYCLES = 4;

  initial shift_clk = 1'b0;
  always #(SHIFT_PERIOD / 2) shift_clk = !shift_clk;

  // Each chain first takes its own marker, then 0011 repeated
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return {16'hE817, 8'(chain), ~8'(chain)};
  endfunction

  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < MARKER_BITS) begin
      return marker(chain)[MARKER_BITS-1-cycle];
    end
    return (cycle - MARKER_BITS) % 4 >= 2;
  endfunction

  logic [MARKER_BITS-1:0] window [CHAINS];
  int length [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int closed_ones [CHAINS];
  int open_reads [CHAINS];
  string fault [CHAINS];
  int scan_flops;
  int limit;
  int total;
  int failed;
  bit done;
  logic [CHAINS-1:0] ones;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      $fatal(1, "SCAN FAIL the number of scan flops in the netlist is not given (+scan_flops=N)");
    end
    limit = scan_flops + MARKER_BITS + PATTERN_BITS + SLACK_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      window[chain] = 'x;
      length[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
      fault[chain] = "";
      closed_ones[chain] = 0;
      open_reads[chain] = 0;
    end
    scan_en = 1'b1;
    scan_in = '0;
    repeat (2) @(posedge shift_clk);

    // Inputs change on the falling edge, and outputs are read just after
    done = 1'b0;
    for (int cycle = 0; cycle < limit && !done; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #1ns;
      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        window[chain] = {window[chain][MARKER_BITS-2:0], scan_out[chain]};
        if (length[chain] < 0) begin
          if (window[chain] === marker(chain)) begin
            length[chain] = cycle - (MARKER_BITS - 1);
          end else if (window[chain] === ~marker(chain)) begin
            fault[chain] = "its marker comes out inverted";
          end else begin
            for (int other = 0; other < CHAINS; other++) begin
              if (other != chain && window[chain] === marker(other)) begin
                $sformat(fault[chain], "it carries the marker of chain %0d", other);
              end
            end
          end
        end else if (checked[chain] < PATTERN_BITS) begin
          if (scan_out[chain] !== stream_bit(chain, cycle - length[chain])) begin
            wrong[chain]++;
          end
          checked[chain]++;
        end
        done &= fault[chain] == "" && checked[chain] == PATTERN_BITS;
      end
    end

    // Output gates
    // Between two edges scan_en drops for a moment, and every scan_out must then read 0, also
    // where its last flop holds a 1 of the pattern. scan_en is back at 1 before the next edge.
    for (int cycle = 0; cycle < GATE_CYCLES; cycle++) begin
      @(negedge shift_clk);
      #1ns;
      ones = scan_out;
      scan_en = 1'b0;
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] !== 1'b0) begin
          open_reads[chain]++;
        end else if (ones[chain] === 1'b1) begin
          closed_ones[chain]++;
        end
      end
      scan_en = 1'b1;
    end

    // Lengths
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (fault[chain] != "") begin
        $display("SCAN chain %0d broken: %s", chain, fault[chain]);
        failed++;
      end else if (length[chain] < 0) begin
        $display("SCAN chain %0d broken: no marker within %0d cycles", chain, limit);
        failed++;
      end else if (length[chain] < 1 || wrong[chain] > 0 || checked[chain] < PATTERN_BITS) begin
        $display("SCAN chain %0d broken: length %0d, %0d of %0d pattern bits wrong",
                 chain, length[chain], wrong[chain] + PATTERN_BITS - checked[chain], PATTERN_BITS);
        failed++;
      end else if (open_reads[chain] > 0 || closed_ones[chain] == 0) begin
        $display("SCAN chain %0d length %0d, but its gate failed: %0d of %0d reads with scan_en at 0 not 0, %0d ones held low",
                 chain, length[chain], open_reads[chain], GATE_CYCLES, closed_ones[chain]);
        failed++;
      end else begin
        $display("SCAN chain %0d length %0d, held low with scan_en at 0", chain, length[chain]);
        total += length[chain];
      end
    end
    $display("SCAN %0d chains, %0d flops on them, %0d scan flops in the netlist", CHAINS, total, scan_flops);
    if (failed == 0 && total == scan_flops) begin
      $display("SCAN PASS");
    end else begin
      if (failed == 0) begin
        $display("SCAN FAIL the chains hold %0d flops and the netlist %0d", total, scan_flops);
      end
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
