Kit-update ECO and release 1.0
==============================

This run takes both levels through the late kit update by ECO on the frozen routed
databases, closes what the reading of run r05 left open (surviving mutants, the
func-mode exception to ``scan_out``, the sustained interval), and signs off all four
databases, frozen and ECO, from a clean checkout of commit 7dcfa48 with
``make signoff``, then ``signoff run --release`` on each.

The frozen design
-----------------

The RTL is still that of commit 0b70900. Two changes reach the frozen layouts:

* Every scan output now leaves through an ``sg13g2_and2_1`` with ``scan_en``, put in
  by the scan stage ahead of global placement and placed at its pin (4 in the lane,
  18 at the top). With ``scan_en`` held at 0, func mode has no path to ``scan_out``,
  so the false path that rested on the interface rule alone is gone. The lane's
  views are written with the test controls free, since the top times both modes on
  them: with the gate and the old view the lane's ``scan_out`` pins lost every arc.
  The shift check now also requires every ``scan_out`` at 0 while ``scan_en`` is 0,
  and the floorplan check fails an ungated scan output (both seen to fail on the
  r05 layouts).
* Flat timing shows a section that the mode's case analysis holds constant (the end
  lanes reach the top in func mode only through their gated scan outputs) as
  constant, and leaves out lane outputs that reach nothing. Before this change the
  run failed with ``u_lane0 -> top has no setup path``.

The only remaining exception inside one clock, func setup from ``scan_in``, rests
on ``make equiv-final``: with ``scan_en`` held at 0 each final netlist equals its
RTL, which reads no ``scan_in``.

The kit update
--------------

``eco/kit_update.py`` derives the updated kit into ``build/eco/kit_update``: the
seven banned cells marked ``dont_use`` in the platform's and the kit's Liberty at
each corner, the capacitance of Metal1 to Metal5 times 1.12 in the layer values and
in both copies of the extraction rules (coupling and fringe columns; rows scaled:
Metal1 136, Metal2 196, Metal3 232, Metal4 231, Metal5 206). Resistance, vias,
TopMetal1 and TopMetal2 are unchanged. It failed as it should on a banned cell that
the Liberty lacks (``kit update: sg13g2_xor3_9 is defined 0 times in ...``) and on
layer values without Metal4 (``kit update: no set_layer_rc for Metal4 in ...``).

The ECO stage
-------------

``eco/eco.tcl`` reads the frozen ``7_final.odb`` and its SPEF, takes each XOR and
XNOR's structure from the frozen slack at its output, swaps every banned cell,
legalizes only the changed cells, routes incrementally, repairs setup, hold, slew and
capacitance with allowed cells on global routes, routes, then extracts and repairs
once more with the parasitics at sign-off's corner scale, and routes again. The
frozen ``flow/final.tcl`` and ``flow/abstract.tcl`` then run in ``build/eco/LEVEL``
with the updated kit. Swaps:

* ``sg13g2_mux2_1`` to ``sg13g2_mux2_2`` and ``sg13g2_buf_16`` to ``sg13g2_buf_8``,
  like for like;
* each delay gate to ``sg13g2_buf_1``, after which hold repair adds allowed buffers;
* each XOR2 to NOR2 and AOI21 (``a21oi``), each XNOR2 to NAND2 and OAI21, or, where
  the frozen slack at the output is under 0.6 ns, the faster pair: NOR2 and AOI21 at
  twice the drive for an XOR, NOR2 and AO21 at twice the drive for an XNOR (the kit
  has no OAI21 at twice the drive).

Three trials decided the stage's final form:

#. The first lane ECO repaired on the flow's estimates alone. Its final stage gave
   +0.513 ns of setup slack, but sign-off gave +0.103 ns: sign-off reads the slow
   corner with the rules' capacitance times 1.12 (its SPEF header ``*C_UNIT 1.12 PF``),
   on top of the kit update's 12%. A repair round on the routed lane with the
   extraction at sign-off's scale followed, which read +0.375 ns, and sign-off still
   gave +0.103 ns: on the worst path (``u_column_syndrome.beats_left[5]`` to
   ``u_column_lists.hit[40][2]``, through a NOR4 driving 28.6 fF at a 0.80 ns slew)
   sign-off's delays were 0.27 ns longer than the flow's at the same scale. The
   round therefore repairs setup with 0.45 ns in hand, and sign-off then gave
   +0.309 ns.
#. Sign-off's frozen check then failed on the clock tree: ``rebuffer600``,
   ``rebuffer666`` and ``rebuffer674`` moved by one site. They are tie buffers on the
   SRAMs' BIST clock pins, which count as clock tree, and a probe after each command
   showed hold repair moving them. Every legalization now locks each cell that keeps
   its frozen master, and the clock tree cells and the BIST clock tie chains are
   locked and ``dont_touch`` through every repair. The check then passed.
#. On the top, a critical XNOR asked for an OAI21 at twice the drive, which the kit
   lacks; the faster XNOR became NOR2 and AO21.

The ECO lane's LEF equals the frozen lane's in outline, pins and obstructions; only
the pins' antenna figures differ (2,811 lines), since cells and wires behind some
pins changed. ``make eco`` checks this by diff before the top's ECO.

