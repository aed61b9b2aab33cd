Releases
========

A release is a clean-checkout ``make signoff`` of both designs, frozen and kit-update ECO, at
both levels. The README's targets table holds the current release's figures, and the records
named below hold the reports.

Release 1.0 (runs r06 and r07)
------------------------------

Release 1.0 added the kit-update ECO and signed off all four designs. The RTL was that of the
freeze, commit 0b70900. Every scan output of the frozen design now leaves through an AND with
``scan_en`` placed at its pin, so the false path to ``scan_out`` in func mode is gone. The
specification gained the sustained codeword interval (at most 856 cycles at D = 1), which the
top bench's workload run measures.

A kit release after freeze banned the delay gates, the single-drive XOR2, XNOR2 and 2:1 mux and
the largest buffer, and raised wire capacitance on Metal1 to Metal5 by 12%.
``eco/kit_update.py`` derives that kit from the installed one into ``build/eco/kit_update`` at
build time. It writes each corner's Liberty with the seven cells ``dont_use``, and the layer
values and extraction rules with the capacitance scaled. The installed kit is left as it is and
no kit file is committed. ``eco/eco.tcl`` then takes each level's frozen routed database through
the ECO. Every banned instance is swapped for allowed cells, the changed cells are legalized
with the rest, and the SRAMs, lanes, pins and clock tree are held. The level is then routed
incrementally and repaired with the new capacitance. The ECO needs no RTL or test change. The
top's ECO reads the ECO lane's views, whose LEF equals the frozen lane's but for the pins'
antenna figures, and ``make eco`` checks that by diff. ``signoff/gccd_lane_eco.toml`` and
``signoff/gccd_eco.toml`` sign the ECO off against the same locked limits, with the updated
kit's corners, a ``[frozen]`` table (ports, pins, pin order, outline and clock tree kept) and
the ECO's own goals (setup slack at least 0.2 ns, lane utilization at most 72%).

In run r06 a clean checkout of commit 7dcfa48 ran ``make signoff``, which rebuilt both designs of
both levels to GDS in 7 minutes. Two lane runs side by side ran the machine out of memory, so
the four whole sign-off runs were made one lane run at a time on that build, with the commands
that ``make signoff`` uses, at commits 7dcfa48 to 4c974c0, which change no layout input. All four
gave SIGNOFF PASS, and so did ``signoff run --release`` on all four (the frozen lane's from
commit 4c974c0). The project's own checks passed, 21 of 21. ``make signoff`` has run the four
sign-off runs one after the other since then.

Run r07 closed what r06 left open, on the same layouts. The top bench's ``lanes`` run now sends
two rounds from seed 14, and the release runs of both tops were made again at commit df603a7
(SIGNOFF PASS, 18 of 20 control mutants). The ECO lane's whole run was made again with the kit's
extra DRC rules (SIGNOFF PASS, 862 rules, 0 markers). Of the sign-off command's survivors of runs
r05 and r06, top 16, 18, 30, 97 and 103 are now caught by the top bench (runs ``dispatch`` and
``lanes +seed=14``), and lane 18, 90, 97 and 100 and top 20, 99 and 100 are proved to change
nothing at the ports (``make prove-mutants``, 17 passed, 0 failed). The command's own mutant
check still lists them, since its proof gives up after about a minute. The specification,
section Mutants, gives each one. A clean checkout of commit 06daffa then ran ``make signoff``
from start to end in 3 hours 9 minutes, with SIGNOFF PASS for all four, every figure equal to
r06's, and 20 of 20 own checks. The CI rehearsal (commit 85b7f05) passed 36 steps in 38
minutes.

Some limits date from this release. The sign-off command's RTL match of the frozen lane rests
for 8 of its 41,298 compare points (``drain_s1`` and five more) on 64 random runs of 20,000
cycles, not on proof (run r06), while ``make equiv-final`` and ``make equiv-eco`` prove every
final netlist equal to its RTL. The hand-off SPEF at the slow and fast corners is the nominal
extraction with its capacitance unit scaled as sign-off scales it (1.12 and 0.88). The frozen
design's release runs are still those of run r06 (lane, commit 4c974c0) and run r07 (top, commit
df603a7), since its layouts, netlists and benches have not changed. A release run checks the
kit's main DRC rules only on a block of over 10,000 cells.

Records: ``r06_release.rst``, ``r07_closure.rst``.

Release 1.0.1 (run r08)
-----------------------

Release 1.0.1 closed three gaps in what chip integration receives and measured a fourth. No RTL,
constraint or layout script changed, so the layouts are release 1.0's.

* The lane proofs of mutants lane 97 and top 20 hold for D = 1 and assume the top's fill rule (a
  fill is 128 rows in consecutive cycles, whose first row comes only while the lane reports
  itself free). ``make fill-rule`` asserts that rule at every lane in the top bench's twelve
  runs, and ``make prove-mutants`` proves that dispatch keeps it (21 passed, 0 failed). The
  sign-off command's own bench and gate-level runs can't carry the checker, since it binds into
  the design.
