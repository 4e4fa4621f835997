Starling-FIE plan
=================

Starling-FIE interpolates the smoothed potential of one grid brick back to the
particles in that brick. For each particle it sums the potential over the
4x4x4 grid points of the particle's support, weighted by order-4 B-spline
weights and their derivatives, and scales the three sums by the charge. All
arithmetic is fixed point. The chip carries eight of these engines, one for
each brick, and the block is built on ASAP7 at 1.1 GHz for ten years of full
duty. The behaviour at the ports and registers is given in *Starling-FIE
interface*.

Levels
------

The top level, ``starling_fie``, contains the grid store and the units that
the pipes share. It instantiates four copies of one hardened partition,
``fie_pipe`` (``u_pipe0`` to ``u_pipe3``). Each pipe interpolates the
particles of one quadrant of the brick interior, called its tile.

=====  ================  ======  ===================  ===================================
level  module            copies  cells (estimate)     SRAMs
=====  ================  ======  ===================  ===================================
top    ``starling_fie``  1       14,000               16 ``fakeram_256x64`` (grid store)
pipe   ``fie_pipe``      4       24,000 at two lanes  3 ``fakeram_256x64``
=====  ================  ======  ===================  ===================================

The block holds about 110,000 instances and 28 SRAMs. The cell counts are
estimates until the first synthesis, which then fixes each level's outline,
scan chain count and pin list.

Pipe ``q`` owns the tile starting at ``x0 = 8*(q%2)`` and ``y0 = 8*(q/2)``,
8x8 cells in x and y and all 8 cells in z. Its planes are the 11x11 points
from ``(x0, y0)``, which overlap the planes of its neighbours, and the supports
of its particles reach all 11 z-planes of the brick.

Clocks and resets
-----------------

==============  =====================  ===============================================
clock           period                 clocks
==============  =====================  ===============================================
``core_clk``    0.909 ns (1.1 GHz)     everything except the AHB-Lite slave
``fabric_clk``  2.0 ns (500 MHz)       the AHB-Lite slave and its register file,
                                       asynchronous to ``core_clk``
==============  =====================  ===============================================

In scan shift both clock ports run at 100 MHz. The setup uncertainty is 27 ps
and the hold uncertainty 10 ps in all modes.

The resets ``core_rst_n`` and ``fabric_rst_n`` are active low. Each is
asserted asynchronously and released through a synchronizer
(``fie_reset_sync``) in its own domain, which ``test_mode`` bypasses. A pipe
receives the top's synchronized core reset and registers it once at its edge,
and the top's units use a second register of the same kind. All other
registers have a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

Two rules make a reset safe. The ready outputs of a domain, and
``ahb_hresp``, are gated in their output stage by the asynchronously asserted
reset, so no port accepts a transfer and no response starts from the moment
its reset falls, before the registered reset takes hold. This gate is counted
in the port budget. While a reset is asserted, the enable of each clock gate is
forced on, so no register bank misses the reset behind a closed gate. The
AHB-Lite slave's data phase registers have no reset. The bus can take an
address phase to the slave during a fabric reset, so these registers keep
the transfer until the reset ends and it completes. The status snapshot is
cleared at a ``fabric_clk`` edge where the registered fabric reset is
asserted and either the fabric domain's registered copy of the core reset is
asserted or no snapshot has been accepted since that copy was last asserted
(a flag in the fabric domain). A fabric reset after the first snapshot that
follows a core reset keeps it, and so does a core reset that falls after
the registered fabric reset has been released. A third
``fie_reset_sync`` brings ``core_rst_n`` into the fabric domain for it.

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``fie_sram_256x64``, ``fie_clock_gate`` and ``fie_sync``.

Modes and derates
-----------------

The block has two modes, functional and scan shift. Sign-off times each of
them fresh and aged, which gives the four modes below. Each is timed at SS
(0.63 V, 100 C), TT and FF. Setup is signed off at SS, and hold at
FF and SS.

===============  ===================  ===================  ===================  ============
mode             clock periods        late cell derate     late SRAM derate     early derate
===============  ===================  ===================  ===================  ============
``func_fresh``   0.909 ns and 2.0 ns  1.05                 1.10                 0.95
``func_aged``    0.909 ns and 2.0 ns  1.113 (1.05 x 1.06)  1.166 (1.10 x 1.06)  0.95
``shift_fresh``  10 ns on both        1.05                 1.10                 0.95
``shift_aged``   10 ns on both        1.113                1.166                0.95
===============  ===================  ===================  ===================  ============

Nets are derated by 5% early and late in all modes. The SRAM carries a larger
late derate because its timing view is typical only. Aging only slows cells,
so an aged mode bounds its fresh mode for setup. The flow therefore repairs
against the aged constraints, and sign-off reports both.

The grade script (``scripts/grade.py``) reads the installed kit and writes the
derates, the transition limits (90 ps on signal nets, 50 ps on clock nets), the
fanout limit of 20 and the clock-trunk layers into ``build/grade/``. It refuses
any value looser than the kit's, an aging factor under 1.06, a hold list
without FF and SS, and trunk layers other than the level's own.

Top units
---------

======================  ========================  ========================================================
unit                    module                    function
======================  ========================  ========================================================
grid receiver           ``fie_grid_rx``           Registers the grid link at the north edge and holds a
                                                  four-entry skid buffer. It closes a brick at
                                                  ``grid_last``, writes the missing points of a short
                                                  brick as zero and drops beats past 1,986, counting both.
grid store              ``fie_grid_store``        Two brick buffers, A in SRAMs 0 to 7 and B in SRAMs 8 to
                                                  15, with word ``w`` of a brick in SRAM ``w%8``. A fill
                                                  state per plane lets a plane be read as soon as it is
                                                  written. A buffer is freed when all four pipes have
                                                  taken its plane 10.
