Runs 30 to 35: release 1.1.1
============================

Release 1.1 (commit e787ca5, runs 28 and 29) met the compact outline, but
its hand-off timing summary marked the top and the flat top VIOLATED on the
slew of one clock tree pin, and the outline had taken most of the grid
link's timing window. This record covers the fixes of release 1.1.1 on the
same outline, RTL and constraints' budgets, the recorded sign-off of both
levels (runs 30 to 33) and the release from a fresh clone (runs 34 and 35).
The locked limits, the testbench and its data are unchanged. The top's
constraints lost their flow-only block that set the pipe cells' derates to
1.0, and the top's synthesis, which reads them, now gives 15,575 cells
(15,483 at 1.1).

Clock slew on clock nets
------------------------

The target check now has a row that reads the slew at every pin of every
clock network, from the ports through the trunk, the repeaters and the clock
gates to the register, SRAM and pipe clock pins. It runs 18 timer sessions
(the pipe, the top with the pipe's views and the flat block, at SS, TT and
FF, fresh and aged) on sign-off's own netlists and extraction, against the
specification's 50 ps. On the release 1.1 layout it fails:

.. code-block:: text

   FAIL  clock slew  worst 74.5 ps at u_force_merge.u_credit_gate.u_icg_buffer_repeat_2/A
         (starling_fie func_fresh SS); 1 pin over the limit in 12 of 18 sessions
         (at most 50 ps on clock nets)

The pipe read 40.0 ps there, the top and the flat block 74.5 ps at SS and
72.3 to 72.4 ps at TT and FF. Run 29's sign-off passed the same pin, because
its electrical check times clock tree pins against the signal limit
(``timing/func_aged/SS/max_slew.rpt``):

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   u_force_merge.u_credit_gate.u_icg_buffer_repeat_2/A    0.090000    0.074479    0.015521 (MET)

and its clocks check reads the registers' clock pins at TT only (26.1 ps).

The cause was in the clock tree script. It placed the credit gate and its
buffer at the centre of the gate's branches, which lay over an east pipe,
and the buffer's repeaters on the straight way to the far branch, also over
the pipe. The legalizer moved the buffer 31 um and the first repeater 50 um
to the nearest rows, so the 60 um steps became a hop of 105 um between the
buffer and its repeater, routed over 139 um of M6 and M7. The script now
moves every buffer it plans onto the nearest row before it measures a hop,
lays the repeaters in equal steps along an L-shaped way, and keeps every
driver's longest hop to 80 um and its hops together to 240 um, values that
the plan derives from the 50 ps limit with the clock wires' resistance and
capacitance (*Starling-FIE plan*, Sizes and margins, Clock drivers). This
applies to the port way, the root, the trunk nodes, the taps, the gates'
buffers and their branches, at both levels, and every such driver is a
``BUFx24``. The long branches behind the gates are held to the trunk layers,
since one left to the router went 135 um around the strip beside the store
on M4 and M5 for a hop of 61 um (68.8 ps at global route on a trial layout).
A leaf buffer now joins the port region of its registers, which on a trial
layout were the force link's, legalized 35 um outside the region, and read
126 ps at global route. The clock tree stage stops on any clock pin over
50 ps.

The stage reports of run 33 read the worst clock pin at the clock tree stage
and at global route, on the stages' own parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - clock tree stage
     - global route
   * - ``fie_pipe``
     - 44.7 ps at ``clock_trunk_2/A``
     - 46.6 ps at ``clock_trunk_2/A``
   * - ``starling_fie``
     - 43.2 ps at ``clock_trunk_repeat_0/A``
     - 54.0 ps at ``clock_trunk_repeat_0/A``

Sign-off's extraction then reads 40.4 ps and 48.8 ps at the same pins. The
global route estimate reads clock nets about a tenth slower than the routed
extraction (83.0 against 74.5 ps at release 1.1), so only the clock tree
stage stops on the limit.