* ``make views-gccd`` and ``make views-eco-gccd`` hold the top's hand-off LEF to its final DEF
  and its Liberty to the timer at the interface ports. They read each Liberty table at one
  point (0.1 ns, 10 fF), with the timer of the tool that wrote the model.
* The ECO area is given both as standard cells and with the macros. Without spare cells the
  standard cells grew 2.82% in the lane (1,258,609 to 1,294,054 um2) and 7.59% at the top
  (229,170 to 246,557 um2).
* The tops' DRC with the kit's extra rules reads the strip flat, and its deck LU.a ran 7.8
  times as long as on one lane, so the longest deck would need about 7 hours, past the sign-off command's limit and
  past a ``make signoff``. The item stays open in ``signoff/pending`` as ``extra-drc-gccd``, and
  the chip's DRC must run the extra rules on the strip. The lanes' whole runs check them on the
  lane. Neither level's DRC checks metal density, since the block carries no fill.

Run r08 also found why the ECO's flow read the worst lane paths 0.13 to 0.21 ns faster than
sign-off, so that the ECO's last repair kept 0.45 ns in hand. The flow's updated Liberty came
from the flow platform's copy of the cells (revision 0.1.3) and sign-off's from the kit's own
(0.1.4), whose input pins carry capacitance ranges. The fix changes the ECO layouts, so it was
left to release 1.1.

A clean checkout of commit fb29e36 ran ``make signoff THREADS=4`` from start to end in 3 hours
24 minutes. The four whole runs gave SIGNOFF PASS for the lane (30 checks), the ECO lane (31),
the top (32) and the ECO top (33), every figure equal to release 1.0's, and 24 of 24 own checks
passed. The release runs were not repeated.

Record: ``r08_release_1_0_1.rst``.

Release 1.1 (run r09)
---------------------

Release 1.1 put spare cells into the ECO of both levels for a later metal-only fix, and gave the
ECO's flow and sign-off the same library. The frozen design is unchanged, and its figures equal
release 1.0.1's.

The ECO places clusters of 14 spare cells and 5 tie cells on a grid (``eco/spares.tcl``), 53 in
the lane and 39 at the top, 3,514 spares over the whole decoder (1.3% of its standard cells).
``make spares`` checks them on both ECO layouts. Both ECO configurations list the spare cells in
the ``[frozen]`` table's exceptions, because its clock tree check counts every added flop and a
spare flop's clock is tied off. The tree's own cells, places and sinks are still compared.