halo crossbar           ``fie_halo_xbar``         One plane reader per pipe, arbitrated round-robin at
                                                  each SRAM. It repacks a pipe's 121 points of a plane
                                                  into two-point beats and sends them over a pipelined
                                                  64-bit bus with credit flow control.
dispatcher              ``fie_dispatch``          Registers the particle link in the west channel and
                                                  routes each record to the pipe that owns its tile. It
                                                  drops and counts records past 128 in a tile and records
                                                  whose z-plane falls below the previous one of the same
                                                  tile.
force merger            ``fie_force_merge``       Takes the four pipes round-robin. Its output registers
                                                  stand in the east channel.
AHB-Lite slave          ``fie_ahb_regs``          The ``fabric_clk`` register file with the scale factors,
                                                  geometry, commit, status and sticky error counters.
                                                  Writes change a software copy, a commit moves it to a
                                                  committed copy, and the bus waits only for a transfer
                                                  that a fabric reset holds.
configuration crossing  ``fie_cfg_cdc``           A four-phase request and acknowledge through
                                                  ``fie_sync``. The core pulls the committed copy after
                                                  its reset and after each commit. A pull cut by either
                                                  reset leaves the last complete copy in use.
======================  ========================  ========================================================

The configuration that a brick uses is the core's copy at the moment the
brick's particle list opens. It travels with the brick through the dispatcher
into the pipe, and each pipe keeps one copy per particle bank, because the
pipes can work on different bricks at once.

Pipe units
----------

======================  ========================  ========================================================
unit                    module                    function
======================  ========================  ========================================================
plane ring              ``fie_plane_ring``        Eight plane slots in two SRAMs, with even words in one
                                                  and odd words in the other. The n-th plane received,
                                                  counted across bricks, goes to slot ``n%8``.
particle buffer         ``fie_particle_buf``      One SRAM with two tile banks of 128 records, one bank
                                                  for each brick in flight.
weight generator        ``fie_weight_gen``        Forms u, u\ :sup:`2` and u\ :sup:`3` of each axis from
                                                  the particle's fractions, pipelined, at one particle in
                                                  four cycles or better.
slots                   ``fie_slots``             ``SLOTS = 2 * LANES * (12 - LANE_DEPTH)`` slots (16 at
                                                  two lanes), each with the fraction powers, base cell,
                                                  buffer address and three 48-bit accumulators of one
                                                  particle.
sweep                   ``fie_sweep``             Walks the tile bin by bin, a bin being the particles
                                                  whose base cell lies in one z-plane. For each pass it
                                                  reads once each point of planes ``k`` to ``k+3`` that a
                                                  slot of the pass covers, and issues one (point, slot)
                                                  pair per lane per cycle.
lanes                   ``fie_lane`` x ``LANES``  Form the three weighted products of a pair and add them
                                                  into the slot's accumulators.
force output            ``fie_force_out``         Reads the charge back from the particle buffer, scales
                                                  the finished accumulators by the charge and by the
                                                  bank's scale factors, saturates and sends the force
                                                  record.
======================  ========================  ========================================================

``LANES`` (1 to 3, default 2) is the sizing parameter. It is set after the
first synthesis to the value whose pipe comes nearest 24,000 cells, and the
throughput scales with it. A slot keeps only the fraction powers, and the lane
forms the four weights and four derivatives from them with adds, because the
order-4 B-spline polynomials have small integer coefficients.

Lane pipeline
-------------

Each pair takes the same number of cycles, ``LANE_DEPTH``, from its issue to
its accumulator. The slot index, the offsets and the valid bit travel in delay
lines beside the arithmetic, so operands meet without a stall. This follows
the stream pipelines of *Loop Optimization and Performance Evaluation with
C2SPD: SPGen C Front-end*, section 3.

=====  ========================================================================
cycle  stage
=====  ========================================================================
0      ring address registered at the SRAM
1      read data registered
2      point selected, the slot's fraction powers fetched and its weights for
       the offsets (i, j, k) formed
3, 4   potential times the x weight and its derivative, and the y-z weight
       products
5, 6   products with the y-z terms, rounded to 48 bits
7      broadcast register toward the slots
8      accumulate as a one-cycle read, add and write
=====  ========================================================================

``LANE_DEPTH`` is 8. The design has two fixed latencies.

The accumulate takes one cycle. All lanes may hit one slot in the same cycle,
and the slot then adds each contribution in that cycle. Back-to-back and
simultaneous hits on one particle therefore never stall.

A grid point reaches its accumulator at most 11 cycles after its read from
the plane ring. The bound counts from the read for each pair that the point
makes. A point covered by several slots of the pass is held while its pairs
issue, and it can be held for at most ``11 - LANE_DEPTH`` cycles. In those
``12 - LANE_DEPTH`` issue cycles its lanes can issue
``LANES * (12 - LANE_DEPTH)`` pairs, which is why a pass holds at most that
many slots (8 at two lanes). Even a point covered by all slots of the pass has
then issued its pairs in time. The sweep places a word's pairs behind those
still queued, and reads the word only if its last pair then issues within the
hold limit. With more than one lane, a point whose pairs would start in the
last lane of a row can therefore wait a cycle and leave a lane idle, where
slots of a pass cover points an odd number of times. A slot retires 12 cycles
after the read of its last point, so retirement needs no count of pairs in
flight. A repeater stage
added later raises ``LANE_DEPTH`` and shrinks the pass, and nothing else
changes. RTL assertions in ``fie_sweep`` and ``fie_slots`` check the bound
from the read on each pair.

Throughput
----------