Benches, mutants and the sustained interval
-------------------------------------------

The specification now states the sustained codeword interval: four lanes share the
codewords and each finishes one within 352 + 3,072/D cycles (3,424 at D = 1), so a
codeword must leave at least every 856 cycles. The top bench's workload run fails
above that, and on a det_ready stall longer than a fill burst before the sixth
codeword, which shows a lane left out; both failed on copies of the RTL whose dispatch
skips lane 3 (930 cycles) or lanes 2 and 3 (1,058 cycles). The top's sign-off
configurations carry the bound as a goal on ``bench_codeword_interval``.

The top bench gained one run and kept twelve, the sign-off command's limit:

* ``dispatch`` sends five codewords into an idle block, one at a time. The lanes are
  taken in turn, and lanes 0 and 3 are exactly 8 cycles slower than lanes 1 and 2
  (2,761 against 2,753 cycles), so each latency shows its lane. With the rotation kept
  to lanes 0 and 1 (mutant 18) codewords 2 and 3 came back 8 cycles off and the run
  failed. The run then reads STATUS and CODEWORDS_IN at their exact pclk edges after
  each reset: a counter can't change before the fifth pclk edge after presetn, and with
  the crossing copy of the core reset released one edge early (mutant 16) CODEWORDS_IN
  read 1 at edge 5 and the run failed.