Hops of 60 um with 150 um of load per driver were also tried: the top's
trunk then read 51.6 to 56.4 ps at global route and the pipe's mean latency
rose by 39 ps.

Grid link window
----------------

The port budgets count from a register near the mean clock arrival, with
that register's own derated arrival, late at setup and early at hold. The
breakdown of the worst grid input at 1.0, 1.1 and 1.1.1 (func_aged, setup
at SS, hold at FF, sign-off's netlist and extraction, one timer session a
corner):

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - term (ps)
     - 1.0 SS
     - 1.0 FF
     - 1.1 SS
     - 1.1 FF
     - 1.1.1 SS
     - 1.1.1 FF
   * - capture registers against the block's mean
     - +11.2
     - +5.7
     - +34.8
     - +22.5
     - -12.6
     - -8.8
   * - clock derates without reconvergence credit
     - 82.3
     - 53.3
     - 86.8
     - 56.6
     - 81.8
     - 54.0
   * - input buffer
     - 19.5
     - 9.1
     - 18.1
     - 8.5
     - 25.5
     - 12.2
   * - hold buffers (count)
     - 147.7 (7)
     - 68.9
     - 196.8 (10)
     - 92.2
     - 139.6 (7)
     - 64.9
   * - wires
     - 9.0
     - 4.7
     - 7.2
     - 3.9
     - 6.9
     - 3.6
   * - slack of the worst endpoint
     - +30.3
     - +10.3
     - +1.8
     - +12.8
     - +11.0
     - +21.8
   * - window: worst setup plus worst hold
     - 36.7
     -
     - 10.0
     -
     - 27.5
     -

The 1.1.1 columns are run 31's layout, one timer session a corner. From 1.0
to 1.1 the window lost 26 ps. The capture registers, aimed 55 ps after the
mean by a figure read from one routed layout, came out 35 ps late at SS and
23 ps late at FF, and the three more hold buffers that FF then needed cost
26 ps of window, since each ps of hold at FF costs 2.1 ps of setup at SS.
The registers now aim at the mean, and the clock tree stage reports their
arrival against the block's mean at SS and FF and stops outside 15 ps before
to 20 ps after it. On the released layout the stage read:

.. code-block:: text

   Clock balance: 66 capture registers of grid_* at -0.6 ps (SS, late) and -0.6 ps (FF, early)
   from the mean, window -15 to 20 ps

and the routed registers came out 12.6 ps early at SS and 8.8 ps early at FF,
with three fewer hold buffers than at 1.1. The layout of runs 32 to 35,
whose ECO moved ten clock buffers (see Closure), reads the grid link's worst
setup at +9.4 ps (``edge_data_q[39]``) and worst hold at +17.0 ps, a window
of 26.4 ps.

The window stays under 1.0's 36 ps, and setup under +10 ps. Three attempts
were made: the aim at 55 ps (1.1, 10.0 ps), the aim at the mean with the
tree's repeaters on rows (27.6 ps on a trial layout), and the same with
hold buffers that routed timing showed unneeded taken out at the ECO (27.5
ps in run 31, 26.4 ps in run 33). What limits it is the budget's reference:
the reference register's own derate spread takes 69.5 ps of window at 1.1,
which counting from the mean as a number (``mean_clock_arrival``, which
sign-off accepts) would return. That changes what the port budgets mean to
the chip, so it is left to chip integration. The capture registers also
land about 12 ps earlier routed than the clock tree stage estimates them.

Hold across the pipe's boundary
-------------------------------

At 1.1 flat timing read hold at +1.7 ps where each level read +8.6 ps or
more. Its ten worst hold paths were all grid inputs into
``u_grid_rx.u_link.edge_data_q``, at the top, in func_aged at FF, none
across a pipe port. They read 6.45 ps worse flat than at the top alone,
because flat timing takes the block's mean over every register, 28,880 of
its 33,670 inside the pipes, and the top alone over its own: the flat mean
was 16.5 ps earlier at SS and 6.9 ps at FF.

