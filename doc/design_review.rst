===========================
Homburg-GCCD design review
===========================

The architecture plan was reviewed before any design work by reviewers who
had no part in it, working from the requirements and the plan alone. Each
finding came with a concrete failing case, and the plan was fixed before the
specification was written. No requirement was eased. S1 and S2 are two further
faults found on the same plan afterwards and fixed in the same way. S3 was
found in the released design after release 1.2 and is mended by release 1.3's
metal fix.

The table keeps each finding with the test or run that covers it. Bench runs
are named by their testbench and plusargs (the lane bench is
``tb/gccd_lane_tb.sv`` and the top bench ``tb/gccd_tb.sv``), and flow runs by
their names in the runs table or their records in ``runs/``. The
lane cases named below are generated in ``tests/cases/`` and checked against
the reference model, and each review case is confirmed there by the model's
per-pass flips.

The findings were made on the plan at D = 4. D is now 1, which changes the
figures of R2 and R11 but none of the fixes.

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
     - top +test=backpressure, every codeword checked bit-exact and in order
       under a watchdog. Lane +test=slots, a grant while passes run and a
       second fill while a finished codeword waits.
   * - R2
     - With det_valid high every cycle, a fill takes all four staging SRAMs
       for 128 cycles, so the input carries one codeword per about 384 cycles,
       not the 280 the lanes could take at D = 4. Two drains granted together
       deliver 256 bits a cycle into a 128-bit port.
     - serious
     - One drain at a time for the whole block. Fill and drain bursts win and
       the streams stall. The specification derives the sustained rate. At
       D = 1 the lanes set it, one codeword per 629 cycles (4.0 Gbit/s),
       and the staging SRAMs' 384 cycles are no longer the limit.
     - top +test=workload, FIGURE codeword_interval over the last 16 of
       24 codewords (629 cycles in the top's sign-off bench, run r12). Top
       +test=drains for the single drain.
   * - R3
     - C1 miscorrects bit (r, j). R2 applies the column entry, records the
       wrong value, and its own decode flips the bit back, so the next column
       pass gets two opposite values for one mask bit.
     - serious
     - Where both lists hit one bit, the write merge takes the row entry's
       value, and the column entry is consumed by the same write.
     - lane +test=cases +case=lane_review, cases 0 and 1, each with a C1
       miscorrection that R2 undoes. Lane +test=model.
   * - R4
     - After a dec_ready stall, lane 0's drain is granted at T and lane 1's at
       T+128. Lane 0's rows pass lane 1's registers and arrive later, so rows
       126 and 127 of lane 0 meet rows 0 and 1 of lane 1 at the merge.
     - serious
     - The next drain is granted only after the last row of the previous one
       has reached the top.
     - top +test=drains, every lane and both reorder slots full, then drained
       back to back. Lane +test=hops, outer drains through the lane.
   * - R5
     - Metal1 and Metal5 both run horizontally. With only Metal1 rails and
       Metal5 straps, most rails have no via to anything, and the lane's IR
       share cannot be measured.
     - serious
     - Each level has a full grid with vertical TopMetal1 straps and via
       stacks to the rails. The top joins the lanes' Metal5 strap ends across
       the channels.
     - run r05, the sign-off grid and IR checks of both levels on the
       layouts of commit a3c2e29: grid 7 of 7 items at each level, and a
       static drop on the worst rail of 0.040% in the lane and 0.34% at the
       top, each against its 1% share
   * - R6
     - A 4-bit burst along row 40 (columns 10 to 13) defeats R1, and C1
       corrects one bit in each column. A three-entry row list that recorded
       those values would lose one.
     - minor
     - The recorded value is one bit in the column entry, with one recorded
       flag per tile column. The row list holds only the row's own
       corrections.
     - lane +test=cases +case=lane_review, cases 2 and 3 (4 and 5 C1
       corrections in one row)
   * - R7
     - Row 0, read at cycle 0 of a row pass, has its words written 128 to 224
       cycles later, when the next column pass reads them, well after the
       16-cycle figure of the requirements.
     - minor
     - None to the scheme, which keeps the rule's purpose (no pass reads a
       stale word) with no stall. The specification states that a correction
       reaches the bank at the next read of its word (some 530 to 630 cycles
       later at D = 1) and that a row's list entries are made 16 cycles after
       its bank access.
     - lane +test=cases +case=lane_review, cases 4 to 8, with corrections on
       the first words read at every pass boundary
   * - R8
     - rst_n alone resets the core's request flop before the acknowledge
       returns, and the pclk side counts a codeword never sent. presetn alone
       lets a pending request into the cleared counters.
     - minor
     - Both ends of every crossing are reset by either reset through a
       synchronized copy. The counters clear on either reset.
     - top +test=reset_core and +test=reset_apb, each reset alone in
       mid-traffic with counter and APB checks after the release. Top
       +test=reset_both, each reset at many phases of a counter handshake.
   * - R9
     - The plan's own storage is about 8,700 flops (0.55 mm2 as scan flops).
       With the other cells and four SRAMs the lane needs about 1.54 mm2 at
       62%, not the 1.36 mm2 proposed.
     - minor
     - The outline is sized from the synthesized, scan-swapped netlist: lane
       1442.40 x 1498.56 um, strip 6931.20 x 1540.14 um. RTL freeze kept
       this outline.
     - runs synth-1 to synth-5 (cell and register counts) and place-3 (62.0%
       at the floorplan, 64.5% placed)
   * - R10
     - Lanes as tall as the die left no channel for clk, rst_n, scan_en,
       test_mode and scan to reach lanes 0 and 3, except unbuffered
       feedthroughs in lanes 1 and 2.
     - minor
     - The die is 41.58 um taller than the lanes, with a channel of rows along
       the north edge. The top's clock tree balances the outer lanes.
     - run place-3 of the top (the outline with the north channel). Run
       r05, ``make flat-timing`` and ``make clock-tree`` on the layouts of
       commit a3c2e29: worst hop between lanes +4.336 ns setup (slow) and
       +0.288 ns hold (fast), worst path from the top into a lane +0.888 ns
       (the reset release into lane 3), mean clock arrival of the four lanes
       within 0.116 ns and neighbouring lanes' port registers within
       0.128 ns (slow).
   * - R11
     - At D = 1 the three column-pass tails alone take 3 x 32 cycles, so
       "six gaps within 96 cycles" was false there. The slow-corner SRAM read
       leaves 0.4 to 0.5 ns, not 0.6.
     - minor
     - The budget is stated per D and must fit 352 + 3,072 / D. The timing
       section uses the recomputed slack.
     - lane +test=workload at D = 1, FIGURE lane_cycles 2,483 against 3,424.
       Run place-3, slow corner with ideal clocks. Run r05 on the layouts of
       commit a3c2e29: the lane's worst setup path in flat timing at the
       slow corner is an SRAM read into its capture register, +0.476 ns
       (``A_DOUT[26]`` of bank 0 to ``u_banks.capture[26]``), and the
       lane's sign-off run gave +0.487 ns as its worst setup slack.
   * - S1
     - The top grants lane n a drain while a fill to lane n is in flight.
       Since the lane gives drains priority, it reads its banks for the drain
       while fill rows keep arriving, and those rows are lost.
     - serious
     - Fills and drains of one lane never overlap. The top grants no drain
       while a fill to that lane is in flight, starts no fill to a lane whose
       drain is due, and serves a due drain first.
     - top +test=drains and +test=random, finished codewords due while staged
       codewords wait for the same lanes
   * - S2
     - A drain into the reorder SRAMs stops the egress reads, and the plan let
       dec_valid drop meanwhile, withdrawing a beat that had not been
       accepted.
     - serious
     - The egress holds dec_valid and its data until dec_ready. A reorder fill
       only stops further reads.
     - top +test=backpressure, with the bench's assertion that dec_valid and
       its data hold until accepted
   * - S3
     - rst_n falls just before a pclk edge while APB reads a counter. The
       counters' clear fell at once with rst_n, and pclk runs on through a
       core reset, so each bit of the read could take the old value or 0 on
       its own. The crossing's held totals were cleared the same way while
       the APB side could be adding them.
     - serious
     - rst_n reaches the counters, STATUS.uncorrectable_seen and the
       crossing's APB end only through a two-flop synchronizer in pclk, and
       the held totals have no reset (specification, section Metal fix).
     - ``make prove-reset-crossing`` (release 1.3 proved) and
       ``make prove-reset-crossing-base`` (release 1.2 fails), run r12
