First placement of both levels
==============================

The placement flow (floorplan, power grid, scan swap, global placement, scan
stitching by location, repair, detailed placement) ran at both levels on the
real netlists. Figures are at the slow corner in func mode with ideal clocks,
placement parasitics and the SDC's 5% derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and outline (um)
     - Utilization
     - WNS (ns)
     - TNS (ns)
   * - place-1, D = 4
     - lane 1614.72 x 1651.86
     - 60%
     - +0.008
     - 0
   * - place-1, D = 4
     - top 7620.48 x 1693.44
     - 88% (lanes and SRAMs included)
     - +0.202
     - 0
   * - place-2, D = 1, old outline
     - lane 1614.72 x 1651.86
     - 52.3%
     - +0.024
     - 0
   * - place-3, D = 1
     - lane 1442.40 x 1498.56
     - 64.5% (62.0% at the floorplan)
     - +0.176
     - 0
   * - place-3, D = 1
     - top 6931.20 x 1540.14
     - 87.4% (lanes and SRAMs included)
     - +0.382
     - 0

place-1 ran on the working tree before commit 28e9e8f, place-2 and place-3 on
commit 5c61cdc (the outline change itself).

The first outline came from the first lane netlist (65,478 cells, 1.636 mm2 with
scan flops). After D was set to 1 the lane sat at 52%, so we sized it again from
the scan-swapped netlist: 1.324 mm2 of cells and SRAMs at 62% gives a 2.136 mm2
core. With the strip's fixed parts (two 40.32 um edge gaps, two 40.32 um lane
channels, a 1000.32 um top region, and a die 41.58 um taller than the lanes for
the north channel), a 4.5:1 strip gives lanes of 1442.40 x 1498.56 um.

The first attempt at the new outline failed in the floorplan:

::

   [ERROR MPL-0034] Cannot place u_banks.g_bank_input\[0\].u_bank.u_macro at (4.8, 1376)
   (421.44, 1494.78), outside of the core (4.8, 3.78) (1437.6, 1493.1).

The core snaps to whole rows, so its north edge lay 1.68 um below the edge that
the script had computed from the margins. The floorplan now reads the core's
edges back from the database before placing macros and pins.

Both placed levels pass ``scripts/check_floorplan.py`` (utilization, keep-outs,
pin sides, macro orientation, chains, routing layers). Scan chains: 4 lane chains
of 3,278 to 3,279 flops, and 1,984 (clk) and 203 (pclk) flops in the top's own
chains. Not yet run on these databases: clock tree, routing, sign-off.
