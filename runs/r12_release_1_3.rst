Release 1.3
===========

Two faults in what the earlier releases claimed, neither visible in any run before this one.

The first is a reset-domain crossing at the top. ``u_apb_cross_reset_sync`` took
rst_n && presetn as its asynchronous reset, so the counters' clear fell at once with rst_n, while
pclk runs on through a core reset and ``apb_prdata`` loads the addressed register at every pclk
edge. rst_n falling just before a pclk edge could therefore tear a counter or STATUS read, each
bit taking the old value or 0 on its own, against *Homburg-GCCD interface*, section Registers.
The crossing's held totals had the same fault, cleared at once by rst_n while the APB side might
be adding them. The RTL simulates the race one way, and the sign-off command's crossing check
does not judge reset-domain crossings, so nothing had shown it.

The second is the top bench's workload figure. Its window, codewords 3 to 8, was the pipeline
filling, and gave 580 cycles where the steady state is 629.

Reset crossing
--------------

The mend is ``eco/metal_fix/reset.patch``, applied after release 1.2's patches. The
synchronizer's flops are cleared by presetn alone and its first stage takes rst_n as data, so
the counters, ``uncorrectable_seen`` and the crossing's APB end clear just after the second pclk
edge that sees rst_n low and change only just after pclk edges. The held totals lose their reset.
The specification, section Metal fix, gives the reasoning for the core end's request, which rst_n
still clears at once.

A first draft cleared the core end's pending totals by both resets and its handshake by presetn
alone, which needed a new AND and 30 moved RESET_B pins over the whole pending tree, and moved the
APB end to ``apb_rst_n`` 600 um away. The version that was laid out moves three pins of the
synchronizer and takes three spare inverters, left on their tie cells, to hold the 30 held
flops' RESET_B pins high. The plan's first cut moved all 30 pins and left ``rebuffer2464`` with
no load (the apply step stopped on it), so that buffer's input moves instead of its eight loads.

The proof (``make prove-reset-crossing``, ``tb/formal/proof_reset_crossing.sv``) works on the top
with its datapath units as black boxes and the two clocks and resets free:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 1.2 (``make prove-reset-crossing-base``)
     - counterexample: the request synchronizer at step 13, the totals at 15, CODEWORDS_OUT and
       STATUS cleared between pclk edges at step 17
   * - release 1.3, rst_n free
     - counterexample at step 17: a one-step rst_n pulse that no pclk edge sees clears the core
       end alone, and a new send changes the totals while ``event_update`` is high
   * - release 1.3, rst_n across two pclk edges
     - proved by PDR in 8 s; BMC finds nothing to depth 48, where the covers reach a nonzero
       counter as rst_n falls (step 17) and a count after a whole core reset (step 37)

The interface's minimum reset length of 4 cycles of the slower clock gives at least three pclk
edges, so the proof assumes two. The first draft passed without that assumption, in a trial build
outside the repository. We kept the laid-out version, since the interface already bounds the
reset and the draft needed far more metal.

Layout
------

The fix is one metal fix of the ECO top carrying releases 1.2 and 1.3 together, so 1.3's masks
replace 1.2's. 70 nets changed and 69 went to the router, 16 of them as branches of held wires.
The frozen check of the first layout failed on ``net4334``:

::

   FAIL  frozen       11 of 13 items passed, 37 s
           fail layer/Via4: 1 changes: net4334 (Via4_YX gone from 3477.12 1167.6)
           fail layer/Metal5: 1 changes: net4334 (Via4_YX gone from 3477.12 1167.6)

``net4334`` is a trunk of the crossing's reset tree with three held flops on it. A net that loses
pins is routed again whole, so its one Metal5 segment went. Trimming the old wires back to the
remaining pins would keep both masks, which the route step does not do, so the sign-off
configuration now freezes the masks from TopVia1 up and gives the reason. Via4 and Metal5 change
on that net alone.

Workload
--------

The workload run now sends 24 codewords and takes the mean interval over the last 16, four whole
periods of 384, 256, 384 and 1,493 cycles at D = 1: 629 cycles, against the bound of 856. The old
window on the same run gives 580 (``NOTE codeword_interval_fill``). At D = 2 the figures are 420
and 413, at D = 4 both 384. D = 3 did not run at all in a bench trial: no codeword left the block,
with the old bench too. The specification claims D = 1, 2 and 4 only.

