First synthesis and the choice of D
===================================

The first synthesis of the whole lane came out far above the plan's estimate of
29,000 cells. We counted cells at D = 4 and then at D = 2 and D = 1, each with
the project's synthesis script at the slow corner (registers kept for the
equivalence check), and set D to the value that comes nearest 29,000 cells, as
the plan allows D from 1 to 4 after trial synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - D
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Lane cycles (budget)
   * - synth-1, first lane netlist
     - 4
     - 65,448
     - 14,824
     - 1,422,836
     - not measured
   * - synth-2, lane after list and delay-line rework
     - 4
     - 53,354
     - 14,356
     - 1,308,619
     - 1,085 (1,120)
   * - synth-3, package set to D = 2
     - 2
     - 45,228
     - 13,512
     - 1,193,434
     - 1,623 (1,888)
   * - synth-4, package set to D = 1
     - 1
     - 40,602
     - 13,101
     - 1,134,450
     - 2,451 (3,424)

synth-1 and synth-2 ran from `make synth-gccd_lane` on the working tree before
commit 28e9e8f. synth-3 and synth-4 ran the same script on copies of that RTL with
only ``gccd_pkg::D`` changed. The lane cycles are the lane bench's
``FIGURE lane_cycles`` (workload run) at each D.

Most of the excess over the plan is storage that the plan undercounted. The
correction lists hold 7,380 flops (each entry carries its value and, for the
columns, a recorded flag), the row delay line that keeps a row until its decode
returns holds 1,720, and the column syndrome sets 1,555. Each decoder unit (front
and back end) is about 3,250 cells, so D moves the count by about that much a
unit.

D = 1 comes nearest, at 40,602 cells, so ``gccd_pkg::D`` is 1 from commit
0924502. The flow's own synthesis of that commit (synth-5) gave 40,352 cells
and 13,115 registers, with a worst slack of -1.079 ns before repair on paths
inside the RS decoder. The lane then takes 2,451 cycles a codeword against 3,424, and four
lanes take about one codeword per 613 cycles, which now sets the block's
sustained rate rather than the top's 384-cycle staging limit. The top's own
logic synthesized to 6,731 cells and 2,187 registers (synth-2's run of the top),
against the plan's estimate of 18,000.

Not checked here: the locked cell counts bound the synthesized netlist at 1.5
times 58,000 (lane) and 36,000 (top), which both levels meet. No logic was added
to approach the estimates.
