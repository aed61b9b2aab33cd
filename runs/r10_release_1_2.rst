Release 1.2
===========

Release 1.1's ECO top carried 39 clusters of spare cells, but nothing had taken one into use, so
the spare plan rested on no run. This run makes the block's first metal-only fix on them, as chip
bring-up asked for it: STATUS[1] ``uncorrectable_seen``, a sticky bit that tells firmware an
uncorrectable codeword has left since it last looked, and ID version 0x02, so that software can
tell the metal revision (*Homburg-GCCD interface*). The frozen design, the kit-update ECO of both
levels and the ECO lane are unchanged. The run also puts hold beside setup in the record of flow
against sign-off, and finds why flat timing read the ECO top's hold 55 ps below sign-off's.

Metal fix
---------

The fix is built on release 1.1's ECO top as it stands. ``eco/metal_fix/logic.txt`` gives
STATUS[1] ``uncorrectable_seen`` and the ID version in 19 gates and one flop over nets that
the ECO top already has. We found those nets by simulating the netlist's logic on biased
random inputs and matching each net against the terms that the fix needs (the ID and STATUS
address decodes, the completed APB write, the counters' update); the equivalence proof of the
fixed netlist against the resynthesised patched RTL checks every choice. The spares come from
a query (``scripts/metal_fix_plan.py``), and the routing holds every wire but the fix's
(``scripts/metal_fix_route.py``). The specification, section Metal fix, gives the gates, the
spares and their joins against the 293 um reach.

The routing took several tries in the working build before this run:

.. list-table::
   :header-rows: 1

   * - Try
     - What changed
     - Result
   * - 1
     - changed nets routed whole on Metal2 to Metal4
     - no access point on the outputs of ``spare_26_inv_1_1`` and ``spare_23_or2_1_0``, which
       the ECO's wires cover
   * - 2
     - routed whole on Metal1 to Metal4, the query leaving out four covered spares and placing a
       relay midway
     - no routing violation, and a whole sign-off run failed only its port-buffer check
       (``apb_pwdata[1]`` met a gate with no buffer between); four of the nets that the fix
       joins had run partly on Metal5, so Metal5 and Via4 changed too
   * - 3
     - a net that only gains pins keeps its wires and takes a branch from its nearest pin
     - Via4 and up unchanged; sign-off's routing check found Via1 cuts overlapping where
       branches landed on held vias, and a Metal2 spacing fault beside one
   * - 4
     - a branch via on a held one dropped; held_uncorrectable[3]'s branch from another load
     - routing check passed
   * - 5
     - a spare buffer for ``apb_pwdata[1]``, and the query weighing each input's join
     - a Metal1 spacing fault where psel's branch left its input buffer's output; a trial that
       started every branch from a load left a Metal2 spacing fault at another
   * - 6
     - psel's branch from a load, and a short wire where a dropped branch via stood beside the
       held one (the layout tool's routed check had found that net open)
     - no fault on the fix's nets; the layout of this run

A clean checkout builds the fixed layout exactly: the CI rehearsal's routed and final DEF equal
the working build's byte for byte.

The new behaviour
-----------------

The RTL and the top bench change by patches (``eco/metal_fix/rtl.patch`` and ``tb.patch``), which
``make metal-fix-source`` applies to copies in ``build/metal_fix/src``, failing on any offset or
fuzz. The patched bench checks the bit under the sustained workload: set by an uncorrectable
codeword, kept by a write of 0 and by writes to other registers and to another slave on the
bus, cleared by a write of 1, a set and a clear in the same pclk cycle (the set wins), each reset
alone in mid-traffic with a STATUS access in the first cycle after it ends, both resets together
at their minimum length, and ID 0x6CCD_0241. Each new check prints its failure as
``BENCH FAIL uncorrectable_seen:`` or ``BENCH FAIL ID:``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-metal-fix``, patched RTL, 12 runs
     - 12 passed
   * - ``make gates-metal-fix-base``, the 7 runs that carry the new checks on release 1.1's ECO
       top netlist
     - all 7 fail, each on the new checks' lines alone, so the target passes
   * - ``make gates-metal-fix``, the same 7 runs on the fixed netlist
     - 7 passed
   * - ``make equiv-metal-fix``, the fixed netlist against the patched RTL
     - EQUIVALENT (exit 0), scan_en held at 0
   * - the sign-off's bench, coverage and mutants on the patched RTL
     - bench 16 of 16, lines 99.7% and branches 99.4%, mutants 29 of 30 and 18 of 20 in control;
       the three survivors lie in unchanged lane logic

A first mutant run left one survivor in the new logic, a STATUS write decode without psel and
penable. The bench now also drives a write to another slave on the shared bus, with psel low,
which catches it.

Hold beside setup
-----------------

``make correlation-eco-LEVEL`` now forces sign-off's ten worst min-delay paths of each ECO level
at the fast corner through the flow, beside the ten worst setup paths at the slow corner, with
the nominal extraction's capacitance times 0.88 as sign-off takes the fast corner. The table also
fails where sign-off's run read another final DEF than the layout that the flow session timed.
In this run the flow read hold -0.007 to +0.020 ns from sign-off's in the lane and +0.007 to
+0.031 ns at the top, and setup -0.064 to +0.045 and -0.059 to +0.021 ns as in run r09
(``reports/eco_paths_*_r10.txt``).

Flat timing had read the ECO top's hold 55 ps below sign-off's (+0.001 against +0.056 ns, from
``det_valid`` to ``u_ingress.high_beat``, run r09). The cause was the register that the port
budgets refer to. The constraints take the register nearest the mean clock arrival of the
level's own registers. Sign-off sees the lanes as Liberty views, so its mean covers the top's
1,984 registers, but flat timing links every lane from its netlist before it reads the
constraints, so the 53,848 lane registers pulled its mean from 1.417 to 1.336 ns and the
reference to a lane 3 register whose clock arrives 78 ps earlier. The launch moved with it, so
flat timing was pessimistic, not sign-off optimistic. Of the 55.5 ps, the reference made -77.8
ps, the top's clock tree +16.6 ps (sign-off's extraction delays it more than the flow's), the
data path +5.5 ps and the hold time +0.2 ps. ``scripts/flat_timing.tcl`` now lets the search see
only the level's own registers and fails where a budget refers to a register in a lane; a copy
without that change failed as it must. The ECO top's flat hold at the fast corner now reads
+0.079 ns (+0.001 in run r09), and the frozen top's +0.100 ns (+0.031), in this run on the same
layouts.

Clean-checkout ``make signoff``
-------------------------------

A fresh clone of commit 1b51536 with an empty ``build/`` and the locked limits beside it ran
``make signoff THREADS=4``. It now builds all five designs to GDS and runs each of the fixed
top's two sign-off runs beside another top's, since two tops fit in memory together and a lane
and a top do not:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Result
   * - all five designs to GDS, the pictures and spare maps
     - 08:07
     - built in 16 minutes; the fixed layout equal to the working build's
   * - ``signoff run signoff/gccd_lane_eco.toml``
     - 08:23
     - SIGNOFF PASS, 31 checks, setup +0.334 ns, hold +0.095 ns, in 60 minutes of running; we
       held it for 15 minutes while the working build's DRC of the fixed top finished, since
       both would not have fitted in memory
   * - ``signoff run signoff/gccd_eco.toml`` beside ``signoff run signoff/gccd_metal_fix.toml``
     - 09:38
     - ECO top SIGNOFF PASS, 33 checks, +0.363 / +0.056 ns. Fixed top SIGNOFF FAIL: 32 checks
       passed, +0.370 / +0.057 ns, DRC 0 markers, LVS clean, and the record check failed on
       one item, ``aspect_ratio``, which ``runs/signoff.csv`` lacked
   * - ``signoff run signoff/gccd_lane.toml``
     - 10:10
     - SIGNOFF PASS, 30 checks, +0.487 / +0.096 ns
   * - ``signoff run signoff/gccd.toml`` beside ``signoff run signoff/gccd_metal_fix.toml --release``
     - 11:04
     - top SIGNOFF PASS, 32 checks, +0.453 / +0.075 ns; fixed top's release run SIGNOFF PASS,
       33 checks, record included
   * - the project's own checks
     - 11:38
     - all 43 passed, the fixed strip's 13 among them, in 18 minutes

The command took 3 hours 47 minutes, 15 of them the hold above, and ended with status 2
because of the fixed top's record check::

    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): aspect_ratio

Its other 32 checks passed, among them frozen (13 items: base layers, ports, pins, pin order,
outline, clock tree with the spliced flop excepted, and the masks from Via4 up), equiv, drc and
lvs (``reports/signoff_gccd_metal_fix_r10_clean.txt``). The peak of memory in use was below the
machine's 47 GB throughout.

The fixed top's record had been written from the working build by ``signoff run --only
placement,routing,slack,power,exceptions,constrained,bench,size --record``, which gives every
figure of the record but the aspect ratio; the goals check gives that one. We recorded it with
``--only placement,slack,goals --record`` on the working build (commit 79a25fe, 4.50037, as the
ECO top's) and moved the clone to that commit before its last pair of runs. The clone had also
been moved to commit c75bea9, which added the fixed top's other record rows, during its first
lane run. Neither move touched an input of a build: the commits between 1b51536 and 79a25fe
change the record, documents, the ECO record's generator, the fix's table and map scripts and
their make targets. After ``make signoff`` ended we ran the fixed top's whole run again on
the same build with the completed record: SIGNOFF PASS, 33 checks, in 24 minutes
(``reports/signoff_gccd_metal_fix_r10_rerun.txt``).

Every figure of the frozen and ECO levels equals run r09's. The fixed top against the ECO top,
from this run's whole runs:

.. list-table:: The ECO top before and after the metal fix, run r10 (the fixed top's whole run repeated on the build of the clean-checkout make signoff)
   :header-rows: 1

   * - Figure
     - Release 1.1 ECO top
     - Metal fix
   * - verdict
     - PASS
     - PASS
   * - setup slack, func, slow_1p08V_125C (ns)
     - +0.363
     - +0.370
   * - hold slack, func, slow_1p08V_125C (ns)
     - +0.269
     - +0.274
   * - setup slack, func, typ_1p20V_25C (ns)
     - +1.491
     - +1.494
   * - hold slack, func, typ_1p20V_25C (ns)
     - +0.134
     - +0.135
   * - setup slack, func, fast_1p32V_m40C (ns)
     - +2.136
     - +2.137
   * - hold slack, func, fast_1p32V_m40C (ns)
     - +0.056
     - +0.057
   * - setup slack, shift, slow_1p08V_125C (ns)
     - +23.917
     - +23.917
   * - hold slack, shift, slow_1p08V_125C (ns)
     - +0.269
     - +0.274
   * - setup slack, shift, typ_1p20V_25C (ns)
     - +26.318
     - +26.317
   * - hold slack, shift, typ_1p20V_25C (ns)
     - +0.134
     - +0.135
   * - setup slack, shift, fast_1p32V_m40C (ns)
     - +27.684
     - +27.684
   * - hold slack, shift, fast_1p32V_m40C (ns)
     - +0.056
     - +0.057
   * - wire length (um)
     - 1,369,836
     - 1,372,824
   * - vias
     - 108,614
     - 108,821
   * - placed cells
     - 16,923
     - 16,923
   * - cell area (um2)
     - 259,113
     - 259,113
   * - power, top bench workload (mW)
     - 263.6
     - 263.3
   * - DRC markers
     - 0
     - 0
   * - spares in use
     - 0
     - 20
   * - nets with changed wires
     - 
     - 55
   * - layers with changed wires
     - 
     - Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3

Generated by scripts/metal_fix_table.py from the two sign-off reports and final DEFs of run r10 (the fixed top's whole run repeated on the build of the clean-checkout make signoff).

Open items
----------

- The clean-checkout ``make signoff`` ended with a failed step, the fixed top's record check, so
  release 1.2's condition of exit status 0 is not met by this run. The record row is now
  complete, and the fixed top's release run and its repeated whole run on the same build passed
  with it, but no second clean run of the final commit was made (it takes 3.5 hours).
- Four spares near the fix have outputs under the ECO's wires and can't be used by a metal fix;
  the spare plan of the next base revision should keep spare outputs clear.
- The branch routing needs two anchors set by hand (``FIX_ANCHORS``), where the nearest pin left
  a spacing fault, and it depends on the scratch layout's violations being judged by the splice.
- The fixed top's spare flop is on the pclk chain, so the chain's length in the tester's
  patterns changes from 203 to 204.
- The tops' DRC with the kit's extra rules stays open (``signoff/pending`` row extra-drc-gccd).