Both libraries are now made from the kit's ``libs.ref``, and the final setup repair aims at
0.3 ns in place of 0.45 ns. On each ECO level's ten worst paths the flow lands within 0.07 ns of
sign-off on either side, where release 1.0.1 read them 0.08 to 0.21 ns optimistic. What is left
comes from extraction (sign-off's via resistance of 20 ohm a cut) and from the clock tree's
latency. The comparison covers setup at the slow corner only, not hold. On paths from an input
port the flow refers the input delay to another register than sign-off does, since the
constraints pick the register nearest the mean clock arrival when they are read, and the flow
reads them before its parasitics. On the lane's reset paths this makes the launch 0.04 ns later
at sign-off. Flat timing and ``make margins`` use the flow's nominal extraction, without
sign-off's 12% at the slow corner, so their setup figures read higher than sign-off's.

The ECO changed the standard cells as follows in run r09, spares included (14,136 um2 in the
lane, 10,402 um2 at the top):

.. list-table::
   :header-rows: 1

   * - Level
     - Swaps
     - Standard cells, frozen to ECO
     - With macros, frozen to ECO
   * - lane
     - 6,298 xnor2_1, 1,614 xor2_1, 358 dlygate4sd3_1, 251 dlygate4sd2_1, 130 mux2_1,
       23 dlygate4sd1_1, 2 buf_16
     - 1,258,609 to 1,312,693 um2 (+4.30%)
     - 1,456,563 to 1,510,647 um2 (+3.71%), with the four bank SRAMs
   * - top
     - 586 dlygate4sd3_1, 99 xnor2_1, 92 dlygate4sd2_1, 83 xor2_1, 35 dlygate4sd1_1, 2 mux2_1
     - 229,170 to 259,113 um2 (+13.07%)
     - 9,271,169 to 9,301,112 um2 (+0.32%), with the eight staging and reorder SRAMs and the
       four lanes

A clean checkout of commit f56ca42, with the locked limits beside it, ran
``make signoff THREADS=4`` from start to end in 3 hours 14 minutes. It rebuilt both designs of
both levels to GDS in 8 minutes and gave SIGNOFF PASS for the ECO lane (31 checks, with the
kit's extra DRC rules, 0 markers), the lane (30) and the top (32), the last two with release
1.0.1's figures. The ECO top passed 32 checks and failed the record check alone, since its
spares moved its cell area by 5.1%, past the record's 2%. Its figures were recorded again on
that build, and the release runs of both ECO levels then gave SIGNOFF PASS (ECO lane 31 checks,
ECO top 33), as did a last whole run of the ECO top (33). All 30 own checks passed. The commits
after f56ca42 up to the release changed records, documents, the record generator and the
spare-cell map only. The CI rehearsal (commit 2653b24) passed 40 steps in 42 minutes.

ECO flat timing has 1 ps of hold slack at the fast corner, from ``det_valid`` to
``u_ingress.high_beat``, with the flow's nominal extraction, where release 1.0.1 had
+0.018 ns. The ECO top's own sign-off reads +0.056 ns of hold.

Record: ``r09_release_1_1.rst``.

Release 1.2
-----------

Release 1.2 is the block's first metal-only fix, made on the spare cells of the ECO top. Its
change request adds STATUS[1] ``uncorrectable_seen``, a sticky bit that is set when the
UNCORRECTABLE counter counts a codeword and cleared by an APB write with bit 1 set (a set in the
same cycle wins), and raises the ID register's version to 0x02 (0x6CCD_0241 at D = 1) so that
software can tell the metal revision. The frozen design, the kit-update ECO of both levels and
the ECO lane stay as release 1.1 left them.

The RTL and top bench change by patches in ``eco/metal_fix/``, which make applies to copies. The
fix takes 20 spares near ``u_apb_regs``, chosen by query, and reroutes 55 nets while every other
wire is held, so Metal1 to Metal4 and Via1 to Via3 change and every other mask is release 1.1's.
Its own sign-off configuration (``signoff/gccd_metal_fix.toml``) holds the base layers, ports,
pins, pin order, outline and clock tree to the ECO top's final layout, and the masks from Via4
up with ``[frozen] layers``. The spare check, the floorplan and scan chain check, the scan shift
check, flat timing, the tree check, the hand-off views and their check all run on the fixed
strip, in CI and in ``make signoff``. The record of flow against sign-off gained the ten worst
hold paths of each ECO level, and flat timing no longer refers the top's port budgets to a lane
register, which had read the ECO top's hold 55 ps low.

Run r10 ran ``make signoff`` on a clean checkout of commit 1b51536 in 3 hours 47 minutes. The
lanes and tops gave SIGNOFF PASS with release 1.1's figures, the fixed top's release run passed
with 33 checks, and all 43 own checks passed. The fixed top's whole run failed its record check
alone, on an aspect ratio that the record lacked, so the command ended with status 2. With that
row recorded (commit 79a25fe), the fixed top's whole run on the same build passed with 33 checks.
The fixed top reads setup +0.370 ns and hold +0.057 ns at sign-off, against the ECO top's
+0.363 and +0.056, and its flat hold is +0.077 ns at the fast corner.

Run r11 ran ``make signoff`` again on a clean checkout of commit c3b56e3, with the completed
record, in 2 hours 9 minutes. The ECO lane, ECO top, fixed top, lane and top gave SIGNOFF PASS with run r10's
figures, the fixed top's release run passed, and all 43 own checks passed, so the command ended
with status 0.

Records: ``r10_release_1_2.rst``, ``r11_release_1_2_clean.rst``.

Release 1.3 (run r12)
---------------------

Release 1.3 mends a reset-domain crossing that every earlier release had. The counters' clear at
the top fell at once with rst_n, while pclk runs on through a core reset and the APB read data
samples the counters at every pclk edge, so rst_n falling just before an edge could tear a read.
rst_n now reaches the counters, STATUS.uncorrectable_seen and the crossing's APB end only through
a two-flop synchronizer in pclk, and the crossing's held totals have no reset. The change is a
third patch (``eco/metal_fix/reset.patch``) and more lines of the same metal fix, so one metal fix
of the ECO top carries releases 1.2 and 1.3 and replaces 1.2's masks. It takes 23 spares and moves
29 other cells' pins. Via4 and Metal5 change on one net, whose three held flops had to leave it.
ID stays 0x6CCD_0241.

``make prove-reset-crossing`` proves on the top that everything an APB read returns changes only at
pclk edges, and fails on release 1.2's RTL as it must. ``make clear-timing-metal-fix`` times the
new pclk paths through the counters' clear pins, which the timer leaves out by default.

The top bench's workload run now measures the steady state, 629 cycles between codewords at D = 1
over the last 16 of 24 codewords, where the old window of codewords 3 to 8 gave 580 while the
pipeline filled. The tops' records carry the new figure and the power on the longer workload.

Run r12 made the fixed top's whole sign-off run on the working build (SIGNOFF PASS, setup
+0.375 ns, hold +0.057 ns, 33 checks) after a first whole run with ``--record``, and its release
run passed with 33 checks. Run r13 then ran ``make signoff`` on a clean checkout of commit
57098d9 in 1 hour 51 minutes and ended with status 0: all six sign-off runs gave SIGNOFF PASS and
all 47 own checks passed.

Records: ``r12_release_1_3.rst``, ``r13_release_1_3_clean.rst``.
