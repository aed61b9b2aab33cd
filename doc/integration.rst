==============================
Homburg-GCCD integration notes
==============================

The chip places one hard block, ``gccd``, a strip of 6931.20 x 1540.14 um
(4.50:1) in IHP SG13G2. It holds four copies of the hardened lane
``gccd_lane`` (1442.40 x 1498.56 um each) in a row on its south edge, with the
top region between lanes 1 and 2 and a channel of standard-cell rows along the
north edge. Lanes 2 and 3 are mirrored so that every lane's near edge faces the
top region. The chip sees only the pins and supply straps of ``gccd``. The
lanes, their hops and their supply joins are inside its GDS.

The block is delivered twice: the frozen design, and the kit-update ECO of
it. The figures come from run r06, the clean-checkout sign-off of commit
7dcfa48.


Outline and pins
================

Both designs have the same outline, pins and SRAM placement, because the ECO
keeps them. The floorplan scripts place every pin, and ``make check`` holds
each placed level to these sides. The positions below were read from the final
DEFs of run r05. The final DEFs of run r06 (commit 7dcfa48) have them in the same places for both designs: 85 pins from 3425.28 to 3505.92 um on the south edge and 188 from 3375.36 to 3554.88 um on the north edge.

.. list-table:: Pins of ``gccd`` (6931.20 x 1540.14 um)
   :header-rows: 1

   * - Edge
     - Along the edge (um)
     - Layers
     - Ports
   * - south, middle
     - 3425.28 to 3505.92
     - Metal2 and Metal4 in turn, 0.96 um apart
     - det_valid, det_last, det_data[63:0], det_ready, scan_in[17:0] (85 pins)
   * - north, middle
     - 3375.36 to 3554.88
     - Metal2 and Metal4 in turn, 0.96 um apart
     - dec_valid, dec_last, dec_data[63:0], dec_status[15:0], dec_ready,
       clk, pclk, rst_n, presetn, scan_en, test_mode, the apb_* ports,
       scan_out[17:0] (188 pins)
   * - west, east
     - none
     -
     -

The die's centre line is at x = 3465.60 um, so both pin groups sit over the
top region (2965.44 to 3965.76 um). Neighbours on one layer stand 1.92 um
apart.

Inside the strip the lanes stand at x = 40.32, 1523.04, 3965.76 and
5448.48 um (lanes 0 to 3, the last two mirrored about the vertical axis) and
y = 3.78 um. Their pins matter only to whoever reads the lane's own views:

.. list-table:: Pins of ``gccd_lane`` (1442.40 x 1498.56 um), unmirrored
   :header-rows: 1

   * - Edge
     - Along the edge (um)
     - Layers
     - Ports
   * - east (near, facing the top region)
     - y 332.22 to 1164.24
     - Metal3, 2.94 um apart
     - near_fill_*, near_drain_*, near_ctl_*, near_stat_* (284 pins)
   * - west (far, facing the outer lane)
     - y 332.22 to 1164.24, each far pin at the height of its near twin
     - Metal3, 2.94 um apart
     - far_fill_*, far_drain_*, far_ctl_*, far_stat_* (284 pins)
   * - north, middle
     - x 692.64 to 745.44
     - Metal2, 4.80 um apart
     - clk, rst_n, scan_en, test_mode, scan_in[3:0], scan_out[3:0] (12 pins)


Power
=====

The block has one supply, VDD and VSS (1.20 V nominal, 1.08 V at the slow
corner and 1.32 V at the fast one). The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins
are on VDD and ``VSS!`` on VSS. Each level has a full grid of its own:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - Metal1
     - horizontal
     - 0.44
     - one rail a row
     - cell rails
   * - Metal5
     - horizontal
     - 1.80
     - 30.24, from edge to edge of each lane
     - ties the TopMetal1 straps together and crosses the SRAMs' Metal4
       stripes. The top draws the same straps across the edge gaps, the lane
       channels and the top region, so each net is one piece.
   * - TopMetal1
     - vertical
     - 2.20
     - 37.80 in the lanes, 75.60 in the top region, and one strap of each
       net in each edge gap and lane channel
     - the block's supply pins, full height of the die

Every TopMetal1 strap, the lanes' included, is a pin of ``gccd``. The chip
feeds them from its own TopMetal2 grid, with horizontal TopMetal2 straps and
TopVia2 down onto the straps, and it must reach every strap. The static drop
below was measured with an ideal supply on every TopMetal1 pin shape, so a strap
left unfed makes that figure optimistic.

