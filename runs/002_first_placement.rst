Run 3 and 4: first placement of both levels
===========================================

Both levels were synthesized, floorplanned, scan-swapped, stitched and placed
at commit b4673d7. Timing is at SS with the aged derates and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fie_pipe``
     - ``starling_fie``
   * - synthesized cells and flops
     - 31,406 and 7,217
     - 15,536 and 4,993 (pipes as boxes)
   * - die (um)
     - 131.22 x 123.66
     - 393.66 x 262.44
   * - placed cells
     - 43,308
     - 27,298
   * - utilization
     - 53.0%
     - 79.9% (pipes and SRAMs as macros)
   * - SLVT share
     - 16.8%
     - 10.1%
   * - setup WNS, func_aged
     - +36.3 ps
     - -37.9 ps (TNS -252 ps)
   * - scan chains
     - 5 of 1,443 to 1,444 flops
     - 4 on core_clk, 1 on fabric_clk

The pipe's core is 121.5 um tall, so three SRAMs (130.3 um stacked) do not
fit on one edge: two stand upright at the west edge with their pins facing
east, and the third is turned on the north edge with its pins facing south.

At the top the worst paths in func_aged were the pipes' scan outputs, still
timed in the functional mode, and ``grid_ready`` from the core reset
synchronizer at -3.7 ps. The reset release never reaches a port (an assertion
in ``starling_fie`` checks it), which the constraints take as a false path.
The top is within 5% of the period, as is the pipe.
