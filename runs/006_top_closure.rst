Runs 7a to 7h: closing the top after routing
============================================

The first routed top (run 6) missed setup by 138 ps in func_aged. The causes
and fixes, each kept in the committed flow:

- Clock-gate enables missed by 35 to 60 ps. The balance padded short branches
  below their gates, so a gate over a few registers was clocked up to 300 ps
  before the registers that compute its enable. The top now pads above the
  gate.
- Port paths missed by 160 to 180 ps. The particle and force port regions
  covered whole channel rows, 157 um long, and the macro placement had left
  soft blockages over the channels, so the only free part of each region was
  100 um from its pins. The regions now stop at their inner side and clear the
  blockages inside the port boxes.
- The root drove four nodes up to 116 um away (62 ps of clock slew). A
  repeater now stands halfway to every clock sink more than 60 um from its
  buffer.
- Five M6 spacing markers stood where the column's straps ended 0.19 um from
  the east pipes. The pipes' macro grid now keeps the rows' 1.08 um halo.
- An ECO stage on the routed database repairs setup and then hold, moves only
  changed cells and reroutes only their nets (143 cells and 272 nets).

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7h (clean rebuild from synthesis)
   * - setup WNS func_aged, SS, extracted
     - -138.2 ps
     - +5.1 ps, TNS 0
   * - setup WNS func_fresh, SS
     - not run
     - +43.6 ps
   * - hold WNS at FF, func_aged and func_fresh
     - -0.1 ps (flow mode)
     - -11.1 ps and +6.2 ps
   * - clock slew anywhere in the clock network
     - 62.0 ps
     - 38.0 ps
   * - router markers after the ECO
     - 5
     - 0
   * - trunk on M6-M7
     - 98.8% of 3,951 um
     - 97.0% of 4,882 um
   * - global route overflow
     - 0
     - 91 (detailed routing closed it)
   * - cell area, utilization
     - 4,747 um2, 72.4%
     - 5,090 um2, 72.7%

A partial sign-off of run 7h (slack, clocks and electrical) passed clocks and
electrical and failed slack on hold only::

  fail hold/func_aged/TT:  -0.008325 ns, grid_data[63] to u_grid_rx.u_link.edge_data_q[63]$_DFF_P_/D; 59 of 11734 endpoints miss
  fail hold/func_aged/FF:  -0.013393 ns, grid_data[2] to u_grid_rx.u_link.edge_data_q[2]$_DFF_P_/D; 66 of 11734 endpoints miss

The grid link's input registers take the budget from the mean clock arrival,
which is about 540 ps at the top because its registers are balanced to the
pipes' 553 ps. Over that latency the aged late derate on the capture clock and
the early derate on the data take about 58 ps of hold at FF and 88 ps of setup
at SS, with no common path to credit. With the minimum input delay at 0, hold
needs about five buffers on each grid input (150 ps at SS), and moving the
capture clock trades 1.6 ps of setup for each 1 ps of hold, so these paths are
about 13 ps short. What would close them is a shorter clock tree: the pipes'
trees pad every branch to the deepest one (348 ps), and the top pads its own
registers to the pipes. This stays open.

The flow run had also taken the scan outputs' setup as false outside shift.
That exception is removed (commit 67334a8), because the specification times
every other port at half the period in the functional modes; the paths from a
pipe's last scan flop to its scan output port then miss, as the sign-off run
records.
