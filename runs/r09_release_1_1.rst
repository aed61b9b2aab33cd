Release 1.1
===========

Release 1.0.1's ECO design carried no spare cells, so a fix after tape-out would have needed
new base masks, and its flow read the worst ECO paths up to 0.21 ns faster than sign-off, so
the ECO's last repair kept 0.45 ns in hand without knowing why. This run puts spare cells into
the ECO of both levels, gives the ECO's flow and sign-off the same library, and signs off all
four designs from a clean checkout. The frozen design and its scripts are unchanged, and its
figures equal release 1.0.1's.

Spare cells
-----------

The ECO places clusters of 14 spare cells and 5 tie cells after the swaps and before
legalization (``eco/spares.tcl``). The specification, section Spare cells, derives the mix,
the 293 um reach of the weakest spare output at 155 MHz and the grids. Every input is tied low,
the flops' clocks included, every output is open, and the spares are dont_touch.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Tie cells
     - Share of the level's own cells
   * - lane
     - 53 (7 x 7 grid, 4 at ``u_ctrl``)
     - 742
     - 265
     - 1.16% of 63,795
   * - top
     - 39 (5 x 7 grid less 8 points off SRAMs, 4 each at ``u_dispatch``, ``u_collect``, ``u_apb_regs``)
     - 546
     - 195
     - 3.37% of 16,182

The top's share is over the 1% aimed at because its reach, not its count, sets the grid over
the 1000 x 1531 um top region. Over the whole decoder the 3,514 spares are 1.3% of the
standard cells. The ECO lane's utilization is 70.7% (``make check-eco-gccd_lane``), within
the ECO's bound of 72%. ``make spares-LEVEL`` found every planned spare in both ECO layouts,
with the worst design cell 240 um (lane) and 225 um (top) from a whole cluster.
``make spares-selftest`` saw the check fail, as it must, on a copy of the ECO lane with a spare missing
(``spare_00 holds 0 sg13g2_a21oi_1, the plan 1``), with a spare's output wired into the
design (``spare_00_a21oi_1_0/Y is read by``) and with a plan whose cluster lacks its AOI21.

The spares broke three of the project's own checks at first, which counted every scan flop
(floorplan chain count, scan shift check) or read an open output pin as NULL (flat timing's
parasitics check). All three now leave the spares out. The sign-off command's ``[frozen]``
clock tree check failed on the working build of the ECO lane with
``106 changes: spare_00_sdfrbpq_1_0 (added)``, since it counts every added flop, even one whose
clock pin is tied. Both ECO configurations therefore list ``except = ["spare_*"]`` with the
reason, and the check passes with ``frozen.except allows 106 changes`` (78 at the top). The
tree's own cells, places and sinks are still compared.

Flow against sign-off
---------------------

r08 found the cause of the gap: ``eco/kit_update.py`` made the flow's updated Liberty from the
flow platform's copy (revision 0.1.3) and sign-off's from the kit's ``libs.ref`` (0.1.4), whose
input pins carry capacitance ranges. Setup takes the top of each range, mostly 5 to 21% above the
older revision's value, so every stage of sign-off's paths carried more load. Both now come from
``libs.ref``. The ECO's last setup repair aims at 0.3 ns, the goal's 0.2 ns plus the 0.06 ns
that the flow's extraction still leaves on long nets, where sign-off's via resistance (20 ohm a
cut against a few ohm) slows the far end.

``make correlation-eco-LEVEL`` forces sign-off's ten worst paths of a level pin by pin and
edge by edge through the flow's own view of the same layout. Release 1.0.1's tables were made
on run r08's build (``reports/eco_paths_LEVEL_r08.txt``), this release's on this run's
(``reports/eco_paths_LEVEL_r09.txt``). Flow slack minus sign-off's, ns:

.. list-table::
   :header-rows: 1

   * - Paths
     - Lane, r08
     - Lane, r09
     - Top, r08
     - Top, r09
   * - register to register (5 worst)
     - +0.156 to +0.198
     - -0.064 to +0.045
     - +0.081 to +0.128
     - -0.034 to +0.021
   * - reset recovery (5 worst)
     - +0.079 to +0.088
     - +0.041 to +0.042
     - -0.022 to -0.020
     - -0.059 to -0.057
   * - sign-off's worst setup slack
     - +0.352
     - +0.334
     - +0.359
     - +0.363