TopMetal2 belongs to the chip. The block draws no TopMetal2 and no TopVia2,
so the chip can route TopMetal2 anywhere over it. The placed layout's check
(``make check``) fails on either layer, and sign-off holds the signal routing
to Metal5 and the grid to TopMetal1. Note that the final DEFs name TopMetal2 in
the clock tree's non-default rule, which no wire uses.

The 2% static IR limit per rail is shared between the levels, since their
drops add, and each level's limits give it 1%. The chip's own drop down to
the TopMetal1 pins is outside these shares.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1

   * - Level
     - Share
     - Frozen
     - ECO
   * - ``gccd_lane``
     - 1% (10.8 mV at 1.08 V)
     - 0.039%
     - 0.040%
   * - ``gccd``
     - 1% (10.8 mV at 1.08 V)
     - 0.38%
     - 0.40%

The top's drop counts the lanes' power only as their views give it. At the
top bench's workload the block draws
255.4 mW in the frozen design and 263.3 mW in the ECO (sign-off power, run r06).


Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Setup / hold uncertainty
   * - core
     - clk
     - 6.45 ns (155 MHz)
     - 40 ns (25 MHz)
     - 0.2 / 0.05 ns
   * - APB
     - pclk
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6 / 0.05 ns

clk and pclk are asynchronous. Every signal between them crosses inside the
block through a two-flop synchronizer or a handshake qualified by one, so the
chip needs no timing relation between the two. In shift mode both clocks run
at 25 MHz and every clock gate is held open through its test enable.

The port budgets below count from the mean clock arrival at the top's own
registers. The constraints refer each budget to the register whose arrival is
nearest that mean, so the chip should treat clk and pclk of ``gccd`` as sinks
with that insertion delay when it balances its own tree. For example, a
detector register in the chip that is clocked at the same moment as the
block's mean register may take 2.6 ns from its clock edge to the det_* pins.

.. list-table:: Mean clock arrival at the top's own registers (from ``make clock-tree``)
   :header-rows: 1

   * - Clock
     - Corner
     - Frozen (ns)
     - ECO (ns)
   * - clk
     - slow
     - 3.145
     - 3.295
   * - clk
     - fast
     - 1.354
     - 1.418
   * - pclk
     - slow
     - 0.685
     - 0.716
   * - pclk
     - fast
     - 0.289
     - 0.301


Port budgets
============

The budgets are the outside share of the cycle at every port of an
interface, ready signals included. Every input is driven by ``sg13g2_buf_4``
and every output sees 10 fF. The same budgets hold in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min / max (ns)
     - Output delay, min / max (ns)
   * - det_valid, det_data, det_last
     - clk
     - 0.0 / 2.6
     -
   * - det_ready
     - clk
     -
     - 0.0 / 2.6
   * - dec_valid, dec_data, dec_last, dec_status
     - clk
     -
     - 0.0 / 2.9
   * - dec_ready
     - clk
     - 0.0 / 2.9
     -
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - pclk
     - 0.0 / 9.0
     -
   * - apb_prdata, apb_pready, apb_pslverr
     - pclk
     -
     - 0.0 / 9.0
   * - scan_in[16:0], scan_en, test_mode
     - clk
     - 0.0 / 10.0
     -
   * - scan_out[16:0]
     - clk
     -
     - 0.0 / 10.0
   * - scan_in[17]
     - pclk
     - 0.0 / 10.0
     -
   * - scan_out[17]
     - pclk
     -
     - 0.0 / 10.0

In func mode the setup check from scan_in is left out, since scan_en at 0
deselects every scan input, and hold stays timed. rst_n and presetn have no budget. The block bounds each one
inside to a period of its own clock, so the chip need only hold each reset for
its minimum length (see Resets).

Inside the strip every ``near_*`` and ``far_*`` pin of a lane, and the lane's
rst_n input, has 3.0 ns outside, which leaves each side of a hop between lanes
its share of the 6.45 ns cycle. These budgets belong to the lane's own views.


Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - rst_n, active low
     - clk (lanes, staging, reorder, stream ports)
     - 80 ns in func, 160 ns in shift
   * - presetn, active low
     - pclk (APB registers)
     - 80 ns in func, 160 ns in shift

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The minimum length is four cycles of the
slower of the two clocks, because the other domain sees the reset through a
synchronizer too. Either reset may be asserted alone. What each one does at
the ports is given in *Homburg-GCCD interface*, section Resets. With test_mode
at 1 the synchronizers pass both resets straight through.


Scan and test_mode
==================