The tops' records were renewed: ``bench_codeword_interval`` 580 to 629 on the frozen and ECO tops
(``signoff run --only bench --record``), and the ECO top's power 263.571 to 265.49 mW on the longer
workload (``--only power --record``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (run r10)
     - Release 1.3 (this run)
   * - sign-off, whole run with --record
     - SIGNOFF PASS, 33 checks
     - SIGNOFF PASS, 32 checks and the record written
   * - sign-off, whole run again, and ``--release``
     - SIGNOFF PASS, 33 checks each (run r11)
     - SIGNOFF PASS, 33 checks each
   * - setup / hold at sign-off
     - +0.370 / +0.057 ns
     - +0.375 / +0.057 ns
   * - flat timing, setup slow / hold fast
     - +0.437 / +0.077 ns
     - +0.438 / +0.080 ns
   * - clear paths into the read data (``make clear-timing-metal-fix``)
     - not timed
     - setup +14.714 ns slow, hold +0.569 ns fast
   * - power at the workload
     - 263.30 mW (8 codewords)
     - 265.36 mW (24 codewords)
   * - spares in use
     - 20
     - 23, and 29 other cells with pins moved
   * - mutants
     - 29 of 30, 18 of 20 in control
     - the same survivors (21, 99, 100)

The ECO top against the fixed one, both whole sign-off runs (the ECO top's from run r11's clean
``make signoff``, so its power is on the 8-codeword workload; on the 24-codeword one it reads
265.49 mW):

.. list-table:: The ECO top before and after the metal fix, r12
   :header-rows: 1

   * - Figure
     - Release 1.1 ECO top
     - Metal fix
   * - verdict
     - PASS
     - PASS
   * - setup slack, func, slow_1p08V_125C (ns)
     - +0.363
     - +0.375
   * - hold slack, func, slow_1p08V_125C (ns)
     - +0.269
     - +0.277
   * - setup slack, func, typ_1p20V_25C (ns)
     - +1.491
     - +1.499
   * - hold slack, func, typ_1p20V_25C (ns)
     - +0.134
     - +0.140
   * - setup slack, func, fast_1p32V_m40C (ns)
     - +2.136
     - +2.138
   * - hold slack, func, fast_1p32V_m40C (ns)
     - +0.056
     - +0.057
   * - setup slack, shift, slow_1p08V_125C (ns)
     - +23.917
     - +23.925
   * - hold slack, shift, slow_1p08V_125C (ns)
     - +0.269
     - +0.277
   * - setup slack, shift, typ_1p20V_25C (ns)
     - +26.318
     - +26.324
   * - hold slack, shift, typ_1p20V_25C (ns)
     - +0.134
     - +0.140
   * - setup slack, shift, fast_1p32V_m40C (ns)
     - +27.684
     - +27.686
   * - hold slack, shift, fast_1p32V_m40C (ns)
     - +0.056
     - +0.057
   * - wire length (um)
     - 1,369,836
     - 1,373,045
   * - vias
     - 108,614
     - 108,883
   * - placed cells
     - 16,923
     - 16,923
   * - cell area (um2)
     - 259,113
     - 259,113
   * - power, top bench workload (mW)
     - 263.6
     - 265.4
   * - DRC markers
     - 0
     - 0
   * - spares in use
     - 0
     - 23
   * - nets with changed wires
     - 
     - 69
   * - layers with changed wires
     - 
     - Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

Generated by scripts/metal_fix_table.py from the two sign-off reports and final DEFs of r12.

The patched bench ran 12 of 12 on the RTL and 7 of 7 on the fixed netlist, and the 7 runs with
release 1.2's checks still fail on release 1.1's netlist. The fixed netlist is proved equal to the
resynthesised patched RTL. The spare check, floorplan and chain check, scan shift check, tree check
and hand-off views passed on the fixed strip. The reports are
``reports/signoff_gccd_metal_fix_r12_record.txt``, ``reports/signoff_gccd_metal_fix_r12.txt``
(the whole run without ``--record``, at commit 2c9dbee) and
``reports/signoff_gccd_metal_fix_r12_release.txt``. The hand-off LEF equals release 1.2's
(run r11), and the Liberty views have the same pins and arcs.

Not checked: a timing-annotated gate-level run with rst_n in the setup window of a read, which the
proof and the clear timing check stand in for.