A particle needs 64 pairs. With each lane issuing a pair every cycle, four
pipes of two lanes retire one particle every 8 cycles. To keep the lanes full
across bins, passes and bricks, the sweep issues from a lookahead queue, and
the slots of the next pass load while the current pass runs. This is why
``SLOTS`` holds two passes.

The design density is ``128 * LANES`` particles a brick, 256 at two lanes. At
that density the grid link does not limit the rate at any ``LANES`` (see
`Lane work`_). The testbench's sustained workload streams at least eight bricks at the
design density, spread evenly over the tiles and z-planes and at random
positions in their cells. It reports ``cycles_per_particle`` and ``lanes``,
and ``cycles_per_particle * lanes / 2`` must be at most 8.0. It measures from
the last force record of the first brick to that of the last brick, over the
particles of the bricks after the first.

The build uses one lane, where no lane waits for the reason above. On a copy
of the package at two and three lanes (``make bench-lanes``), the workload
reads 8.041 and 5.504 cycles a particle, which is 8.04 and 8.26 against the
goal of 8.0, and the run fails there. A build at more lanes would need the
sweep to fill the lane that a waiting point leaves idle.

Floorplan
---------

The die is 383.13 x 255.42 um (97,859 um\ :sup:`2`), at 1.5:1. It has three
columns. Pipes ``u_pipe0`` (north-west) and ``u_pipe2`` (south-west) stand in
the west column, and ``u_pipe1`` and ``u_pipe3`` in the east column. Each pipe
is 139.81 x 120.15 um, and the two pipes of a column are separated by a
channel of 10.8 um. The central column, 99.19 um wide, contains the grid store
and all top units. These sizes are derived in `Pipe outline`_ from the
figures of release 1.0.

The floorplan follows the data flow. Grid beats enter at the north end of the
central column and fill the store below them. The crossbar runs sideways into
the pipes. Particles enter at the west edge through the west channel, and
forces leave at the east edge through the east channel. The AHB-Lite slave,
the clock and reset pins, the test pins and the scan pins of the top's own
chains and of the south pipes' chains are at the south end. The scan pins of
the north pipes' chains are at the north end beside the grid link: the
functional modes time a scan output at half the period, and the way from a
north pipe to the south end missed it.

Central column
~~~~~~~~~~~~~~

The 16 store SRAMs stand in four rows of four. In each row they form two
back-to-back pairs between three logic strips, ``logic <S S> logic <S S>
logic``, so each SRAM's pin edge faces a strip and each pipe's pin edge faces
a strip rather than the back of an SRAM. The strips are 10.77 um wide, and a
lane of 2.16 um in front of each SRAM pin edge is kept free of cells. Two rows
stand north of the channels' height and two south of it, so that the
channels continue across the column, and the rows of each pair are 5.4 um
apart. Over an SRAM only M6 runs east to west, and these gaps give the
crossings M2 and M4 as well. The two outer strips contain the crossbar's
output registers and the pipe ends of the dispatcher and the merger. The
middle strip contains the store control. North and south of the SRAM rows,
strips of 30.8 um contain the port logic of the grid link and of the
AHB-Lite slave.

The strips beside the SRAMs hold 7.53 um (outer) and 6.45 um (middle) of cell
rows. The floorplan check asks 10 um of room before the next macro, lanes
included. A lane of 2.16 um offers 60 M3 and 45 M5 tracks for the 139 signal
pins of an SRAM edge, so most pins leave on M4 into the rows, and the global
route's pin report and the router's markers show that they are reached. The
pipe's lanes of 4.32 um offer 120 M3 and 90 M5 tracks, more than the pins.

Pipes
~~~~~

``u_pipe0`` and ``u_pipe2`` are placed R0, and ``u_pipe1`` and ``u_pipe3`` are
mirrored (MY). Each pipe's pins are thus on the edge facing the central
column, and its clock pin is on M6 at the middle of that edge. Pins are on M6
or M4. Inside a pipe, the SRAMs stand upright near the outer edge with their
pins toward the lanes, the slots and lanes fill the middle, and the port
registers line the inner edge.

Three 42 um tall SRAMs do not fit stacked along the 117.99 um core edge, and
two take 86.16 um with their gap. The two plane ring SRAMs therefore stand
stacked on the outer edge from the north, and the particle buffer's SRAM
stands in a second column at the south edge. All three are mirrored (MY),
so that their pins face east. The second column's back stands 10.8 um from
the outer column's pin edge, and the two overlap over 10.2 um of height.
A lane of 4.32 um in front of every SRAM pin edge is kept free of cells, so
each pin edge has a lane of its own and the odd ring SRAM's pins beside the
particle buffer's SRAM reach north through theirs. The pocket south of the
outer column, west of the particle buffer's SRAM, takes logic like the rest
of the core.

Power grid
~~~~~~~~~~

Pipes route signals on M1 to M6. The top routes on M1 to M7, and only M7
crosses a pipe. M8 and M9 carry power. The grid has M1 rails, M5 and M6 straps in the pipes and in the central
column, and M8 and M9 straps over the whole die. The top reaches each pipe's
M6 power pins through M7 with vias only. The block is fed at its power pins
on M9.

A via stack from M6 to M9 cannot pass an M8 strap of the other net, and the
router leaves an M6 strap without stacks where an M8 strap of either net
stands within about 1 um. The M8 straps therefore lie in a band of each
5.4 um period that no M6 strap or pin crosses (see `Pipe outline`_), at the
band's end away from the column's M6 straps, which stand in line with the
south pipes' M6 pins.
Straps of one net repeat every four periods, and the other net's stand two
periods on. They are kept out of the period of the channels' only M6 strap
pair, whose stacks they would otherwise block. The M9 straps stand in pairs
beside each pipe's pin middle, every 14 to 16 um, at the pitch that brings
the store SRAMs' middles nearest a pair.