The block has 18 scan chains. scan_en and test_mode are both 1 in shift and
both 0 in func, where the chip must hold them low. Each scan_out leaves
through an AND with scan_en, placed at its pin, so it carries its chain only
while scan_en is 1 and reads 0 otherwise. After a capture, the first bit of
each chain therefore appears once scan_en is 1 again.

.. list-table::
   :header-rows: 1

   * - Chain ports
     - Flops
     - Clock
     - Flops on each chain
   * - scan_in[4n+3:4n], scan_out[4n+3:4n]
     - lane n
     - clk
     - 3,365 or 3,366
   * - scan_in[16], scan_out[16]
     - the top's clk flops
     - clk
     - 1,984
   * - scan_in[17], scan_out[17]
     - the top's pclk flops
     - pclk
     - 203

The clock gates take scan_en as their test enable. test_mode bypasses the reset
synchronizers at the top and has no load inside a lane.


Hand-off views and their sign-off runs
======================================

``make handoff`` writes the views of each design and level to
``build/handoff/DESIGN/LEVEL/``, with DESIGN ``frozen`` or ``eco`` and LEVEL
``gccd_lane`` or ``gccd``, and the metal-fixed top's to
``build/handoff/metal_fix/gccd/``. Each folder holds the GDS, the LEF, Liberty at the
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners,
the Verilog netlist, SPEF at each RC corner and one SDC for each mode (func and
shift). The chip needs the ``gccd`` views. The lane's views come along because
the top's netlist instantiates ``gccd_lane``.

The ECO design is the frozen one after the late kit update. Every instance of
a banned cell (the delay-gate cells, the single-drive XOR2, XNOR2 and 2:1 mux,
and the largest buffer) is swapped for an allowed one, and its timing,
Liberty views and SPEF carry the 12% higher wire capacitance of Metal1 to
Metal5. It also carries the spare cells below. Its views therefore belong with
the updated kit.

.. list-table::
   :header-rows: 1

   * - Views
     - Sign-off configuration
     - Layouts
     - Verdict
   * - ``frozen/gccd_lane``
     - ``signoff/gccd_lane.toml``
     - 7dcfa48
     - PASS, release PASS
   * - ``frozen/gccd``
     - ``signoff/gccd.toml``
     - 7dcfa48
     - PASS, release PASS
   * - ``eco/gccd_lane``
     - ``signoff/gccd_lane_eco.toml``
     - f56ca42
     - PASS, release PASS
   * - ``eco/gccd``
     - ``signoff/gccd_eco.toml``
     - f56ca42
     - PASS after the record was renewed, release PASS

The frozen layouts are those of commit 7dcfa48 (run r06), and clean checkouts of commits
fb29e36 (run r08, release 1.0.1) and f56ca42 (run r09, release 1.1) rebuilt them exactly. The
ECO layouts with their spares are those of run r09, whose whole sign-off runs gave SIGNOFF PASS
for the ECO lane, with the kit's extra DRC rules, and failed the ECO top on the record check
alone: the spares had moved its cell area by 5.1%. The top's figures were then recorded again
on the same build, and its whole run there gave SIGNOFF PASS. The frozen design's release runs are those of run r06 (lane) and run r07
(top, commit df603a7), and the ECO design's those of run r09. ``make handoff`` in run r09
wrote the views of every row from that build.

.. list-table:: Timing of the hand-off views
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup slack, func, slow (ns)
     - +0.487 and +0.453
     - +0.334 and +0.363
   * - hold slack, fast (ns)
     - +0.096 and +0.075
     - +0.095 and +0.056
   * - setup slack, shift, slow (ns)
     - +28.20 and +24.36
     - +28.07 and +23.92
   * - flat timing across the strip, func, setup slow / hold fast (ns)
     - +0.473 / +0.031
     - +0.441 / +0.001

The LEF and Liberty of ``gccd`` are abstracts written from its signed-off
database. Sign-off checks the lane's abstracts as macros of the top. The top's
own abstracts are checked by ``make views-gccd`` and ``make views-eco-gccd``,
which ``make signoff`` runs. The LEF is held to the final DEF in database
units: the outline, all 275 pins shape by shape, and one obstruction over the
whole outline on each layer that holds metal (Metal1 to TopMetal1) and none on
TopMetal2. The Liberty of each corner is held to the timer's own setup, hold
and clock-to-output figures of the signed-off database at all 231 ``det_``,
``dec_`` and ``apb_`` ports, read at 0.1 ns input and clock slew and 10 fF,
within 20 ps. The model is up to 13 ps pessimistic on the setup of the
``apb_paddr`` inputs at every corner, for a reason not found, and agrees within
7 ps elsewhere. The check reads each table at that one point only, and the
model and the timer are the same tool's, so an error that they share would not
show. ``make views-selftest`` shows it failing on a moved pin, a changed setup
value and a shrunk obstruction.