* The ``lanes`` run takes seed 14, which sends lane 1 a codeword that needs the outer RS
  correction whose Chien search mutant 30 breaks; seeds 7 and 8 did not. The reads after
  a reset's release first stood in a run of their own, and the first top whole run's design
  check failed on 14 top runs (at most 12), so they joined ``dispatch`` and the second
  ``lanes`` run was dropped. That run had caught two control mutants of lane 1's column
  lists, which survive in r06 (top 97 and 103, control 16 of 20 against r05's 18).

The top smoke bench (``make unit``) had expected a pass-through stand-in lane that
never landed, and failed on every run since the real lane came in; it now takes its
expected rows from the bench package's decoder model, and ``make unit`` passes.

``make prove-mutants`` (``tb/formal/``, Yosys, SymbiYosys and ABC, outside CI) proves
lane mutants 18, 90 and 100 and top mutants 99 and 100 equal to the design at the
ports, and top mutant 20 at its own module's ports for steps outside a clear; five of
its entries are checks that must find a difference, and do. It gave
``12 passed, 0 failed`` in 6 minutes. Still open: the lane property under top 20
(a syndrome clear and a correction step never meet; PDR gave no answer in 20
minutes on the 331 flops it needs) and the lane property under lane 97 (only the count
behind it, at most L errors from a decode at level L, is proved).

The clean-checkout runs
-----------------------

A fresh clone of commit 7dcfa48 with an empty ``build/`` ran ``make signoff``. It
rebuilt both levels from synthesis to GDS, the ECO of both, the lane views of both
and the pictures in 7 minutes (THREADS=4). Its sign-off runs then went as follows.

* A first attempt, from commit 97e1fd2, ran four lane runs side by side (the two
  whole runs and two release runs). The kernel ran out of memory and killed the RTL
  check's reader in three of them and one run's main process; all were stopped.
* The second attempt, from commit 7dcfa48, ran the two lane whole runs side by side,
  as ``make signoff`` then did. The ECO lane's RTL check was killed again (its reader
  held 14 GB while the frozen lane's main process held 17 GB), so that run was stopped
  and the frozen lane's run went on alone.
* The remaining runs were then started by hand on the same build, each with the same
  command as ``make signoff`` uses, with at most one lane run at a time: the ECO lane,
  the top with ``--record`` (the top's power counts its lanes from their whole runs, so
  its figures can only be recorded after them), the ECO top with ``--record``, and the
  release runs of the frozen top, the ECO lane, the ECO top and the frozen lane (each SIGNOFF PASS). Two of
  them had to start again: the first top run's design check failed on 14 bench runs
  (at most 12; fixed in commit 8168d25), and the first hand-started ECO lane run was
  killed by the kernel for memory (its main process held 18.6 GB) while the top's RTL
  check ran beside it; its second run, with the kit's main DRC rules (commit 4c974c0),
  ran with only top runs beside it. The frozen lane's release run was started last and
  passed in 23 minutes, after the closing note of that session was written. ``make signoff`` now runs the four runs one after the other
  (commit 53d7359).
* The project's own checks ran on the same build: 21 of 21 passed (check-gccd_lane, check-gccd, scan-gccd_lane, scan-gccd, equiv-final-gccd_lane, equiv-final-gccd, flat-timing, clock-tree, banned-gccd_lane, banned-gccd, check-eco-gccd_lane, check-eco-gccd, scan-eco-gccd_lane, scan-eco-gccd, equiv-eco-gccd_lane, equiv-eco-gccd, flat-timing-eco, clock-tree-eco, margins, margins-eco, handoff).


Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, r05
     - Lane, r06
     - ECO lane, r06
     - Top, r05
     - Top, r06
     - ECO top, r06
   * - setup slack, func, slow (ns)
     - +0.487
     - +0.487
     - +0.352
     - +0.535
     - +0.453
     - +0.359
   * - hold slack, fast (ns)
     - +0.086
     - +0.096
     - +0.083
     - +0.076
     - +0.075
     - +0.042
   * - setup slack, shift, slow (ns)
     - +28.25
     - +28.20
     - +28.03
     - +25.74
     - +24.36
     - +23.94
   * - IR drop, worst rail
     - 0.040%
     - 0.039%
     - 0.040%
     - 0.34%
     - 0.375%
     - 0.405%
   * - power, workload at 6.45 ns (mW)
     - 58.5
     - 57.9
     - 59.7
     - 257.3, lanes included
     - 255.4, lanes included
     - 263.3, lanes included
   * - utilization, cells and SRAMs over the core
     - 68.2%
     - 68.3%
     - 69.9%
     - n/a
     - n/a
     - n/a
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - release run
     - not run
     - PASS
     - PASS
     - not run
     - PASS
     - PASS

The excerpts are in ``reports/``: ``signoff_NAME_r06.txt`` for each whole run and
``signoff_NAME_r06_release.txt`` for each release run (``scripts/report_summary.py``),
``flat_*`` and ``flat_eco_*`` for flat timing, ``clock_tree.txt`` and
``clock_tree_eco.txt`` for the trees, ``margins_*`` for the margins and
``eco_swaps_*`` for the swaps. ``doc/eco_record.rst`` is the one-page record of the
ECO, made from these runs.

Differences from r05
--------------------

* The top's setup slack fell from +0.535 to +0.453 ns. Its worst path is a reorder
  SRAM read into ``u_egress.capture``, with no scan logic on it. A trial with the same
  gates and the old exception on ``scan_out`` put back gave +0.527 ns in the flow, so
  the drop comes with the removal of the exception, through the placement and repair
  that follow it, not from the gates' own delay.
* The lane's hold slack rose from +0.086 to +0.096 ns and its power fell from 58.5 to
  57.9 mW; the layout changed with the scan gates and the new lane views.
* The lane's tree spread its registers over 0.132 ns at the slow corner (r05: 0.114 ns),
  still under the 0.15 ns it was built to.

Margins for the ECO
-------------------

``make margins`` reports the worst setup path of each group at the slow corner
(func, the flow's nominal extraction) and the ten longest nets of each level. On the
frozen layouts of this run (``reports/margins_gccd_lane.txt``,
``reports/margins_gccd.txt``):

.. list-table:: Worst setup slack by group (ns)
   :header-rows: 1

   * - Level
     - Group
     - Frozen
     - ECO
   * - lane
     - all
     - +0.483
     - +0.479
   * - lane
     - bank read
     - +0.483
     - +0.479
   * - lane
     - syndrome trees
     - +1.068
     - +0.996
   * - lane
     - BCH back ends
     - +1.110
     - +0.909
   * - lane
     - RS syndromes
     - +2.334
     - +2.174
   * - lane
     - RS decoders
     - +1.168
     - +0.748
   * - lane
     - hops in
     - +2.121
     - +2.173
   * - lane
     - hops out
     - +2.405
     - +2.317
   * - lane
     - reset in
     - +0.667
     - +0.634
   * - top
     - all
     - +0.473
     - +0.459
   * - top
     - top to lane
     - +0.829
     - +0.800
   * - top
     - lane to top
     - +4.196
     - +3.950
   * - top
     - lane to lane
     - +4.312
     - +4.385
   * - top
     - top logic
     - +0.473
     - +0.459

The lane's longest nets are the bank address and read strobe to all four banks and
the fill rows across the lane (up to 3.6 mm and 0.58 pF), the top's the scan and test
controls to the lanes, which func mode leaves untimed. After the ECO the same nets
carry 5 to 22% more capacitance and lose up to 0.3 ns of slack, and every group keeps
positive slack (``reports/margins_eco_*.txt``, ``doc/eco_record.rst``).

What was not run or stays open
------------------------------

* Release runs. ``signoff run --release`` gave SIGNOFF PASS on all four, the frozen lane's
  from commit 4c974c0. A release run of a block of over 10,000 cells runs the kit's main DRC
  rules only.
* The lanes' whole runs ran on commits 7dcfa48 (frozen) and 4c974c0 (ECO), the tops' on
  8168d25 (frozen) and 4c974c0 (ECO), all on the one build of commit 7dcfa48's clean
  checkout. The commits between change the top bench (twelve runs), the ECO lane's DRC
  rule set, documents and records, and none of the layout inputs.
* The ECO lane's DRC ran the kit's main rules only (see above); run r07 ran the extra rules
  on the same layout. A run of the sign-off
  command's layout checks on an earlier ECO lane of this run's development, before the
  clock tree was locked, passed the extra rules too (3 of 3 items, 65 minutes).
* Mutants lane 97 and top 20 are neither caught nor fully proved (specification,
  section Mutants); the sign-off mutant bars are met. Run r07 proved both.
* Metal density and antennas on nets that cross the block's edge are left to the chip
  (``doc/integration.rst``), as in r05.