Static IR drop is shared out between the levels, because their drops add.
Each level may drop at most 1% per rail, 2% for the two together, with each
SRAM taken at 4 mW.

Clock trunks
~~~~~~~~~~~~

The trunk runs from the ``core_clk`` pin on M6 and M7 to the four pipe clock
pins and to the top's clock gates, balanced at the centre of the die. Inside a
pipe it runs on M5 and M6 from the clock pin to the pipe's clock gates. Every
register bank sits behind a clock gate, so the trunk ends at the first gating
level. At each level, at least 95% of the trunk's wire length must be on these
layers.

Scan and test
-------------

Scan flops (SDFH) replace the flops after the floorplan. Chains are stitched
by location after global placement, each within one clock domain and each of
at most about 1,500 flops. Clock gates take ``scan_en`` on their test enable,
so all clocks run in shift. ``test_mode`` bypasses the reset synchronizers. No
chain ends on the first stage of a synchronizer. The shift modes time
``scan_en`` as an input of ``core_clk`` with the scan pins' budget, because the
tester changes it between shift and capture at the shift clock, and bound it
to one shift cycle at the ``fabric_clk`` registers and clock gates. Both shift
clocks come from the tester, so the shift modes also time its hold there, with
a minimum input delay of 0 against ``fabric_clk``, and the flow repairs it. The
functional modes hold it low.

Sizes and margins
-----------------

Figures marked as estimates rest on the estimated cell counts or on the
typical-only SRAM view. The first synthesis column comes from the synthesis
of the pipe at commit b4673d7 (runs 3 and 4 in ``runs/``).

Port budgets
~~~~~~~~~~~~

The time left inside the block is the period less the setup uncertainty and
the budget outside.

=========================  ===============  ===========  ============  ===========
interface                  edge             period (ps)  outside (ps)  inside (ps)
=========================  ===============  ===========  ============  ===========
grid link                  north            909          590           292
particle link              west             909          410           472
force link                 east             909          365           517
AHB-Lite                   south            2,000        1,000         973
scan and scan_en, shift    south, north     10,000       5,000         4,973
pipe edge, pipe side       inner pipe edge  909          455           427
=========================  ===============  ===========  ============  ===========

The grid link leaves about 290 ps inside. The table below splits it for the
two paths that matter. The delays are from the SS library at the aged derate
of 1.113, with an ideal clock and no wire, so they are estimates.

====================  ================================================================  ===
path                  item                                                              ps
====================  ================================================================  ===
``grid_data`` in      setup of the edge flop (``DFFHQNx1``)                             16
``grid_data`` in      left for the wire from the pin and hold padding                   276
``grid_ready`` out    clock to output of the ready flop                                 52
``grid_ready`` out    reset gate (``AND2x2``)                                           28
``grid_ready`` out    output buffer (``BUFx4``) into 10 fF                              46
``grid_ready`` out    left for the flop's clock skew and the wire to the pin             166
====================  ================================================================  ===

The port delays count from the mean clock arrival at the block's registers,
so the chip's clock tree balances the ``core_clk`` pin against that insertion
delay, as for any hardened block (*Starling-FIE integration notes*, Clocks
and resets). What counts against the output path is how much later than the
mean the ready flop is clocked. The north-edge flops are far from the
``core_clk`` pin at the south end, so the tree must not reach them late. The
input flops see the same skew as a hold requirement, because the minimum
input delay is zero. Their hold padding fits in the 276 ps that the input path
leaves.

A pipe's scan outputs reach the block's scan ports through the top's route,
with no register between, so the pipe budgets half the period and 75 ps
outside them in the functional modes. Flat timing read 73 ps of top route
behind a pipe's scan output.

Flat timing and the flow
^^^^^^^^^^^^^^^^^^^^^^^^

Chip integration times the block flat, where the mean clock arrival runs over
every register, the pipes' own included, and the pipes hold six in seven of
them. Flat timing therefore counts the budgets from a pipe's register, which
shares only the way to the clock root with the top's registers. The top alone
counts from its own registers. The two agree only when the pipes' registers
and the top's have the same mean arrival, and in release 1.2 the top's came
out 23 ps later at SS and 15 ps at FF on sign-off's extraction, because the
clock tree stage balances a pipe by its routed latency but the top's branches
on placement estimates, which grow more to the routed tree.

The timing ECO therefore pads each pipe's clock feed on the routed wires, one
``BUFx4`` pad for each 30 ps that its registers lie before the top's mean at
SS. From the clock tree stage on, the flow's constraints count the budgets
from flat timing's reference with the pipes at the top's mean, where the ECO
will bring them, and at the ECO from the flat mean of the routed layout. The
pipe's view sessions write the mean latency inside the pipe at each corner
(``views/fie_pipe_CORNER_aged_clock.txt``). Inputs count from the top register
whose early and late arrival come nearest a pipe register at that mean, with
the remainder added to the input delays. Outputs count from a pipe's clock
pin, whose path to the root is the one that flat timing's reference shares
with the top, plus the latency inside the pipe: the early one at SS for
setup, the late one at FF for hold. Setup at FF and hold at SS on outputs are
therefore read too easily by the flow, and flat timing checks them.

The timer counts each budget from a register near the mean, with that
register's own derated arrival, late for setup and early for hold. Every ps
of lateness of the capture registers therefore costs hold at FF, which hold
buffers repair at about 2.1 ps of SS delay each, while every ps of
earliness costs one ps of setup at SS. The grid link's capture registers are
aimed 30 ps before the mean (``FIE_CLOCK_BRANCH_EARLY_PS`` on their gate,
``FIE_PORT_CAPTURE_LATE_PS``), and the clock tree stage stops when their mean
arrival lies outside 45 ps before to 20 ps after the block's mean at SS or FF
(``FIE_PORT_CAPTURE_WINDOW_PS``), the limit of sign-off's port skew check
(5% of the period). A ps of early clock at the capture registers costs about
0.9 ps of setup at SS and gives 0.6 ps of hold at FF, where a hold buffer's
ps at FF costs 1.7 ps at SS, so the early clock widens the link's window
between setup at SS and hold at FF by about a quarter of the skew. Release 1.1 aimed them 55 ps late, read from one
routed layout, and its ten hold buffers took 26 ps of the window from
release 1.0.