Spare cells
===========

The ECO design carries spare cells, so that a fix after tape-out can be made
in the metal masks alone. The frozen design has none. The kit-update ECO
places them in clusters of 14 cells with 5 tie cells, whose mix and spacing
the specification gives in section Spare cells. A cluster holds two scan
flops with asynchronous reset (``sg13g2_sdfrbpq_1``), two each of NAND2,
NOR2 and inverter, and one each of AOI21, OAI21, 2:1 mux (``sg13g2_mux2_2``),
AND2, OR2 and buffer. Every input is tied low through an ``sg13g2_tielo`` of
its own cluster, at most 8 inputs to a tie cell, and every output is open. A
spare flop's clock is tied low and its reset held, so it is on no clock tree
and no scan chain. The cells of cluster NN are named ``spare_NN_<cell>_<k>``,
its tie cells ``spare_NN_tie_<k>`` and their nets ``spare_NN_tie_net_<k>``.
Every spare lies within 70 um of its cluster's point, which ``make
spares-LEVEL`` checks on each ECO layout.

.. figure:: gccd_lane_spares.png

   Spare cells of the ECO lane (red, tie cells orange) among its cells (grey)
   and bank SRAMs (blue), drawn by ``scripts/spares_map.py`` (``make
   spares-map``) from the final DEF of run r09.

.. figure:: gccd_spares.png

   Spare cells of the ECO top in the top region between lanes 1 and 2, drawn
   the same way. The lanes (blue) hold their own spares.

.. list-table:: Cluster points of ``gccd_lane`` (lane coordinates, unmirrored)
   :header-rows: 1

   * - Clusters
     - x (um)
     - y (um)
   * - grid, 7 x 7
     - 107.14, 311.83, 516.51, 721.20, 925.89, 1130.57, 1335.26
     - 110.16, 322.92, 535.68, 748.44, 961.20, 1173.96, 1386.72. In the two
       outer columns at each side, which lie under the banks, the first row
       is at 167.56 and the last at 1329.32, outside the banks' halos.
   * - lane control (``u_ctrl``)
     - 960.77, 1067.15
     - 793.41, 899.79

In the strip a lane point (x, y) lies at (X + x, 3.78 + y) in lanes 0 and 1,
and at (X + 1442.40 - x, 3.78 + y) in the mirrored lanes 2 and 3, where X is
the lane's lower-left x (40.32, 1523.04, 3965.76 and 5448.48 um).

.. list-table:: Cluster points of ``gccd`` (strip coordinates, top region only)
   :header-rows: 1

   * - Clusters
     - x (um)
     - y (um)
   * - grid, pin channel
     - 3465.60
     - 113.13, 331.83, 550.53, 769.23, 987.93, 1206.63, 1425.33
   * - grid, other columns
     - 3065.47, 3265.54, 3665.66, 3865.73
     - 167.56 (between the staging SRAMs of a pair), 550.53, 769.23, 987.93,
       1277.36 (between the reorder SRAMs of a pair)
   * - dispatch (``u_dispatch``)
     - 3412.53, 3521.88
     - 437.54, 515.57
   * - collection and reorder (``u_collect``)
     - 3415.21, 3524.56
     - 861.16, 970.51
   * - APB registers (``u_apb_regs``)
     - 3703.10, 3812.45
     - 1068.58, 1277.36

A fix takes a spare into use by changing Metal1 to Metal5 and Via1 to Via4
at most. Release 1.2's fix changed Metal1 to Metal4 and Via1 to Via3, and
release 1.3's changes Via4 and Metal5 as well, on one net (section Revisions). Every layer up to Cont stays, so the base masks are reused. TopVia1 and
TopMetal1 carry the power grid and stay as they are, and TopMetal2 belongs to
the chip. The fix opens the spare's inputs from its tie net at the pins, wires
its inputs and output, and reroutes only the nets that it changes. The other
inputs of that tie cell stay tied, and a tie cell left with no input is
harmless. A spare drives up to about 290 um of route at 155 MHz without a
buffer (specification, section Spare cells), so a fix should take a spare
from the nearest cluster. The fix's own sign-off must keep the base layers of
this release's final layout.

