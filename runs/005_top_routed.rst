Run 6: the first routed top
===========================

The top was routed with the routed pipe's views at 420.39 x 280.26 um. Its
tree runs from the ``core_clk`` pin on the south edge to a root at the die
centre, to the four pipe clock pins in pairs, and through a quad tree to 134
clock gates and the 16 SRAMs. The pipes' registers count at their pin plus the
pipe's mean latency of 348 ps, and the top's branches are padded to them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock net slew
     - setup, flow mode
     - setup, func_aged
     - hold FF
     - router markers
   * - final1
     - taps of at most 6
     - 62.9 ps
     - -257.8 ps
     - -121.1 ps
     - +0.4 ps
     - 32
   * - final2
     - M8 and M9 straps 1.0 um apart
     - 62.0 ps
     - -245.3 ps
     - -138.2 ps
     - -0.1 ps
     - 5

The 32 markers of final1 were M8 and M9 straps 0.4 um apart, where the
technology asks 1.0 um between wide wires. The 5 left are M6 spacing at the
edge of a pipe. Global route had no overflow, and 98.8% of the 3,951 um trunk
is on M6-M7.

The worst func_aged paths were the pipes' scan inputs, timed through views
that keep their scan arcs for the shift modes (now false outside shift), the
clock-gate enables of the crossbar's packers and the merger (-35 to -52 ps,
because the pads below small gates leave a gate's clock about 300 ps earlier
than the registers that compute its enable), and the grid receiver's edge
flops (-33 ps). The flow mode's worst was ``scan_en`` into the fabric domain,
held to the one-cycle crossing bound with the core tree's 529 ps latency in
its reference.