Clock drivers
~~~~~~~~~~~~~

Every driver in a clock tree, from the port buffer through the trunk, the
clock gates' buffers and branches to the leaf buffers, must keep the slew at
each of its loads within the 50 ps clock limit at SS. The flow sizes this by
two distances, which the clock tree script applies to every driver at both
levels: the longest hop from a driver to one load, and the sum of the hops to
all its loads. Hops are measured between the rows where the buffers stand,
because a buffer planned over a macro is legalized to the nearest row.

The slew at the far end of a hop of length l is taken as the driver's output
slew and the wire's own slew added in quadrature, the wire's slew being 2.2
times its Elmore delay r c l²/2 + r l C, where C is the load's input
capacitance. Cell slews are the same fresh and aged, since the aged derates
act on delays.

==========================================  ==========================================  ==========
quantity                                    derivation                                  value
==========================================  ==========================================  ==========
clock wire resistance r                     sign-off extraction at SS, pipe clock nets  23 ohm/um
clock wire capacitance c                    sign-off extraction at SS, top clock nets   0.14 fF/um
load pin capacitance C                      ``BUFx24`` input                            2.3 fF
slew aimed at the far load                  limit less 5 ps of extraction difference    40 ps
                                            and 5 ps for the estimate's error
driver output slew                          ``BUFx24`` at SS into 30 fF, release 1.1    20 ps
wire slew left                              square root of 40² - 20²                    34.6 ps
longest hop, routed                         2.2 (0.00161 l² + 0.053 l) = 34.6 ps        84 um
repeat distance (``FIE_CLOCK_REPEAT_UM``)   routed hop less 5% for the route's corners  80 um
load of one driver (``FIE_CLOCK_LOAD_UM``)  three hops of 80 um                         240 um
==========================================  ==========================================  ==========

The resistance is the larger of the two levels' (the top's clock nets read
19.2 ohm/um on M6 and M7, the pipe's 22.9 ohm/um on M5 and M6, vias
included), the capacitance the larger as well (0.141 and 0.119 fF/um). Every
driver that the distances apply to is a ``BUFx24``: the port and root
buffers, the trunk nodes, taps and repeaters, and the clock gates' buffers
and branches. Its slew is read from release 1.1's routed trees, where the
gates' ``BUFx24`` buffers gave 19 to 20 ps into 22 to 29 fF, and
``BUFx16f`` trunk drivers with 227 to 230 um to their loads 25 to 30 ps,
so a ``BUFx24`` stays near 20 ps with 240 um of hops. A lumped load gives
more, because the wire's resistance shields the driver. Against release 1.1 the estimate reads the pipe's root (70 um) at
38 ps for 40.0 ps measured, and a top trunk node (98 um) at 52 ps for
42.2 ps.

The estimate does not hold for a driver with four long hops. The top's
trunk node drove four hops of 47 to 59 um from one ``BUFx24`` (210 um
planned, 183 um routed) and read 32.7 ps at its output and 51.7 ps at its
far load at SS, where release 1.2.1's four hops (201 um planned, 144 um
routed) had read 46.7 ps. The top therefore gives a driver at most 160 um of
hops together (``FIE_CLOCK_LOAD_UM``), which adds one repeater to each of
that node's branches; the pipe keeps 240 um.

Release 1.1 planned its repeaters at 60 um but placed a clock gate's buffer
at the centre of its branches, which lay over an east pipe, and a repeater
on the straight line to the far branch, which also lay over the pipe. Both
were legalized to rows 31 and 50 um away, and the buffer then drove a hop of
105 um (139 um routed) at 74.5 ps. The clock tree stage now stops when any
pin of a clock net reads more than 50 ps on the stage's parasitics. Global
route only reports the figure, since its estimate reads clock nets about a
tenth slower than the routed extraction, and the target check reads every
clock pin on sign-off's extraction.

Inside the pipe, a clock gate whose registers lie spread is split into
copies (``FIE_CLOCK_GATE_SPLIT``), one for each group of at most three of
its leaf drivers within 40 um. Each copy is the same cell as the gate, on
the gate's clock, enable and test enable nets. It is placed at the centre of
its group and drives the group without a buffer, and the trunk reaches every
copy as it reaches any gate. The first copy keeps the gate's name. The span,
not the two distances, bounds a copy's load, because a copy is not a
``BUFx24``: at 60 um a slot parameter gate's copy drove 127 um of hops at
50.0 ps, and at 40 um the worst copy reads 35.7 ps at the clock tree stage.
Without copies, those gates needed two branch levels and a repeater below
their buffer, and their branches set the latency to which every other branch
is padded. The top keeps one gate for each enable.

At the top, hops are repeated at 65 um (``FIE_CLOCK_REPEAT_UM``). The top's
clock nets run along the channels between the store, the pipes and the
central column, where a gate's 71 um hop between the store and a pipe was
routed a third longer than its distance and read 52.5 ps of slew at SS.

Pipe clock latency
^^^^^^^^^^^^^^^^^^

A partition of the pipe's size (a die of 140 um by 120 um) needs a port
buffer, a trunk node with one repeater and two levels down to 16 taps, and
below each tap a gate, a leaf driver and a leaf buffer. Each
stage is a loaded SLVT buffer or gate of about 30 to 37 ps at SS aged, so
the path is eight stages long:

