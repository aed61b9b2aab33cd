Sign-off runs, flat timing and RTL freeze
=========================================

The layouts of commit 8a8a6ef went through the whole sign-off run at both levels,
lane first, then flat timing across the hierarchy and the clock tree check. This
record gives what the first runs found, what we changed, and the figures of the
last runs. Flow figures are the layout tool's own, at the slow corner for setup and
the fast one for hold.

Findings and fixes
------------------

The first whole run of the lane failed three items. ``structure`` found three unread
inputs. ``far_stat_done[3]`` and ``far_stat_free[3]`` would come from a fifth lane,
and ``test_mode`` has no user inside a lane, whose clock gates take ``scan_en``. They
are now listed with their reasons, as are ``apb_pwdata[31:1]`` at the top. The
``rtl`` check could not read the lane's RTL::

   read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The row-list ring was an unpacked array written by eight gated clocks, which the
reader took for a memory with eight write clocks. Declared packed, it reads as
registers and the check passes (7 of 7 items, 8 of 41,298 compare points on random
cycles). The netlist is unchanged in size (41,512 cells). This was the last RTL
change, and the RTL is frozen at commit 0b70900.

``electrical`` found ``scan_out[0]`` driven straight by a chain's last flop. The
buffer that the placement stage put on each scan port went ahead of every load of
that flop, so the port still shared the flop's net. The stage now moves the cells to
a new net behind the buffer and leaves the port on its own net. A first try moved
the port instead, and the netlist then gave an internal net the port's name, which
flat timing caught as nets without parasitics.

At the top, ``crossings`` took every input for asynchronous, because the
``qualified`` entry named ``*``. It now names the event words
(``u_event_sync.held_*``), and ``scan_in`` into the lanes is listed as static in
func, since func has no setup check from it.

The lane's four-state check still allowed the lane 2,000 cycles for a codeword,
from before D = 1. It now allows the budget of 3,424 cycles.

Flat timing
-----------

``make flat-timing`` reads both final netlists, with the lane's netlist and SPEF in
each of the four lane instances, into one timer session per mode and corner. Setup
and hold slack (ns) on the layouts of commit 8a8a6ef:

.. list-table::
   :header-rows: 1

   * - Section
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - all paths
     - +0.431 / +0.279
     - +2.304 / +0.069
     - +25.440 / +0.279
     - +28.061 / +0.069
   * - lane 0 to lane 1, drain
     - +4.327 / +0.727
     - +5.450 / +0.290
     - +37.877 / +0.727
     - +39.000 / +0.290
   * - top to lane 1
     - +2.131 / +0.715
     - +4.541 / +0.249
     - +26.862 / +0.715
     - +28.595 / +0.249

The worst hop between lanes had 3.80 ns of setup slack, so the lanes' port budgets
of 3.0 ns a side are safe. ``make clock-tree`` read the register clock arrivals:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Insertion min / mean / max (ns)
     - Skew (ns)
   * - lane, slow
     - 1.876 / 1.954 / 2.037
     - 0.161, over the 0.15 goal
   * - lane, fast
     - 0.794 / 0.829 / 0.864
     - 0.070
   * - top's own registers, slow
     - 3.279 / 3.343 / 3.411
     - 0.132
   * - top's own registers, fast
     - 1.376 / 1.402 / 1.436
     - 0.060

Neighbouring lanes' port registers were at most 0.082 ns apart at the slow corner,
against the 0.25 ns that the port budgets leave. The lane's 0.161 ns is listed open
in ``signoff/pending``. A trial with a tighter goal for the tree builder (0.10 ns)
gave 0.198 ns, so the tree needs a closer look rather than a tighter setting.

Both scripts were seen to fail once: flat timing with the func period cut to 3.0 ns
in a copied SDC (all setup -2.971 ns), and the tree check with the limit between
lanes set to 0.10 ns. The netlist port tool (``scripts/drop_ports.py``) fails on a
port that the netlist lacks.

Equivalence of the final netlists
---------------------------------

``make equiv-final`` proved both final netlists equal to their RTL with ``scan_en``
held at 0 and ``scan_out`` dropped: the lane in 54 s and the top, with the lanes as
boxes compared at their pins, in 21 s.

Benches
-------

The lane bench gained the ``lists`` run and the top bench the ``lanes`` and
``test_mode`` runs (specification, section Verification).

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - lane, before
     - 23 of 30
     - 16 of 20
     - passed
     - passed
   * - lane, after
     - 29 of 30
     - 17 of 20
     - 99.6%
     - 99.0%
   * - top, before
     - 17 of 30
     - 13 of 20
     - not run
     - not run
   * - top, after
     - 26 of 30
     - 18 of 20
     - 99.7%
     - 99.6%

The lane's survivors are a constant outside the 128 line positions, a tap shift
that only moves a zero, a third list entry that no C3 write can reach while its tile
is recorded, and a clear that is never reset but loads 0 on the first edge in reset.
The top's are a reset synchronizer stage that lets the counters out one pclk early,
a choice between free lanes that the ports can't see, and three lane-internal
changes that are equivalent at D = 1.

Whole sign-off runs
-------------------

Both levels ran whole on the layouts of commit 8a8a6ef. The lane's run
(``make signoff-gccd_lane``) passed 29 checks and failed only ``record``,
because ``runs/signoff.csv`` had no row for it yet. A partial run with
``--record`` wrote the row. The top's run (``signoff run signoff/gccd.toml
--record``) passed 29 checks and failed ``levels``, since the lane's report then
said FAIL. Excerpts are in ``reports/signoff_gccd_lane_run1.txt`` and
``reports/signoff_gccd_run1.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup slack, func, slow (ns)
     - +0.384
     - +0.417
   * - hold slack, fast (ns)
     - +0.086
     - +0.087
   * - setup slack, shift, slow (ns)
     - +28.143
     - +25.479
   * - IR drop, VDD and VSS
     - 0.041% and 0.043%
     - 0.30% and 0.08%
   * - power, workload at 6.45 ns (mW)
     - 59.3
     - 260.7, lanes included
   * - DRC
     - 0 markers, 862 rules with the kit's extra rules
     - 0 markers, main rules
   * - LVS
     - clean
     - clean, lanes from the lane's run
   * - die area (um2)
     - 2,161,523
     - 10,675,018

The top's run leaves out the kit's extra DRC rules (``[decks] extra_rules =
false``), as a release run does above 10,000 cells. The lane's DRC step, extra
rules included, took 50 minutes, and the strip holds four lanes.
Neither level's run checked metal density, since the block has no metal fill
and the chip fills around it. The top's IR drop counts the lanes' power only as
their views give it. Static drop is fed from every TopMetal1 pin shape of the
grid, as the chip's TopMetal2 grid will feed them.

A second whole run of the lane, with its row in ``runs/signoff.csv``, gave
``SIGNOFF PASS gccd_lane: 30 passed`` on the same layout
(``reports/signoff_gccd_lane_run2.txt``). A clean clone ran ``.ci/run`` at
commit 289ed8f: 24 passed, 0 failed, and the tree check open as listed.

With the lane signed off, a second whole run of the top gave
``SIGNOFF PASS gccd: 31 passed`` on the same layouts, its figures within the
recorded ones (``reports/signoff_gccd_run2.txt``).