The pipe's views were checked against flat timing on boundary paths
(func_aged, release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 16 16

   * - path
     - check
     - flat
     - views at derate 1.0
     - views derated
   * - ``u_pipe1/pforce_data[65]`` to the force merger
     - hold FF
     - 55.8
     - 69.9
     - 55.1
   * - ``u_pipe2/pforce_data[51]`` to the force merger
     - hold FF
     - 57.2
     - 69.9
     - 56.7
   * - ``u_pipe0/pforce_data[126]`` to the force merger
     - setup SS
     - 107.8
     - 152.7
     - 106.0
   * - ``u_pipe3`` to ``scan_out[20]``
     - setup SS
     - 33.3
     - 101.9
     - 45.1

The views are written one corner a session and without port drivers, but
their delay arcs are nominal and only their input checks hold the mode's
derates. The top's flow, its timing summaries and its hand-off views set the
pipe cells' derates to 1.0 on the premise that the views held them, which
read a pipe output's clock-to-output 44 ps early at SS and 12 ps late at
FF. They now derate the views like any cell, as sign-off does, and the
integration notes say so.

In 1.1.1 the flat mean lies 7.8 ps before the top's at SS and 2.1 ps at FF.
Flat timing on a trial layout read the grid link's ready output at -3.4 ps
at SS, where the top alone read +10.6 ps: three hold buffers from earlier
estimates sat on it, with 42.9 ps of hold at FF. The ECO now takes hold
buffers out of paths short of its setup margin, and of port paths within
15 ps more, while hold keeps its margin and one buffer's delay. Flat timing
of the released layout reads setup +14.9 ps (``force_data[105]``) and hold
+6.7 ps (``part_data[57]``) at SS and FF aged; the grid inputs read 8.3 ps
better at setup and 2.7 ps worse at hold than at the top alone.

The top's global route
----------------------

Release 1.1 ended global route at an overflow of 158, release 1.1.1 at 59
(``scripts/congestion_map.py`` on each level's congestion report, 8 um
bins):

.. code-block:: text

   release 1.1: overflow 158 (horizontal 140, vertical 18), bins of 8 um
      128 .............................................#..
      120 .......................1.....................#..
      112 .......................1....4...................
      104 .......................1....5...................
       96 ............................3...................
       88 ............................3...................
       80 ............................1...................
       72 ............................26..................
       64 ............................8#..................
       56 ............................#...................
       48 ............................#...................
       40 ............................4...................
       32 ............................3...................

   release 1.1.1: overflow 59 (horizontal 53, vertical 6), bins of 8 um
      128 .............................................#..
      120 .............................................#..
      104 .............................1..................
       96 ............................4...................
       88 ............................7...................
       80 ............................43..................
       64 ........................1....1..................
       56 ............................3...................
       48 ............................5...................
       40 ............................4...................
          |    |    |    |    |    |    |    |    |    |   one mark every 40 um

It stays open. What is left lies at the east store SRAMs' pin edge, in the
routing cells just inside the SRAM, where only M6 crosses (capacity 6,
usage 7), and at the west edge of the force link's port region on M2 and
M4. Three changes were tried on the way: a force region 40 um deep moved
the overflow with the region's edge (117) and missed setup at the force
outputs by 79.6 ps; wire estimates from the extraction rules ended at 82,
with the pipe's setup down to +4.4 ps and the ECO's estimate 190 ps off its
routed figure; one more logic level in the port regions gave 228. The 1.1.1
tree, whose branches stay on the trunk layers, took it from 158 to 59. The
router clears it, and every SRAM pin has its route guide.

Closure and release
-------------------

Both levels were closed with the fixes above, the last by the scripted ECO.
The first record (runs 30 and 31, commit b9ffe9c, 61 min) passed the pipe,
and the top in every check but one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 808 s
           fail drop/VDD: 1.0147 % (at most 1), 7.1 mV at clock_trunk_2_3 (239.112, 94.23)

A ``BUFx24`` trunk node stood 0.9 um from the end of a row beside an east
pipe, 4.4 um along the rail from the nearest M5 strap pair, and read 7.1 mV
where release 1.1 read 1.9 mV (R36). Placing the tree's buffers 3 um from
every row's end at the clock tree stage changed the whole top, which then
missed setup at ``scan_out[6]`` by 11 ps after its ECO, and moving every
``BUFx24`` near a row's end at the ECO (72 cells) raised the top's worst
clock pin to 62.7 ps. The ECO now moves only the ten ``BUFx24`` cells whose
row ends at a pipe to the middle of their row, trading places with the cells
there, and sign-off's ir check then reads 0.754% on VDD and 0.757% on VSS.

The second record (runs 32 and 33, commit 501d73a) ran ``make signoff
SIGNOFF_FLAGS=--record`` on a fresh clone with an empty build folder and
passed all 12 steps in 74 minutes: both levels SIGNOFF PASS, scan shift
through all 25 chains, the four-state runs, flat timing in 12 of 12 mode
and corner runs, the clock slew row in 18 of 18 sessions and the target
check. The release run from a fresh clone of commit f4b1071 then passed all
12 steps of ``make signoff`` with the release bars in 65 minutes, runs 34
and 35 SIGNOFF PASS with the figures of runs 32 and 33. ``make handoff`` after it had not finished when this was written.

Release 1.1 is runs 28 and 29 at commit e787ca5, release 1.1.1 runs 32 and
33. Buffer counts and cell area come from the final DEF (cells, not
fillers, taps or decaps), the trunk share from the clock wire report of
``make handoff``, the clock slew from the target check's row, the rest from
sign-off and flat timing on sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - pipe 1.1
     - pipe 1.1.1
     - top 1.1
     - top 1.1.1
     - flat 1.1
     - flat 1.1.1
   * - worst clock slew at SS (ps)
     - 40.0
     - 40.4
     - 74.5
     - 48.8
     - 74.5
     - 48.8
   * - setup at SS aged (ps)
     - +18.4
     - +16.3
     - +1.4
     - +9.4
     - +2.8
     - +14.9
   * - hold at FF aged (ps)
     - +10.9
     - +11.2
     - +8.6
     - +9.5
     - +1.7
     - +6.7
   * - grid link window (ps)
     -
     -
     - 10.0
     - 26.4
     -
     -
   * - buffers
     - 6,838
     - 7,006
     - 19,441
     - 19,568
     -
     -
   * - standard-cell area (um2)
     - 6,544
     - 6,524
     - 4,883
     - 4,888
     -
     -
   * - global route overflow
     - 0
     - 0
     - 158
     - 59
     -
     -
   * - static IR drop, VDD and VSS
     - 0.59%, 0.46%
     - 0.61%, 0.57%
     - 0.74%, 0.80%
     - 0.75% VDD, 0.76% VSS
     -
     -
   * - clock trunk on its layers
     - 99.5%
     - 99.4%
     - 96.9%
     - 97.3%
     -
     -

The hand-off timing summary of the recorded layouts marks no row VIOLATED;
its clock slew column reads 48.4/50 ps at the top's SS rows on the flow's
extraction. The pictures in ``doc/pictures/`` and the report excerpts in
``signoff/reports/`` are of these layouts.

Not done
--------

- The grid link's window is 26.4 ps, under 1.0's 36 ps, and its setup
  +9.4 ps, under the +10 ps aimed at (see above).
- The top's global route overflow is 59.
- The worst clock pin, the input of the first repeater below the top's trunk
  root, reads 48.8 ps at SS against 50 ps. The derivation aims at 40 ps, and
  its estimate of a driver with four long hops over the store's column is
  low by about 12 ps.
- The breakdown of the grid window and the flat figures of the 1.1.1 columns
  come from run 31's layout and from timer sessions of the project's own,
  not from sign-off.