============================================  ============
stage (a register's clock path, SS aged)      ps
============================================  ============
pin and port buffer                           30
trunk node, repeater and two levels           133
clock gate (``ICGx5``)                        37
leaf driver and leaf buffer                   61
total                                         261
============================================  ============

The pipe's mean is 261.7 ps in the final report of the recorded build and
262.7 ps at SS aged on sign-off's extraction, and its latest register
276.4 ps (run 40): the balance pads every branch up to the latest, a copy of
the weight generator's cube gate at 273.7 ps at the clock tree stage. A gate
whose registers spread over the pipe adds a gate buffer, two branch levels
and a repeater, four stages or about 120 ps, to its branch, and the balance
pads every other branch to the latest one. That set the mean of release 1.2
at 318.3 ps. With gate copies no branch needs more than the eight stages.

Power
~~~~~

Power is measured on the sustained workload of the testbench (17,826 ns at
1.1 GHz, 1,152 particles) by sign-off's power check at TT, and broken down by
``scripts/power_breakdown.py`` (``make power-breakdown``). A level's own
logic is its ``power_mw`` less 4 mW for each SRAM and, at the top, less the
four pipes at the pipe's figure. Sign-off adds the 4 mW to each SRAM's own
Liberty power, so the own logic still holds the SRAMs' Liberty power. That
power is almost all internal power of the clock pin: the view gives 1.345 pJ
on each clock edge whatever ``ce_in`` is, 2.96 mW for a free-running SRAM.

Release 1.1.1 (runs 32 and 33) gives the starting point. Figures in mW.

==========================================  ==========  ==========
item                                        pipe        top
==========================================  ==========  ==========
own logic                                   23.43       63.54
SRAMs' Liberty power                        9.33        49.68
clock tree drivers and repeaters            3.44        7.14
of which balance pads (``BUFx4``)           0.31        2.39
of which ``BUFx24`` drivers                 0.83        2.80
registers                                   4.19        2.09
timing repair buffers                       2.28        2.26
hold buffers                                0.10        0.57
leakage of standard cells                   0.15        0.14
==========================================  ==========  ==========

Each lever's share follows from these figures and the activity of the
workload. The ``ce_in`` duty is 4.4% at the particle buffer's SRAM, 52% at
each plane ring SRAM and 12.5 to 15.6% at the grid store's SRAMs.

======================================  ============================================  ==========  ==========
lever                                   derivation                                    pipe        top
======================================  ============================================  ==========  ==========
SRAM clock gated by its chip enable     2.96 mW x (1 - duty), each SRAM               5.69        40.7
balance pads as delay cells             pad power x (1 - 0.29 / 1.40 fJ a cycle)      0.1         1.9
trunk drivers sized to their load       ``BUFx24`` power x (1 - 4.18 / 7.68 fJ)       0.4         1.3
threshold flavor swapped by slack       at most the leakage of standard cells         0.15        0.14
fewer hold buffers at the top           at most the hold buffers' power               0.10        0.57
data held while its valid is low        at most the links' edge registers             0           0.2
aim, 15% of the own logic                                                             3.5         9.5
======================================  ============================================  ==========  ==========

Gating the SRAMs' clocks meets the aim at both levels by itself (24% of
the pipe's own logic, 64% of the top's). Each SRAM gets a clock gate in its
wrapper, enabled by its chip enable, so the macro sees no edge in a cycle
that does not select it. The gate of a macro stands at the trunk's leaf level
beside the macro's clock pin, as the macro's own clock buffer did, and the
balance leaves it out, since the read paths from the grid store were closed
with the SRAMs' early clock. Balanced with the registers, the top's store
would have lost up to 123 ps of setup on its read paths.

The other levers are left out. Delay cells as balance pads were tried and
failed: an ``HB2xp67`` chain takes 31 ps a pad at SS aged where the balance
counts 30, its last pad into a gate's clock pin 43 ps with up to 51 ps of
slew, and its delay shrinks more from SS to FF than a ``BUFx4``'s (0.58
against 0.64 of the SS delay). The padded branches then clocked about 10 ps
earlier at FF than the registers they were balanced to, and the top's FF
hold at global route fell to -20.7 ps on a grid link register with 8.8 ps of
setup (``runs/016_power.rst``). The trunk drivers are at their hop limit (see
`Clock drivers`_), and a smaller driver would take the top's worst clock pin
past its 1.2 ps of margin. The leakage of the standard cells, the hold
buffers and the links' edge registers are each under 1% of a level's own
logic at TT.

Grid store
~~~~~~~~~~

==============================  ================================  ==========
quantity                        derivation                        value
==============================  ================================  ==========
points in a brick               19 x 19 x 11                      3,971
words in a brick                two 32-bit points a 64-bit word   1,986
words in each SRAM of a buffer  1,986 / 8, rounded up             249 of 256
store SRAMs                     two buffers of 8                  16
==============================  ================================  ==========

Two buffers let one brick fill while the other is swept.

Plane ring and particle buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pipe's plane has 11 x 11 = 121 points, which is 61 two-point beats. A ring
slot is given 64 words. Eight slots take 512 words, which is two SRAMs, with
32 words of each slot in each SRAM (even words in one, odd words in the
other). The sweep of bin ``k`` reads planes ``k`` to ``k+3``, and the other
four slots take the next planes ahead of it. Because slots are assigned by the
count of planes received across bricks, the first planes of the next brick
do not land in a slot that the last bin of the current brick still reads.

The particle buffer holds two banks of 128 records of 64 bits, one bank for
each brick in flight. That is 256 words, one SRAM. The pipe has three SRAMs
and the block 28.

Lane work
~~~~~~~~~

