Closing runs of release 1.0
===========================

Run r06 left three things open: the last two survivors of the frozen RTL (lane 97 and
top 20) rested on lane properties that were argued but not proved, the top bench had lost
the second ``lanes`` run and with it two control mutants of lane 1's column lists, and the
ECO lane's whole run had checked the kit's main DRC rules only. This run closes them on the
layouts of run r06 (the clean-checkout build of commit 7dcfa48). No layout input changed, so
the sign-off runs below read the same GDS, DEF and netlists as r06.

The lanes run
-------------

The sign-off command allows a bench 12 runs, so the top bench can't take a second
``lanes`` run. The ``lanes`` run now sends two rounds of 16 codewords, with seeds N and
N + 1, and drains the block between them. Each round seeds the generator afresh, and the
kinds step so that the two rounds give each lane all eight outer-decode kinds.

We first took N = 13, so that the rounds would match r05's two runs. The top release runs
at commit e0f5225 passed and caught 97 and 103 again, but a new survivor came up, top 13
(bit 5 of lane 1's RS inverse in ``u_rs_decoder5``), which r06's bench had caught. The
second round did not repeat the cases of a run of its own with seed 14 (7 of its 16 cases
differed in their error counts), and we did not trace why. A check of the mutants that the
``lanes`` run catches, each simulated alone on the sign-off command's mutant model, with
the r06 mutant numbers:

.. list-table::
   :header-rows: 1

   * - Mutant
     - N = 13
     - N = 14
     - N = 12
   * - top 13, lane 1's RS inverse
     - survives
     - caught
     - survives
   * - top 30, lane 1's Chien search
     - caught
     - caught
     - caught
   * - top 97 and 103, lane 1's column lists
     - caught
     - caught
     - caught
   * - top 2, 5, 22, 23, 28, 101, 104 and 107
     - caught
     - caught
     - not run

The run takes N = 14 (commit df603a7). Its two rounds take 23,610 cycles and 9 s of
simulator time.

Top release runs
----------------

``signoff run --release`` on the top and the ECO top at commit df603a7 gave SIGNOFF PASS
(``reports/signoff_gccd_r07_release.txt``, ``reports/signoff_gccd_eco_r07_release.txt``).
Every figure equals r06's but the mutants':

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, r06
     - Top, r07
     - ECO top, r07
   * - mutants caught or set aside (of 30)
     - 29
     - 29
     - 29
   * - control mutants caught (of 20)
     - 16
     - 18
     - 18
   * - survivors
     - 20, 97, 99, 100, 103
     - 20, 99, 100
     - 20, 99, 100
   * - verdict
     - PASS
     - PASS
     - PASS

The three survivors left are each proved to change nothing at the ports (below).

Mutant proofs
-------------

``make prove-mutants`` gained the two lane proofs (specification, section Mutants). Both keep
the lane's control with every clock edge and reset, cut the data path loose, and prove the
property together with invariants of the pass schedule by k-induction. Their only assumption
on the lane's ports is the fill rule of sections Slots and Dispatch.

* Top 20. In the lane, a clear of the correction syndromes and a correction step never meet.
  The proof carries 62 invariants that count every line from its read to its result, and
  took 9 s. Its failing check, one codeword from reset with the claim widened to the two
  cycles before a clear, finds R1's last result stepped in at cycle 658 and the hand-over at
  cycle 660, as the pass schedule gives. An earlier PDR run without invariants gave no answer
  in 9 minutes.
* Lane 97. The value of entry 2 of column 102 reaches no bank in the design or the mutant,
  since the entry's hit and the recorded flag of tile column 3 are never set together. The
  proof assumes that a decode at level L finds at most L errors, which the script proves on
  the decoder, and carries 26 invariants. It took 50 s. Its first failing check, the same
  proof from any state, fails at once, which shows little. A second one builds the shadow
  for entry 0 of column 102, whose value does reach a bank, and runs one codeword from reset
  by BMC with one clock edge a step, each clock-gated register loaded through its gate's
  enable. It finds the difference at cycle 1514 (C1 writes the entry, R2 records its bit, C2's
  slice write takes it) in about a minute. PDR without invariants had given no answer in 15
  minutes.

On the frozen RTL ``make prove-mutants`` printed ``17 passed, 0 failed`` in 10 minutes
(586 s, beside a sign-off run).

ECO lane with the extra DRC rules
---------------------------------

The ECO lane's configuration had left out the kit's extra DRC rules, because two lane runs
could not share the machine's memory. With the line taken out again (commit c8c4f13), the
ECO lane's whole run at commit df603a7 had the machine to itself but for the CI rehearsal
below, and gave SIGNOFF PASS, 30 checks (``reports/signoff_gccd_lane_eco_r07.txt``). Its DRC
ran 862 rules with 0 markers in 58 minutes, and every other figure equals r06's (setup
+0.352 ns, hold +0.083 ns, 59.7 mW). The ECO lane's release run stays that of r06 (commit
4c974c0): no input of the lane has changed since but the configuration's DRC line, which a
release run of a block over 10,000 cells does not read.

Clean-checkout ``make signoff``
-------------------------------

In r06, ``make signoff`` built everything from a clean checkout, but its sign-off runs were
finished by hand, one lane run at a time. Since then ``make signoff`` runs the four sign-off
runs one after the other. A fresh clone of commit 06daffa with an empty ``build/`` ran
``make signoff THREADS=4`` from start to end, alone on the machine but for the proofs above
and the last step of the CI rehearsal below:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - both designs of both levels to GDS, the pictures
     - 7.5 minutes
     - built
   * - ``signoff run signoff/gccd_lane.toml``
     - 60 minutes
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/gccd_lane_eco.toml``
     - 66 minutes
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/gccd.toml``
     - 24 minutes
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/gccd_eco.toml``
     - 24 minutes
     - SIGNOFF PASS, 31 checks
   * - the project's own checks
     - 7 minutes
     - 20 of 20 passed

The whole command took 3 hours 9 minutes and ended with status 0. The own checks are the
floorplan and scan checks, the scan shift checks, the proofs of the final and the ECO
netlists, flat timing, the tree checks, the banned-cell checks and the margins, each of the
frozen and the ECO layouts. Every figure of the four runs equals r06's to the last digit (setup, hold, shift, power, IR
drop, areas and wire length; ``reports/signoff_NAME_r07_clean.txt``), so the clean build
repeats r06's layouts. Both lanes' DRC ran the kit's extra rules (862 rules, 0 markers). The
release runs were not made again on this build: those of r06 (lanes) and r07 (tops) ran on
the same layouts and the same sign-off inputs.

CI rehearsal
------------

A clean clone of commit 85b7f05 ran ``.ci/run`` with an empty ``HOME``, beside the ECO
lane's whole run above: 36 steps of ``make ci`` passed, 0 failed, 0 open, and the run took
38 minutes (2,284 s). The commits after it change documents and records only.

What was not run or stays open
------------------------------

* The two lane proofs hold for D = 1, and they take the top's fill rule as given. No proof
  or bench assertion shows that the top's dispatch keeps it; the top bench exercises it only
  through the decoded codewords that it checks.
* The frozen lane and the frozen and ECO tops' whole runs are those of r06. Their release
  runs (r06 for the lane, r07 for the tops) cover every check of the whole runs at the final
  bench, but for the kit's extra DRC rules on the lane, which r06's whole run checked.
