diff -ru a/tb/gccd_tb.sv b/tb/gccd_tb.sv
--- a/tb/gccd_tb.sv
+++ b/tb/gccd_tb.sv
@@ -33,7 +33,7 @@
   localparam logic [11:0] UNCORRECTABLE_ADDRESS = 12'h018;
   localparam logic [11:0] FRAMING_ADDRESS = 12'h01C;
   localparam logic [11:0] CORRECTED_BITS_ADDRESS = 12'h020;
-  localparam logic [31:0] ID_VALUE = {16'h6CCD, 8'h01, 4'd4, 4'(gccd_pkg::D)};
+  localparam logic [31:0] ID_VALUE = {16'h6CCD, 8'h02, 4'd4, 4'(gccd_pkg::D)};
 
   // Clocks
   real period_ns = 6.45;
@@ -245,11 +245,25 @@
   logic [31:0] count_lower [COUNTERS];
   realtime lower_from = 0.0;
 
+  // STATUS.uncorrectable_seen follows UNCORRECTABLE with the same bounds. It may read 1 once
+  // an uncorrectable codeword has left since the last clear, and must read 1 from
+  // COUNT_SETTLE pclk cycles after one that the lower count takes.
+  bit seen_possible = 1'b0;
+  realtime seen_due = 1.0e12;
+  realtime uncorrectable_at = -1.0e12;
+
   task automatic count_event(input counter_t counter, input int amount);
     count_upper[counter] += 32'(amount);
     if ($realtime >= lower_from) begin
       count_lower[counter] += 32'(amount);
     end
+    if (counter == COUNT_UNCORRECTABLE && amount != 0) begin
+      seen_possible = 1'b1;
+      uncorrectable_at = $realtime;
+      if ($realtime >= lower_from && seen_due > 1.0e11) begin
+        seen_due = $realtime + COUNT_SETTLE * PCLK_PERIOD_NS;
+      end
+    end
   endtask
 
   task automatic clear_counters(input realtime settle);
@@ -258,6 +272,15 @@
       count_lower[counter] = '0;
     end
     lower_from = settle;
+    seen_possible = 1'b0;
+    seen_due = 1.0e12;
+  endtask
+
+  // A write of 1 to bit 1. An uncorrectable codeword that may still be crossing can set the
+  // bit again, or may have been counted before the write.
+  task automatic clear_seen_model();
+    seen_due = 1.0e12;
+    seen_possible = $realtime - uncorrectable_at < COUNT_SETTLE * PCLK_PERIOD_NS;
   endtask
 
   initial begin
@@ -375,6 +398,7 @@
   // Decoded stream sink
   int ready_percent = 100;
   bit ready_low = 1'b0;
+  bit hold_last_output = 1'b0;
   bit ready_one_codeword = 1'b0;
   int out_beat = 0;
   int codewords_out = 0;