=======================================================  =====  =====  =====
``LANES``                                                1      2      3
=======================================================  =====  =====  =====
particles a brick at the design density                  128    256    384
particles a bin of a tile (8 bins)                       4      8      12
slots a pass, ``LANES * (12 - LANE_DEPTH)``              4      8      12
``SLOTS``                                                8      16     24
cycles a particle for the block, ``64 / (4 * LANES)``    16     8      5.3
cycles of lane work a brick                              2,048  2,048  2,048
=======================================================  =====  =====  =====

A tile at the design density has ``32 * LANES`` particles, and each pipe
retires ``LANES`` pairs a cycle, so a brick takes ``32 * LANES * 64 / LANES``
= 2,048 cycles of lane work. Loading a brick takes 1,986 beats at one beat a
cycle, which leaves 62 cycles (3%) of margin. At the design density a bin is
one full pass.

Store and link bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~

Each store SRAM is single-ported. A brick writes 1,986 words, spread as
``w%8`` over the 8 SRAMs of its buffer, 249 to each. A pipe's row of 11
points spans 6 words whatever the parity of its first point, so a plane costs
66 reads for each pipe, 726 a brick, and 2,904 for the four pipes, about 363
for each SRAM. An SRAM thus serves about 612 accesses in the 2,048 cycles of a
brick, 30% of its cycles.

The crossbar sends 61 beats a plane to each pipe, 671 a brick, which uses 33%
of each 64-bit bus. In the ring these 671 writes fall about 336 on each SRAM
(16%), and the rest of the ring's cycles serve the sweep. At the design
density a force record leaves every 8 cycles, 12.5% of the force link.

Channels and pins
~~~~~~~~~~~~~~~~~

Only M7 crosses a pipe, and M7 runs vertically. The particle and force links
must therefore cross the die east to west inside the 10.8 um channels, with
their pins on the edge within the channel's height.

===========================  ===================================  ===================================
item                         signals                              room
===========================  ===================================  ===================================
particle link, west channel  67 (64 data, valid, last, ready)     225 M4 and 145 M6 tracks in 10.8 um
force link, east channel     130 (128 data, valid, ready)         225 M4 and 145 M6 tracks in 10.8 um
pipe pins, inner edge        279 with 5 scan chains               2,503 M4 tracks in 120.15 um
store SRAM pins, one edge    139 signal pins at a 0.288 um pitch  60 M3 and 45 M5 tracks in a lane
===========================  ===================================  ===================================

The force link is the tightest. Its 130 pins on M4 and M6 take about one
track in three, and the channel also holds the merger's output registers.

Pipe outline
~~~~~~~~~~~~

The slots set much of the pipe's size. Each slot holds 9 fraction powers of
12 bits (108), a base cell (11), a buffer address (8), three accumulators of
48 bits (144) and a valid bit, 272 flops. Sixteen slots are 4,352 flops, about
1,590 um\ :sup:`2` as ``SDFHx1`` scan flops (0.3645 um\ :sup:`2` each). This is
an estimate.

The pipe outline is sized for 54% utilization, counting standard cells and
SRAMs over the core. Before the first synthesis the die was estimated at
1.5:1 with a central column 110 um wide and a 12 um channel. With pipe area
``A``, height ``h`` and width ``w``, ``2w + 110 = 1.5 (2h + 12)``, which gives
``w = 1.5h - 46`` and ``h = (46 + sqrt(2116 + 6A)) / 3``.

=====================  ===============================  ==================  =======================
quantity (um, um2)     derivation                       estimate            first synthesis
=====================  ===============================  ==================  =======================
SRAM area              3 x 16.72 x 42                   2,107               2,107
standard cell area     from synthesis                   4,600               4,718
pipe area ``A``        (cells + SRAMs) / 0.54           12,420              12,638
pipe height ``h``      formula above                    108                 108.4
pipe width ``w``       ``1.5h - 46``                    115                 116.6
die                    ``(2w + 110) x (2h + 12)``       340 x 228           343 x 229
=====================  ===============================  ==================  =======================

Release 1.0 stacked the three SRAMs upright on the pipe's outer edge, which
needs a core 130.3 um tall. Its pipe was 126.68 x 132.57 um and its die
420.39 x 280.26 um (117,819 um\ :sup:`2`), and the central column of 162.7 um
was only 36% filled. The pipe's area was right for 54% and its shape was not,
since the height then sets the die's width through the 1.5:1 ratio.

The compact outline keeps the pipe's area and fixes its height by a number of
rows, and the width follows from the area. The height and the channel are
chosen together, because the top's power grid folds the column's M6 straps
and the M6 power pins of both pipe rows into one 5.4 um period, and its M8
straps need a band of 1.6 um there that none of them crosses, with 0.3 um of
clearance at each side (see `Power grid`_). The column's straps stand in line
with the south row's pins, so the fold holds two pairs of straps, and the
north row's pins lie the pipe's height plus the channel above the south
row's. This sum decides the band.

=====  ==============  ===========  ===========
rows   pipe height     channel      free band
=====  ==============  ===========  ===========
437    120.15          10.8         2.778
438    120.42          10.8         2.508
440    120.96          10.8         1.968
442    121.50          10.8         1.428
437    120.15          11.61        1.968
439    120.69          11.61        1.428
437    120.15          12.0         1.578
=====  ==============  ===========  ===========