A spare flop needs three more connections. Its CLK moves from the tie net to
the nearest leaf net of the level's clock tree (a ``clkbuf_leaf_*`` output).
This adds a sink of 2.7 fF and its wire to that leaf, so skew and hold of that
leaf's registers must be timed again. RESET_B goes to the core reset net that
its neighbouring flops share. To join a scan chain, SCE goes to the nearest
scan_en net, and the flop is put behind a neighbouring chain flop: its SCD
takes that flop's Q, and the SCD of the flop that followed takes the spare's
Q. The chain then grows by one flop, so the chain lengths in the
specification, the scan shift check and the tester's patterns change with
it. A spare flop left off the chains keeps SCE tied low and is not covered by
the scan test.


Revisions
=========

Four layouts of the top exist. Each later one starts from the ECO top, and 1.3's replaces
1.2's, which the repository builds at commit c3b56e3.

.. list-table::
   :header-rows: 1

   * - Release
     - Layout
     - Masks against the one above
     - ID
     - Views
   * - 1.0, 1.0.1
     - frozen design, installed kit
     - all
     - 0x6CCD_0141
     - ``build/handoff/frozen/``
   * - 1.1
     - kit-update ECO with spare cells, updated kit
     - all (cells swapped and added, so new base layers)
     - 0x6CCD_0141
     - ``build/handoff/eco/``
   * - 1.2
     - metal fix of 1.1's ECO top on its spares
     - Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4; every other mask is
       1.1's
     - 0x6CCD_0241
     - commit c3b56e3, ``build/handoff/metal_fix/gccd/``
   * - 1.3
     - metal fix of 1.1's ECO top on its spares, 1.2's change and the reset
       crossing
     - Metal1 to Metal5 and Via1 to Via4, Via4 and Metal5 on one net alone;
       the base layers and TopVia1 up are 1.1's
     - 0x6CCD_0241
     - ``build/handoff/metal_fix/gccd/``

Releases 1.2 and 1.3 use 1.1's ECO lane unchanged, so their lane views are those in
``build/handoff/eco/gccd_lane/``. Release 1.2's top adds STATUS[1]
``uncorrectable_seen`` and reads 0x6CCD_0241 at ID, as *Homburg-GCCD
interface* gives, and its STATUS accepts writes. The fixed top has 1.1's
outline and 275 pins. Its Liberty gains a setup and a hold arc at
``apb_pwdata[1]``, which 1.1 left unread, so 30 data bits now drive nothing.
``make views-metal-fix`` checks its LEF and Liberty against its layout.

Release 1.3 reads the same at its ports, but for one thing. rst_n now reaches
the counters, STATUS.uncorrectable_seen and the crossing's APB end through a
synchronizer in pclk, so they clear at the second pclk edge after rst_n falls
and an APB read never returns a value torn by the reset. ID still reads
0x6CCD_0241, so software cannot tell 1.3 from 1.2 by ID. Its hand-off LEF equals
1.2's, and its Liberty has the same pins and arcs (run r12).

After release 1.3's fix the top keeps 523 of its 546 spares. The fix took 23
from six clusters near ``u_apb_regs`` and the crossing (specification, section
Metal fix): 8 from ``spare_26``, 6 from ``spare_34``, 3 from ``spare_18`` and 2
each from ``spare_19``, ``spare_23`` and ``spare_32``. The other 33 clusters
are whole, and both spare flops of every cluster but ``spare_18`` are left. The outputs of
``spare_26_inv_1_1``, ``spare_26_nor2_1_1``, ``spare_23_or2_1_0`` and
``spare_23_buf_1_0`` lie under wires of the ECO's routing, so a later fix
should count them out.


Left to the chip
================

* Metal density. The block carries no fill, and neither level's DRC checked
  density.
* Antennas on the nets that reach the block's pins. The sign-off command's
  antenna check does not see nets that cross a hardened block's edge.
* The kit's extra DRC rules on the strip. The lanes' whole runs check the main
  and the extra rules on the lane GDS, and the tops' whole runs the main rules
  on the strip. The sign-off command reads the strip flat, with its four lanes,
  and in run r08 its extra rules ran 7.8 times as long there as on one lane:
  the latch-up rule LU.a took 79 minutes and found no marker, and the other
  parts had not finished after 96 minutes. The longest part would need about
  7 hours, past the sign-off command's limit, so the item stays open in
  ``signoff/pending`` and the chip's DRC must run the extra rules over the
  strip. Every release run checks the main rules alone, as the sign-off command
  does above 10,000 cells.
