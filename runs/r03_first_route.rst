First routed run of both levels
===============================

The clock tree, routing and final stages ran through `make final-gccd` at commit
5b3058d, lane first, then the top with views of the finished lane. Figures are the
flow's own (slow corner for setup, fast for hold, parasitics from the flow's
extraction), not the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router DRC
     - Wall time, place to GDS
   * - lane
     - +0.488
     - +0.092
     - 0
     - 82 s (8 threads)
   * - top
     - +0.478
     - +0.104
     - 0
     - 93 s (8 threads, with the lane's views and the top's synthesis)

Two faults stopped the first attempt. Without a skew bound the lane's tree spread
by 0.61 to 0.68 ns, and the clock tree stage stopped by design because no branch
could clock the SRAMs 0 to 0.3 ns early:

::

   the tree has no branch 0.15 to 0.3 ns early ... (0.664 ns at clknet_leaf_38_clk)

The stage now gets a skew bound of 0.15 ns. Then the top's tree stopped because the
lane views came from the placed lane and had no clock latency; they now come from
the finished lane, with its extracted parasitics read back, so the top balances
the lanes' real insertion delay. The scan ports, stitched after the port buffers
went in, now get buffers of their own.

A clean clone ran `.ci/run` on this commit to the end: 13 passed, 0 failed.
Not run on these databases: the whole sign-off run (DRC, LVS, grid, IR, sign-off
timing), flat timing across the hierarchy and equivalence of the final netlists.
An earlier layout of the lane at the first outline passed the sign-off command's
placement, grid, macros, antenna, power, ir, routing, lvs and drc checks in a
scratch run, which is not a sign-off of this design.