The lane's worst r09 path, ``beats_left[5]`` to ``hit[94][0]``, splits into +0.029 ns of
launch clock, +0.049 of data and -0.033 of capture clock. The clock terms recur on every path
and mostly cancel. We take them to come from the two extractions of the tree, which was not
examined further. On the lane's reset paths the flow refers the
input delay of ``rst_n`` to another register than sign-off does, since the constraints take
the register nearest the mean clock arrival when they are read, and the flow reads them before
its parasitics. That makes about 0.04 ns of the difference there. The record covers the slow
corner's setup only.

Clean-checkout ``make signoff``
-------------------------------

A fresh clone of commit f56ca42 with an empty ``build/`` and the locked limits beside it ran
``make signoff THREADS=4``. It now judges the ECO design first:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - both designs of both levels to GDS, the pictures
     - 8 minutes
     - built
   * - ``signoff run signoff/gccd_lane_eco.toml``
     - 71 minutes
     - SIGNOFF PASS, 31 checks, DRC with the extra rules 0 markers, setup +0.334 ns, hold +0.095 ns
   * - ``signoff run signoff/gccd_eco.toml``
     - 26 minutes
     - SIGNOFF FAIL, 32 checks passed, record failed, setup +0.363 ns, hold +0.056 ns
   * - ``signoff run signoff/gccd_lane.toml``
     - 55 minutes
     - SIGNOFF PASS, 30 checks, release 1.0.1's figures
   * - ``signoff run signoff/gccd.toml``
     - 23 minutes
     - SIGNOFF PASS, 32 checks, release 1.0.1's figures
   * - the project's own checks
     - 11 minutes
     - 30 of 30 passed

The command took 3 hours 14 minutes. The machine's memory in use peaked at 33 GB, in the
lane runs. It ended with status 2
because of the ECO top's record check::

    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 2.5911e+05, recorded as 2.4656e+05 (within 4.93e+03)
            fail wire_length_um: 1.3698e+06, recorded as 1.3407e+06 (within 2.68e+04)

The spares (10,402 um2) and the repair moved the top's cell area by 5.1% and its wire length
by 2.2%, past the 2% that the record allows. That change is intended, so the ECO top's figures
were recorded again on the same build with ``signoff run signoff/gccd_eco.toml --only
placement,routing --record`` and ``--only slack,power,exceptions,constrained,bench,size
--record``, and ``runs/signoff.csv`` holds them. The ECO lane's figures moved by less than 2%
(cell area +1.4%, setup -0.019 ns) and stay as recorded in release 1.0.1.

Release runs
------------

After the record was renewed, the ECO levels' release runs ran on the same build, one after
the other: ``signoff run signoff/gccd_eco.toml --release`` gave SIGNOFF PASS with 33 checks
(``reports/signoff_gccd_eco_r09_release.txt``), its record check now within 2%, and
``signoff run signoff/gccd_lane_eco.toml --release`` gave SIGNOFF PASS with 31 checks
(``reports/signoff_gccd_lane_eco_r09_release.txt``). They took 37 and 47 minutes. A last
whole run of the ECO top on the same build, ``signoff run signoff/gccd_eco.toml``, then gave
SIGNOFF PASS with 33 checks, the record check included, in 37 minutes
(``reports/signoff_gccd_eco_r09_rerun.txt``). The frozen design's release runs are those of
r06 and r07.

CI rehearsal
------------

A fresh clone of commit 2653b24 ran ``.ci/run`` with an empty ``HOME`` beside the release runs:
40 of the README's steps passed, among them ``spares-gccd_lane``, ``spares-selftest`` and
``spares-gccd``, with no step failed or open, in 42 minutes. The later commits change records,
documents and the record generator only.

What was not run or stays open
------------------------------

* The strip's DRC with the kit's extra rules (run r08, ``signoff/pending``).
* The clean-checkout ``make signoff`` itself ended with status 2 on the ECO top's record
  check. No second clean run of the final commit was made; the ECO top's whole run and release
  run above passed on the same build with the renewed record.
* Flat timing of the ECO design keeps 1 ps of hold at the fast corner, from ``det_valid`` to
  ``u_ingress.high_beat``, with the flow's nominal extraction (release 1.0.1: +0.018 ns). The
  ECO top's sign-off reads +0.056 ns.
* The flow-against-sign-off record covers setup at the slow corner, not hold.
* The input delays of the flow and sign-off refer to different registers (above).
* The frozen design's release runs were not repeated. Its layouts, netlists, benches and
  configurations are release 1.0.1's, and its whole runs here gave the same figures.
