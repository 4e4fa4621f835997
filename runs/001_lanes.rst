Run 1 and 2: trial synthesis and the number of lanes
====================================================

The pipe was synthesized at the slow corner (SS, 0.63 V, 100 C, LVT), with a
909 ps clock, 27 ps of setup uncertainty, the aged late cell derate of 1.113
and 450 ps budgets on the pipe ports. The figures are synthesis estimates with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flops
     - cell area (um2)
     - estimated slack (ps)
   * - 2
     - 61,395
     - 10,909
     - not recorded
     - -95 at medium effort, -43 at high effort
   * - 1
     - 35,761
     - 7,147
     - 4,615
     - -4, then +2 with hand-written adders rebuilt

At two lanes the slots (4,545 flops and their read selects) and the two lanes'
multipliers gave two and a half times the 24,000-cell estimate. At one lane
the pipe comes nearest the estimate, and its area with the three SRAMs
(6,679 um2) over 54% gives 12,370 um2, which is the planned 115 x 108 um
outline. The specification's throughput goal scales with the lanes, and the
pipe's own simulation at one lane took 2,048 cycles a brick of 128 particles,
which is full occupancy. ``LANES`` is therefore 1.

The worst path at two lanes was the lane's y-z weight product, which synthesis
built as a ripple chain because the RTL wrote the product in two hand-made
halves. Letting synthesis read such adders back as operators removed it.