@@ -384,7 +408,8 @@
     if (rst_n === 1'b1 && dec_valid === 1'b1 && dec_ready === 1'b1) begin
       check_beat();
     end
-    dec_ready <= !ready_low && (ready_percent >= 100 || random_below(100) < ready_percent);
+    dec_ready <= !ready_low && !(hold_last_output && out_beat == BEATS - 1)
+                 && (ready_percent >= 100 || random_below(100) < ready_percent);
   end
 
   task automatic check_beat();
@@ -556,6 +581,99 @@
     end
   endtask
 
+  // One transfer that starts in the current cycle and completes two edges later. psel stays
+  // set, so that the next transfer follows back to back, until apb_idle.
+  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                              output logic [31:0] read_data, output logic error);
+    int completed;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = write_data;
+    next_pclk();
+    apb_penable = 1'b1;
+    completed = apb_completed;
+    next_pclk();
+    if (apb_completed == completed) begin
+      fail($sformatf("%0t: APB access to %h took more than two cycles", $realtime, address));
+    end
+    read_data = apb_read_data;
+    error = apb_read_error;
+  endtask
+
+  task automatic apb_idle();
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = 12'(random_word());
+    apb_pwdata = random_word();
+  endtask
+
+  task automatic expect_id(input string when);
+    logic [31:0] read_data;
+    logic read_error;
+    apb_access(1'b0, ID_ADDRESS, '0, read_data, read_error);
+    if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
+      fail($sformatf("ID: %s: reads %h error %b, expected %h", when, read_data, read_error, ID_VALUE));
+    end
+  endtask
+
+  // STATUS against the model. core_active is checked unless any_active is set.
+  task automatic expect_status(input bit active, input bit any_active, input string when);
+    logic [31:0] read_data;
+    logic read_error;
+    realtime sampled;
+    apb_access(1'b0, STATUS_ADDRESS, '0, read_data, read_error);
+    sampled = $realtime - DRIVE_NS - PCLK_PERIOD_NS;
+    if (read_error !== 1'b0 || read_data[31:2] !== '0 || (!any_active && read_data[0] !== active)) begin
+      fail($sformatf("%s: STATUS reads %h error %b, expected core_active %b", when, read_data, read_error, active));
+    end
+    if (read_data[1] === 1'b1 && !seen_possible) begin
+      fail($sformatf("uncorrectable_seen: %s: STATUS reads %h with no uncorrectable codeword since the last clear",
+                     when, read_data));
+    end else if (read_data[1] !== 1'b1 && sampled >= seen_due) begin
+      fail($sformatf("uncorrectable_seen: %s: STATUS reads %h, %0.1f ns after an uncorrectable codeword left", when,
+                     read_data, sampled - uncorrectable_at));
+    end
+  endtask
+
+  task automatic expect_seen(input bit value, input string when);
+    logic [31:0] read_data;
+    logic read_error;
+    apb_access(1'b0, STATUS_ADDRESS, '0, read_data, read_error);
+    if (read_error !== 1'b0 || read_data[1] !== value) begin
+      fail($sformatf("uncorrectable_seen: %s: STATUS reads %h error %b, expected bit 1 = %b", when, read_data,
+                     read_error, value));
+    end
+  endtask
+
+  // A write to another slave on a shared bus, with psel low here all along
+  task automatic other_slave_write(input logic [11:0] address, input logic [31:0] value);
+    next_pclk();
+    apb_pwrite = 1'b1;
+    apb_paddr = address;
+    apb_pwdata = value;
+    next_pclk();
+    apb_penable = 1'b1;
+    next_pclk();
+    apb_idle();
+  endtask
+
+  // A write to STATUS completes without error and changes nothing but a 1 in bit 1
+  task automatic write_status(input logic [31:0] value, input string when);
+    logic [31:0] read_data;
+    logic write_error;
+    apb_access(1'b1, STATUS_ADDRESS, value, read_data, write_error);
+    if (write_error !== 1'b0) begin
+      fail($sformatf("uncorrectable_seen: %s: write %h to STATUS gave error %b, expected 0", when, value,
+                     write_error));
+    end
+    if (value[1]) begin
+      clear_seen_model();
+    end
+  endtask
+
   // A hold reaches det_ready within 4 clk cycles of the completing cycle of its write
   task automatic set_hold(input bit hold);
     if (!hold) begin
@@ -656,6 +774,27 @@
     end
   endtask
 
+  // Uncorrectable codewords
+  function automatic int uncorrectable_case();
+    logic [10:0] status;
+    for (int index = 0; index < file_codewords; index++) begin
+      status = case_status(index);
+      if (status[10]) begin
+        return index;
+      end
+    end
+    fail("uncorrectable_seen: the case file holds no uncorrectable codeword");
+    return 0;
+  endfunction
+
+  // One uncorrectable codeword on its own, which leaves the bit set
+  task automatic send_uncorrectable(input string when);
+    send_queue.push_back(case_item(uncorrectable_case(), 255));
+    wait_all_out(when);
+    settle_pclk(COUNT_SETTLE);
+    expect_seen(1'b1, when);
+  endtask
+
   // Runs
   // A codeword spends up to 352 + 3,072 / D cycles in a lane, which sets the length of every
   // run, so each run but the workload keeps to a few codewords.
@@ -684,7 +823,13 @@
     longint interval;
     longint rate_limit;
     queue_cases(0, WORKLOAD_CODEWORDS);
-    wait_all_out("workload");
+    fork
+      wait_all_out("workload");
+      while (send_queue.size() > 0 || source_busy || expect_queue.size() > 0) begin
+        expect_status(1'b1, 1'b0, "under the workload");
+        settle_pclk(20);
+      end
+    join
     if (last_beat_cycles.size() == WORKLOAD_CODEWORDS) begin
       interval = mean_interval(WORKLOAD_CODEWORDS - 1 - STEADY_INTERVALS, WORKLOAD_CODEWORDS - 1);
       $display("FIGURE codeword_interval %0d", interval);
@@ -709,6 +854,29 @@
     end
     settle_pclk(COUNT_SETTLE);
     check_counters("workload");
+
+    // The stream holds an uncorrectable codeword. Reads, writes of 0 to bit 1 and writes of
+    // 1 elsewhere keep the bit, and a write of 1 to bit 1 clears it.
+    if (seen_due > 1.0e11) begin
+      fail("uncorrectable_seen: the workload sent no uncorrectable codeword");
+    end
+    expect_seen(1'b1, "after the workload");
+    expect_seen(1'b1, "on a second read");
+    write_status(32'hFFFF_FFFD, "write of 0 to bit 1");
+    expect_seen(1'b1, "after a write of 0 to bit 1");
+    expect_write(CTRL_ADDRESS, 32'h0000_0002, 1'b0);
+    expect_write(UNCORRECTABLE_ADDRESS, 32'hFFFF_FFFF, 1'b1);
+    expect_seen(1'b1, "after writes of 1 to CTRL and UNCORRECTABLE");
+    other_slave_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
+    other_slave_write(CTRL_ADDRESS, 32'hFFFF_FFFF);
+    expect_seen(1'b1, "after writes to another slave");
+    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
+    write_status(32'h0000_0002, "write of 1 to bit 1");
+    expect_seen(1'b0, "after a write of 1 to bit 1");
+    expect_status(1'b1, 1'b0, "after the writes to STATUS");
+    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
+    check_counters("after the writes to STATUS");
+    expect_id("after the workload");
   endtask
 
   // dec_ready low for a long stretch while the block is full
@@ -773,13 +941,13 @@
 
   task automatic run_apb();
     logic [11:0] unmapped [8] = '{12'h001, 12'h005, 12'h00C, 12'h011, 12'h024, 12'h100, 12'h804, 12'hFFC};
-    logic [11:0] read_only [7] = '{ID_ADDRESS, STATUS_ADDRESS, CODEWORDS_IN_ADDRESS, CODEWORDS_OUT_ADDRESS,
-                                   UNCORRECTABLE_ADDRESS, FRAMING_ADDRESS, CORRECTED_BITS_ADDRESS};
+    logic [11:0] read_only [6] = '{ID_ADDRESS, CODEWORDS_IN_ADDRESS, CODEWORDS_OUT_ADDRESS, UNCORRECTABLE_ADDRESS,
+                                   FRAMING_ADDRESS, CORRECTED_BITS_ADDRESS};
 
     // Reset values
-    expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
+    expect_id("reset value");
     expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
-    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
+    expect_status(1'b1, 1'b0, "reset value");
     check_counters("reset values");
 
     // Unmapped and read-only addresses
@@ -789,9 +957,13 @@
     end
     expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
     expect_write(ID_ADDRESS, 32'hFFFF_FFFF, 1'b1);
-    expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
-    expect_write(STATUS_ADDRESS, 32'h0, 1'b1);
-    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
+    expect_id("after a write to ID");
+
+    // STATUS takes writes, and with the bit clear they change nothing
+    write_status(32'h0, "write of 0");
+    write_status(32'hFFFF_FFFF, "write of ones");
+    expect_status(1'b1, 1'b0, "after writes to STATUS");
+    expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
 
     // Control register
     expect_write(CTRL_ADDRESS, 32'hFFFF_FFFF, 1'b0);
@@ -820,12 +992,159 @@
       expect_write(read_only[index], random_word(), 1'b1);
     end
     check_counters("after read-only writes");
-    expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
+    expect_status(1'b1, 1'b0, "after traffic");
+    expect_id("after traffic");
+    run_same_cycle();
+  endtask
+
+  // A write of 1 to bit 1 in the very cycle in which UNCORRECTABLE counts a codeword. The
+  // last beat of each of four uncorrectable codewords is taken at a clk edge that lies the
+  // same time before a pclk edge, so the crossing counts each one at the same pclk edge after
+  // its last beat. Two series of back-to-back reads, one cycle apart, find that edge. The
+  // third codeword then meets a write that completes at that edge, which must leave the bit
+  // set, and the fourth one a write a cycle later, which must clear it. The fourth shows that
+  // the edge was found exactly.
+  localparam int SAME_CYCLE_TRIALS = 4;
+  localparam int SAME_CYCLE_READS = 12;
+  localparam int PHASE_SEARCH_CYCLES = 4000;
+  localparam real PHASE_TOLERANCE_NS = 0.02;
+
+  realtime release_phase = -1.0;
+
+  // Takes the held last beat at a clk edge that lies release_phase before the next pclk edge
+  // (the first trial picks one near mid-cycle), and returns just after that pclk edge.
+  task automatic release_last_beat(input string when);
+    realtime beat_edge;
+    realtime pclk_edge;
+    realtime distance;
+    int waited;
+    int out_before;
+    bit found;
+    waited = 0;
+    while (!(dec_valid === 1'b1 && out_beat == BEATS - 1) && waited < WAIT_LIMIT) begin
+      next_cycle();
+      waited++;
+    end
+    if (waited >= WAIT_LIMIT) begin
+      fail($sformatf("uncorrectable_seen: %s: no last beat held at cycle %0d", when, cycle));
+      return;
+    end
+
+    found = 1'b0;
+    for (int step = 0; step < PHASE_SEARCH_CYCLES && !found; step++) begin
+      next_cycle();
+      beat_edge = $realtime - DRIVE_NS + period_ns;
+      pclk_edge = pclk_phase_ns + PCLK_PERIOD_NS / 2.0;
+      pclk_edge += PCLK_PERIOD_NS * ($floor((beat_edge - pclk_edge) / PCLK_PERIOD_NS) + 1.0);
+      distance = pclk_edge - beat_edge;
+      if (release_phase < 0.0) begin
+        found = distance > 0.4 * PCLK_PERIOD_NS && distance < 0.6 * PCLK_PERIOD_NS;
+      end else begin
+        found = distance > release_phase - PHASE_TOLERANCE_NS && distance < release_phase + PHASE_TOLERANCE_NS;
+      end
+    end
+    if (!found) begin
+      fail($sformatf("uncorrectable_seen: %s: no clk edge %0.3f ns before a pclk edge", when, release_phase));
+      return;
+    end
+    if (release_phase < 0.0) begin
+      release_phase = distance;
+    end
+
+    out_before = codewords_out;
+    dec_ready = 1'b1;
+    @(posedge clk);
+    beat_edge = $realtime;
+    @(posedge pclk);
+    distance = $realtime - beat_edge;
+    #(DRIVE_NS);
+    if (codewords_out != out_before + 1 || distance < release_phase - PHASE_TOLERANCE_NS
+        || distance > release_phase + PHASE_TOLERANCE_NS) begin
+      fail($sformatf("uncorrectable_seen: %s: last beat not taken %0.3f ns before a pclk edge", when, release_phase));
+    end
+  endtask
+
+  task automatic run_same_cycle();
+    int uncorrectable;
+    int first_new [2];
+    int update_edge;
+    logic [31:0] count_before;
+    logic [31:0] read_data;
+    logic read_error;
+    string when;
+
+    uncorrectable = uncorrectable_case();
+    ready_percent = 100;
+    hold_last_output = 1'b1;
+    repeat (SAME_CYCLE_TRIALS) begin
+      send_queue.push_back(case_item(uncorrectable, 255));
+    end
+    wait_sent();
+
+    update_edge = 0;
+    for (int trial = 0; trial < SAME_CYCLE_TRIALS; trial++) begin
+      when = $sformatf("same-cycle trial %0d", trial);
+      settle_pclk(COUNT_SETTLE);
+      write_status(32'h0000_0002, when);
+      expect_seen(1'b0, {when, ", cleared before"});
+      apb_access(1'b0, UNCORRECTABLE_ADDRESS, '0, count_before, read_error);
+      release_last_beat(when);
+
+      // Sample edges 1, 3, 5 ... and then 2, 4, 6 ... after the pclk edge that follows the
+      // beat. A read sees the new count if the update came at an earlier edge.
+      if (trial < 2) begin
+        if (trial == 1) begin
+          next_pclk();
+        end
+        first_new[trial] = -1;
+        for (int read = 0; read < SAME_CYCLE_READS; read++) begin
+          apb_transfer(1'b0, UNCORRECTABLE_ADDRESS, '0, read_data, read_error);
+          if (first_new[trial] < 0 && read_data == count_before + 32'd1) begin
+            first_new[trial] = trial + 1 + 2 * read;
+          end
+        end
+        apb_idle();
+        settle_pclk(COUNT_SETTLE);
+        expect_seen(1'b1, {when, ", set"});
+      end else begin
+        repeat (update_edge - 2 + trial - 2) begin
+          next_pclk();
+        end
+        apb_transfer(1'b1, STATUS_ADDRESS, 32'h0000_0002, read_data, read_error);
+        apb_idle();
+        clear_seen_model();
+        if (read_error !== 1'b0) begin
+          fail($sformatf("uncorrectable_seen: %s: write to STATUS gave error %b", when, read_error));
+        end
+        settle_pclk(COUNT_SETTLE);
+        expect_seen(trial == 2, trial == 2 ? {when, ", set and cleared in one cycle"} : {when, ", cleared a cycle after"});
+      end
+
+      if (trial == 1) begin
+        if (first_new[0] < 0 || first_new[1] < 0 || first_new[0] - first_new[1] > 1 || first_new[1] - first_new[0] > 1) begin
+          fail($sformatf("uncorrectable_seen: UNCORRECTABLE first changed at edges %0d and %0d of the two series",
+                         first_new[0], first_new[1]));
+        end
+        update_edge = (first_new[0] < first_new[1] ? first_new[0] : first_new[1]) - 1;
+        $display("same-cycle trials: UNCORRECTABLE counts at pclk edge %0d after the last beat, taken %0.3f ns before a pclk edge",
+                 update_edge, release_phase);
+        if (update_edge < 2) begin
+          fail($sformatf("uncorrectable_seen: update at edge %0d leaves no room for a write", update_edge));
+          update_edge = 2;
+        end
+      end
+    end
+
+    hold_last_output = 1'b0;
+    wait_all_out("same-cycle trials");
+    settle_pclk(COUNT_SETTLE);
+    check_counters("after the same-cycle trials");
   endtask
 
   // rst_n alone in mid-traffic, then a longer one that keeps CTRL and its hold. The codeword
   // held back by the hold is dropped by a last core reset once it has been taken.
   task automatic run_reset_core();
+    send_uncorrectable("before rst_n alone");
     gap_percent = 5;
     ready_percent = 90;
     queue_cases(0, 5);
@@ -835,9 +1154,10 @@
     send_queue.delete();
     pulse_reset(1'b1, 1'b0, RESET_NS);
     queue_cases(3, 2);
-    settle_pclk(14);
+    expect_seen(1'b0, "first access after rst_n alone");
+    settle_pclk(12);
     check_counters("after rst_n");
-    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
+    expect_status(1'b1, 1'b0, "after rst_n");
     wait_all_out("reset_core");
     settle_pclk(COUNT_SETTLE);
     check_counters("reset_core end");
@@ -846,12 +1166,12 @@
     #(period_ns / 3.0);
     assert_core_reset();
     settle_pclk(3);
-    expect_read(STATUS_ADDRESS, 32'h0, 1'b0);
+    expect_status(1'b0, 1'b0, "in a long core reset");
     settle_pclk(11);
     check_counters("in a long core reset");
     release_resets();
     settle_pclk(5);
-    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
+    expect_status(1'b1, 1'b0, "after a long core reset");
     expect_read(CTRL_ADDRESS, 32'h1, 1'b0);
     queue_cases(6, 1);
     wait_cycles(200);
@@ -863,6 +1183,7 @@
   // presetn alone in mid-traffic, with an access set up during the reset, then one that clears a hold
   task automatic run_reset_apb();
     int waited;
+    send_uncorrectable("before presetn alone");
     gap_percent = 5;
     ready_percent = 85;
     queue_cases(0, 5);
@@ -873,9 +1194,10 @@
       pulse_reset(1'b0, 1'b1, RESET_NS);
       begin
         wait (presetn === 1'b0);
-        expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
+        expect_seen(1'b0, "access set up in presetn alone");
       end
     join
+    expect_id("after presetn alone");
     expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
 
     waited = 0;
@@ -903,6 +1225,7 @@
   task automatic run_reset_both();
     int kinds [3][2] = '{'{1, 0}, '{0, 1}, '{1, 1}};
     int phase;
+    send_uncorrectable("before both resets");
     gap_percent = 10;
     ready_percent = 80;
     queue_cases(random_below(codewords), 4);
@@ -920,7 +1243,8 @@
       end
     join
     offer_in_reset = 1'b0;
-    expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
+    expect_seen(1'b0, "first access after both resets");
+    expect_id("after both resets");
     wait_sent();
 
     // CODEWORDS_OUT in flight: presetn soon after the last beat of a codeword at dec
@@ -1078,7 +1402,7 @@
       pulse_reset(1'b0, 1'b1, RESET_NS);
       begin
         wait (presetn === 1'b0);
-        expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
+        expect_id("test_mode, set up in presetn");
       end
     join
     expect_read(CTRL_ADDRESS, 32'h0, 1'b0);
@@ -1097,7 +1421,7 @@
     join
     offer_in_reset = 1'b0;
     settle_pclk(4);
-    expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
+    expect_status(1'b1, 1'b0, "test_mode after rst_n");
     wait_all_out("test_mode after rst_n");
     settle_pclk(COUNT_SETTLE);
     check_counters("test_mode after rst_n");
@@ -1166,8 +1490,8 @@
       end
       begin
         while (send_queue.size() > 0 || expect_queue.size() > 0) begin
-          expect_read(ID_ADDRESS, ID_VALUE, 1'b0);
-          expect_read(STATUS_ADDRESS, 32'h1, 1'b0);
+          expect_id("random");
+          expect_status(1'b1, 1'b0, "random");
           settle_pclk(random_below(40));
         end
       end