The pipe has 437 rows, a core 117.99 um tall, and the channel stays 10.8 um.
The top's outline script computes the band from the pipe's LEF and stops
when it is under 1.6 um, and the macro script checks it again on the pipes
as placed (2.976 um). A grid with the column's straps at their own offset
made a third pair in the fold. It left 1.698 um for this pair and 0.888 um
for 440 rows with a 10.8 um channel, and the M8 straps then stood 0.38 um
from a column strap of the other net, which left half the column's straps
without via stacks. The pair of 440 rows and an 11.61 um channel would widen
the strips by 1.87 um and the channel by 0.81 um, but the macro placement
snaps the pipes to their pins' tracks, and with that grid and both pipe rows
inside the core it left 1.416 um. The pair of 437 rows and 10.8 um gives the
smaller die. With the pipe
height ``h``, the pipe width ``w``, the channel ``c`` and the core margin
``m`` of 2.16 um, the die is ``(2h + c + 2m)`` tall and 1.5 times as wide,
and the column takes what the pipes leave of the core's width.

=====================  ===================================  ==============
quantity (um, um2)     derivation                           release 1.1
=====================  ===================================  ==============
pipe core              437 rows x 0.27, area / height       137.65 x 117.99
pipe outline ``w, h``  core and 1.08 um each side           139.81 x 120.15
pipe area              ``w h``, at most 16,800              16,798
die height             ``2h + c + 2m``                      255.42
die width              1.5 x height                         383.13
die area               at most 100,000                      97,859
central column         ``width - 2m - 2w``                  99.19
strips                 ``(column - 4 x 16.72) / 3``         10.77
=====================  ===================================  ==============

The central column is set by the SRAMs and the pipe's width, not by the top
logic. The four rows of SRAMs with their gaps and the channel between them
span 189.4 um, which leaves 30.8 um north and south of them in the 251.1 um
core. The top's cell rows cover 13,255 um\ :sup:`2`: 5,825 in the north and
south strips, 3,130 in the channels, 1,120 in the middle strip and 3,180 in
the outer strips and the gaps between the SRAM rows. The top's cells of
release 1.0 (4,920 um\ :sup:`2`) fill 37% of them.

The pipe's width follows from its cell area and lies 2.3 um\ :sup:`2` under
the goal of 16,800 um\ :sup:`2`, less than one site column of 6.5
um\ :sup:`2`. The pipe's outline script stops when the die exceeds the goal,
so a larger netlist fails at the floorplan. Release 1.2 keeps release 1.1.1's
core of 2,549 sites (``FIE_CORE_SITES``). Its synthesis with the SRAMs' clock
gates gives 30 um\ :sup:`2` more cells, which the width from the area would
turn into 11 more sites and a die over the goal. The script then checks that
the cells fill the kept core to 54% within 2 points (54.2% estimated).

The macro placement snaps a macro so that its pins lie on their tracks, in
steps of up to 0.192 um for a pipe. The top's macro script moves each pipe
inside the core and checks the band again on the pipes as placed. The pipe's
macro script moves its SRAMs inside the core likewise.

Scan chains
~~~~~~~~~~~

A level's chain count is its flop count over 1,500, rounded up, fixed at the
first synthesis before the pins. *Starling-FIE interface* gives 5 chains a
pipe and 5 at the top (4 on ``core_clk``, 1 on ``fabric_clk``). Synchronizer
flops keep their asynchronous clear and stay out of the chains.

=====================  =======================  =======================
level                  flops                    chains
=====================  =======================  =======================
pipe                   7,217                    5
top, ``core_clk``      4,766                    4
top, ``fabric_clk``    213                      1
=====================  =======================  =======================

A chain of 1,500 flops takes 15 us to load at 100 MHz.

Known risks
-----------

======================  ==============================================================
risk                    answer in the plan
======================  ==============================================================
grid link budget        The grid link leaves about a third of a cycle inside, and the
                        aged ready path can carry almost no logic. Inputs go straight
                        into edge flops. ``grid_ready`` leaves a flop that is computed
                        a cycle ahead from the skid buffer's fill, with only the reset
                        gate and the output buffer after it, and the skid buffer has
                        room for the beats already on their way. The port registers
                        are placed against the north pins, and the clock tree reaches
                        them with less than about 160 ps.
crossbar slew           The crossbar drives 64-bit buses from the central store into
                        four pipes under a 90 ps slew limit. Registers sit in the
                        store's outer strips and at the pipe pins, with repeaters
                        between, and credit flow control keeps ready off the long
                        wires.
11-cycle bound          A fixed-latency lane with delay lines, and a pass capped at
                        ``LANES * (12 - LANE_DEPTH)`` slots. RTL assertions check the
                        bound on each pair.
one-cycle accumulate    A 48-bit add of up to ``LANES`` contributions, with the slot
                        registers placed next to the lane outputs.
full lanes              Reaching 8 cycles a particle needs the lanes busy in each
                        cycle. The sweep issues from a lookahead queue, the next
                        pass's slots load during the current pass, and ring slots are
                        counted across bricks.
store column            Four rows of four SRAMs are 174.5 um tall, which leaves strips
                        of 38.3 um to the north and south for the port logic. The
                        strips between the SRAMs are 10.77 um wide.
pipe SRAMs              Three pipe SRAMs do not stack along the 117.99 um core edge.
                        Two stand on the outer edge and the third in a second column,
                        each pin edge with a lane of its own.
M8 band                 The pipe's height and the channel decide the free band for the
                        top's M8 straps. The outline script checks it.
strip rows              The strips beside the store SRAMs hold 6.45 to 7.53 um of rows.
                        The store's rows stand either side of the channels and 5.4 um
                        apart, for crossings on M2 and M4 as well as M6.
store IR drop           The M9 pairs stand every 14.938 um, and every store SRAM's
                        middle lies within 1.19 um of a pair. Sign-off reads the drop.
trunk share             A shorter trunk with the same balance pads. The clock wire
                        report reads the share.
SRAM timing view        The view is typical only. The SRAMs get a late derate of 1.10
                        fresh and 1.166 aged, and figures that rest on the view are
                        marked as estimates.
======================  ==============================================================
