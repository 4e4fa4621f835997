Run 5: the routed pipe
======================

An SRAM turned on its side at the pipe's north edge stopped global routing
(DRT-0073): all its M4 pins stood in one row on a horizontal layer, and 139
had no access point. The floorplan now makes the core at least as tall as the
three SRAMs stacked upright (130.32 um), and the outline grew from 131.2 x
123.7 um to 126.68 x 132.57 um. Cell area grew 26% from scan to routing, so
the outline allows for that growth to land on the 54% target.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 126.68 x 132.57 um, 124.52 x 130.41 um
   * - cells, of them clock cells
     - 47,000, 1,305
   * - utilization
     - 54.1%
   * - setup WNS at SS aged, extracted
     - +13.3 ps, TNS 0
   * - hold WNS at FF and SS
     - +7.5 ps, +30.3 ps
   * - clock arrival at SS
     - 234 to 369 ps, mean 348 ps
   * - clock slew at registers, anywhere in the tree
     - 28.0 ps, 47.9 ps
   * - global route overflow, router markers
     - 0, 0
   * - trunk on M5-M6
     - 99.4% of 1,233.6 um

Hold margin 5 ps left +0.8 ps at FF; 12 ps gave +7.5 ps. A slew margin for
the whole flow also changed placement repair and broke the scan-enable tree,
so it is set for global routing only.

A partial sign-off of the same tree structure passed placement, grid, macros,
routing, electrical, slack (72 items: setup +20.6 ps, hold +5.6 ps), clocks and
drc (12,503 markers, all in rules that stock blocks break).
