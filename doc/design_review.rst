===========================
Homburg-GCCD design review
===========================

The architecture plan was reviewed before any design work by reviewers who
had no part in it, working from the requirements and the plan alone. Each
finding came with a concrete failing case, and the plan was fixed before the
specification was written. No requirement was eased. S1 and S2 are two further
faults found on the same plan afterwards and fixed in the same way.

The table keeps each finding with the test or run that covers it. Bench runs
are named by their testbench and plusargs. A run marked planned does not exist
yet. The lane cases named below are generated in ``tests/cases/`` and checked
against the reference model, and each review case is confirmed there by the
model's per-pass flips.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - dec_ready is held low and the reorder fills. Lane 2 holds finished
       codeword n+2 when dispatch fills its free slot with n+6, whose passes
       take every bank cycle. n+2 cannot drain for about 860 cycles, the
       egress waits for it for ever, and the first column pass of n+6
       overwrites the column list that n+2's drain still needs.
     - serious
     - A lane accepts a fill only while no pass runs, starts a codeword only
       after every older one has drained, and gives a drain priority.
       Collection drains in strict arrival order.
     - tb/gccd_tb.sv +test=backpressure, every codeword checked bit-exact and
       in order under a watchdog
   * - R2
     - With det_valid high every cycle, a fill takes all four staging SRAMs
       for 128 cycles, so the input carries one codeword per about 384 cycles,
       not the 280 the lanes could take. Two drains granted together deliver
       256 bits a cycle into a 128-bit port.
     - serious
     - One drain at a time for the whole block. Fill and drain bursts win and
       the streams stall. The specification states the sustained rate of one
       codeword per about 384 cycles (6.6 Gbit/s).
     - tb/gccd_tb.sv +test=workload, FIGURE codeword_interval
   * - R3
     - C1 miscorrects bit (r, j). R2 applies the column entry, records the
       wrong value, and its own decode flips the bit back, so the next column
       pass gets two opposite values for one mask bit.
     - serious
     - A row correction on a bit with a pending column entry wins and drops
       the entry.
     - tb/gccd_lane_tb.sv +test=cases +case=lane_review, cases 0 and 1, each
       with a C1 miscorrection that R2 undoes
   * - R4
     - After a dec_ready stall, lane 0's drain is granted at T and lane 1's at
       T+128. Lane 0's rows pass lane 1's registers and arrive later, so rows
       126 and 127 of lane 0 meet rows 0 and 1 of lane 1 at the merge.
     - serious
     - The next drain is granted only after the last row of the previous one
       has reached the top.
     - tb/gccd_tb.sv +test=drains, every lane and both reorder slots full,
       then drained back to back
   * - R5
     - Metal1 and Metal5 both run horizontally. With only Metal1 rails and
       Metal5 straps, most rails have no via to anything, and the lane's IR
       share cannot be measured.
     - serious
     - Each level has a full grid with vertical TopMetal1 straps and via
       stacks to the rails. The top joins the lanes' Metal5 strap ends across
       the channels.
     - sign-off grid and IR runs at both levels (planned)
   * - R6
     - A 4-bit burst along row 40 (columns 10 to 13) defeats R1, and C1
       corrects one bit in each column. A three-entry row list that recorded
       those values would lose one.
     - minor
     - The recorded value is one bit in the column entry. The row list holds
       only the row's own corrections.
     - tb/gccd_lane_tb.sv +test=cases +case=lane_review, cases 2 and 3 (4 and
       5 C1 corrections in one row)
   * - R7
     - Row 0, read at cycle 0 of a row pass, has its words written 128 to 224
       cycles later, when the next column pass reads them, well after the
       16-cycle figure of the requirements.
     - minor
     - None to the scheme, which keeps the rule's purpose (no pass reads a
       stale word) with no stall at D = 4. The specification states that a
       correction reaches the bank at the next read of its word and that list
       entries are made within 16 cycles.
     - tb/gccd_lane_tb.sv +test=cases +case=lane_review, cases 4 to 8, with
       corrections on the first words read at every pass boundary
   * - R8
     - rst_n alone resets the core's request flop before the acknowledge
       returns, and the pclk side counts a codeword never sent. presetn alone
       lets a pending request into the cleared counters.
     - minor
     - Both ends of every crossing are reset by either reset through a
       synchronized copy. The counters clear on either reset.
     - tb/gccd_tb.sv +test=reset_core and +test=reset_apb, each reset alone in
       mid-traffic with counter and APB checks after release
   * - R9
     - The plan's own storage is about 8,700 flops (0.55 mm2 as scan flops).
       With the other cells and four SRAMs the lane needs about 1.54 mm2 at
       62%, not the 1.36 mm2 proposed.
     - minor
     - The first floorplan is sized from the flop count (lane about
       1.18 x 1.27 mm, strip about 5.9 x 1.31 mm). RTL freeze sets the
       outline.
     - first synthesis cell and flop counts and the placed utilization
       (planned)
   * - R10
     - Lanes as tall as the die left no channel for clk, rst_n, scan_en,
       test_mode and scan to reach lanes 0 and 3, except unbuffered
       feedthroughs in lanes 1 and 2.
     - minor
     - The die is about 40 um taller than the lanes, with a top-level channel
       along the north edge. The top's clock tree balances the outer lanes.
     - flat timing across the hierarchy, lane-to-lane hops and skew between
       lanes (planned)
   * - R11
     - At D = 1 the three column-pass tails alone take 3 x 32 cycles, so
       "six gaps within 96 cycles" was false there. The slow-corner SRAM read
       leaves 0.4 to 0.5 ns, not 0.6.
     - minor
     - The budget is stated per D and must fit 352 + 3,072 / D. The timing
       section uses the recomputed slack.
     - tb/gccd_lane_tb.sv +test=workload at the chosen D, FIGURE lane_cycles,
       and placed timing at the slow corner (planned)
   * - S1
     - The top grants lane n a drain while a fill to lane n is in flight.
       Since the lane gives drains priority, it reads its banks for the drain
       while fill rows keep arriving, and those rows are lost.
     - serious
     - Fills and drains of one lane never overlap. The top grants no drain
       while a fill to that lane is in flight, starts no fill to a lane whose
       drain is due, and serves a due drain first.
     - tb/gccd_tb.sv +test=drains and +test=random, finished codewords due
       while staged codewords wait for the same lanes
   * - S2
     - A drain into the reorder SRAMs stops the egress reads, and the plan let
       dec_valid drop meanwhile, withdrawing a beat that had not been
       accepted.
     - serious
     - The egress holds dec_valid and its data until dec_ready. A reorder fill
       only stops further reads.
     - tb/gccd_tb.sv +test=backpressure, with the bench's assertion that
       dec_valid and its data hold until accepted
