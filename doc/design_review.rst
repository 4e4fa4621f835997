Starling-FIE design review
==========================

Before design work, concrete cases were worked through the plan to break it,
and the table lists each fault found with its failing case, the fix made to
the plan and the test or run that covers it. A second review of the plan after
RTL freeze added R12 to R14, a review of the compact outline of release
1.1 added R15 to R28, the fix release 1.1.1 added R29 to R36, a review of
the SRAM clock gates and the balance pads of release 1.2 added R37 to R43,
a review of the port budgets, the pipe's clock gate copies and the timing
ECO of release 1.2.1 added R44 to R52, a review of the ECO's clock cell
moves and the flat reference's bound added R53 to R61, and a review of the
fabric reset fix of release 1.3 and of the rewritten row-end rule added R62
to R64.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A point is held while the slots that cover it issue their pairs. With
       five or more covering slots at one lane (30% of random bins of eight
       particles), or 16 slots at two lanes (15 cycles), the point reaches its
       accumulator more than 11 cycles after its read. A slot retired 9 cycles
       after its last pair reads a stale accumulator once a repeater stage is
       added.
     - serious
     - The bound counts from the read for each pair. A point is held for at
       most ``11 - LANE_DEPTH`` cycles, so a pass holds at most
       ``LANES * (12 - LANE_DEPTH)`` slots. A slot retires 12 cycles after the
       read of its last point.
     - RTL assertions in ``fie_sweep`` and ``fie_slots`` on each pair.
       Testbench run "bins", with all particles of a bin in one cell and a bin
       larger than a pass.
   * - R2
     - The 64-bit particle record is full with the charge and three
       coordinates, so it has no room for an arrival index. Slots retire out
       of order, and a force can then not be matched to its particle.
     - serious
     - The pipe forms the particle ID from its bank's brick count (23 bits),
       the tile (2 bits) and the record's buffer address within the tile
       (7 bits).
     - Testbench run "workload", which checks the ID of each force against
       the model.
   * - R3
     - At ``LANES`` = 3 a brick of 256 particles is 1,365 cycles of lane work
       against 1,986 beats of load, and the throughput figure reads 11.6
       against the goal of 8.0.
     - serious
     - The design density is ``128 * LANES`` particles a brick, so lane work
       is 2,048 cycles a brick at any ``LANES``.
       ``SLOTS = 2 * LANES * (12 - LANE_DEPTH)``.
     - Testbench run "workload" at the chosen ``LANES``, with its figure lines.
   * - R4
     - The four pipes work on different bricks at once (72 particles in one
       tile against 56 in another), so no cycle lies between bricks for a
       single shadow copy of the configuration. A commit then lands inside
       some pipe's brick, or waits indefinitely while ``force_ready`` is low.
     - serious
     - The configuration is taken when a brick's particle list opens and
       travels with the brick. Each pipe keeps one copy per particle bank.
     - Testbench run "commit", which commits new scale factors mid-stream with
       unequal tiles and checks each force against the factors of its brick.
       Testbench run "backpressure".
   * - R5
     - A core reset alone returns the core's copy to its defaults and nothing
       refills it. A fabric reset during a copy tears it. A register write
       while a commit waits either tears the commit or stalls the bus.
     - serious
     - Writes change a software copy and a commit moves it to a committed
       copy. The core pulls the committed copy with a four-phase handshake
       after its reset and after each commit. A pull cut by a reset
       leaves the last complete copy in use, and the bus never waits.
     - Testbench runs "core_reset" and "fabric_reset", which reset each
       domain alone at each phase of a commit and make an access in the first
       cycle after the reset ends. Testbench runs "ahb", "test_mode" and
       "commit_poll".
   * - R6
     - ``core_rst_n`` falls just before an edge at which ``grid_valid`` and
       ``grid_ready`` are high. ``grid_ready`` comes from a flop with a
       synchronous reset, so the source counts the beat as sent and the block
       loses it. A clock gate that is closed during reset lets its register
       bank miss the reset.
     - serious
     - Ready outputs are gated by the asynchronously asserted reset, one gate
       that is counted in the port budget. Clock-gate enables are forced on
       during reset.
     - Testbench runs "core_reset" and "fabric_reset" in mid-traffic on each
       link. Four-state simulation in which no control output is unknown
       after reset.
   * - R7
     - Malformed input hangs the block. A brick cut short at ``grid_last``
       never completes plane 10, so its buffer is never freed. A 129th record
       in a tile blocks the in-order dispatcher and with it all four pipes.
     - serious
     - ``fie_grid_rx`` closes a brick at ``grid_last``, writes the missing
       points as zero and drops beats past 1,986. The dispatcher drops records
       past 128 in a tile and records out of z-plane order. Sticky counters
       record each case.
     - Testbench run "malformed", with a short brick, a long brick, a tile of
       129 particles, an out-of-order record and an empty brick.
   * - R8
     - With plane ``z`` in ring slot ``z%8``, planes 8 to 10 of brick n sit
       in slots 0 to 2, which planes 0 to 2 of brick n+1 need while bin 7
       still reads them. This costs a stall of at least 61 cycles a brick,
       8.24 cycles a particle or worse.
     - serious
     - The ring slot is the count of planes received across bricks, modulo 8.
     - Testbench run "workload", whose figure must meet 8.0 (run 1 of ``runs/``
       chose one lane, which keeps the same goal).
   * - R9
     - The outline cannot hold the pipe. Sixteen slots with 24 stored weights
       each are 9,360 flops, 3,412 um\ :sup:`2` as scan flops, against
       3,285 um\ :sup:`2` for all cells at 104 x 96 um. The slots rather than
       ``LANES`` then set the size. Four chains of 1,500 hold only 6,000
       flops, and three 42 um SRAMs do not stack along a 96 um edge.
     - serious
     - Slots keep u, u\ :sup:`2` and u\ :sup:`3` of each axis, and the lane
       forms the weights with adds. The outline, chain count and pin list
       come from the first synthesis. The die estimate is 340 x 228 um. The
       first floorplan settles the SRAM arrangement.
     - Synthesis report with cell and flop counts per unit, the placed
       utilization report and the chain report (``runs/``, records 1 to 4).
   * - R10
     - In the central column the backs of SRAMs faced the pins of the pipes,
       and an SRAM blocks M1 to M4.
     - minor
     - Three logic strips (``logic <S S> logic <S S> logic``), so each pipe's
       pin edge faces a strip.
     - Floorplan check in CI (pin sides and keep-outs).
   * - R11
     - The locked cell limits (48,000 a pipe, 28,000 at the top) let a
       synthesis far above the estimate pass.
     - minor
     - No change. The limit is a ceiling at twice each level's estimate,
       because synthesis settings alone move the count by half. ``LANES`` is
       chosen to come nearest the estimate, and the count is reported
       against it.
     - Synthesis report, and the size row of the README.
   * - R12
     - A core reset alone falls while the grid link is inside brick 7 and the
       particle link inside list 6. Senders that resume after the reset make
       the tail of brick 7 the first brick and the tail of list 6 the first
       list, and every later brick pairs with the wrong list. Only one
       short-brick count shows it.
     - serious
     - The interface requires both senders to take the core reset, drop the
       brick or list in progress, and start again at the first beat of a
       brick and of its list.
     - Testbench run "core_reset", with the two links inside different bricks
       at the reset.
   * - R13
     - Only the fabric reset is asserted while another slave ends a transfer,
       so ``ahb_hready`` is high and the bus takes a write to ``COMMIT``. The
       slave in reset keeps no record of it and answers OKAY after the reset,
       and the commit is lost. A write whose data phase is open when the reset
       falls is lost the same way.
     - serious
     - The slave's data phase registers have no reset. The transfer waits
       behind the low ``ahb_hreadyout`` and completes after the reset.
       ``ahb_hready`` must be high at one edge of the first fabric reset, so
       that the slave learns at power-up that no data phase is open.
     - Testbench run "fabric_reset", with writes, a commit, a read and an
       ERROR held by a reset of the slave alone. Four-state run of the top.
   * - R14
     - At two lanes, one slot of a pass of eight a cell east of the other
       seven gives rows of points covered 7, 8, 8, 8 and 1 times. A point
       whose pairs would start in the second lane waits a cycle to stay within
       the 11-cycle bound, and a lane idles. The workload reads 8.041 cycles
       a particle at two lanes and 5.504 at three, 8.04 and 8.26 against the
       goal of 8.0.
     - minor
     - No change to the build, which uses one lane, where no lane waits. A
       build at more lanes would need the sweep to fill the idle lane. The
       workload run checks the goal and fails at two and three lanes.
     - Testbench run "bins" with clustered bins, and ``make bench-lanes`` at
       two and three lanes on a copy of the package.

   * - R15
     - The top's power grid folds the column's M6 straps and both pipe rows'
       M6 power pins into one 5.4 um period, and its M8 straps need a free
       band of 1.6 um there. With the 10.8 um channel, a pipe of 440 rows
       (120.96 um) leaves 0.888 um, and every height from 438 to 442 rows
       leaves 1.428 um or less.
     - serious
     - The pipe has 437 rows with a 10.8 um channel. The top's outline
       script computes the band from the pipe's LEF and stops under 1.6 um,
       and the macro script checks it again on the pipes as placed. The
       column's M6 straps stand in line with the south pipes' pins (R28),
       which leaves 2.778 um for this pair (2.976 um as placed). Loosening
       the band check is no fix, since it put M8 over M6 of the other net
       without via stacks (run 11b, 2.04%).
     - Outline log of the top. With the column's straps at their own
       offset, 437 rows and an 11.61 um channel stopped at the floorplan
       with 0.888 um; with them in line, 437 rows and a 12 um channel stop
       with 1.578 um (``make floorplan-top FIE_CHANNEL=...``, run record
       014).
   * - R16
     - Three upright SRAMs of 42 um do not stack on a 117.99 um core edge
       (two take 86.16 um with their gap), and a turned SRAM puts its pins in
       one row on a horizontal layer, where the router reached none.
     - serious
     - The two plane ring SRAMs stand on the outer edge from the north, the
       particle buffer's SRAM upright in a second column at the south, all
       MY with their pins toward the logic. The second column's back stands
       10.8 um from the outer column's pin edge, and a lane of 4.32 um before
       every pin edge is kept free of cells.
     - Pipe global route: 410 of 410 connected SRAM pins reached by a route
       guide on their layer, overflow 0 (run record 014). The report stops
       the flow on a pin without one, and did on the four unread outputs
       before they were counted apart.
   * - R17
     - The strips between the store SRAMs shrink from 31.97 um to 10.77 um,
       which leaves 7.53 um (outer) and 6.45 um (middle) of cell rows, and
       the crossings over the SRAM rows have only M6. The first compact top
       overflowed by 370 at global route, all at the middle strip's pin edges
       beside the channels.
     - serious
     - The store's rows stand two north and two south of the channels'
       height, so that the channels continue across the column, and 5.4 um
       apart, which gives the crossings M2 and M4 (overflow 370, 109, 73).
       The strips keep their width, which the outline fixes (R18).
     - Top global route overflow and SRAM pin report, 2,208 of 2,208 pins
       reached; router markers at sign-off (routing check).
   * - R18
     - The pair of 440 rows and an 11.61 um channel leaves the same band on
       paper and 1.87 um wider strips, within the area goal.
     - moderate
     - Not taken. The macro placement snaps a pipe to its pins' tracks in
       steps of up to 0.192 um, and with both pipe rows inside the core that
       pair left 1.416 um (1.608 um with the south row 0.048 um outside it)
       with the column's straps at their own offset. The pair of 437 rows
       and 10.8 um gives the smaller die.
     - Band arithmetic in the plan's Pipe outline, from the grid script's own
       function on the snapped places.
   * - R19
     - The floorplan check asks 10 um of room before the next macro, and the
       lanes count in it, so a strip of 6.45 um of rows passes.
     - moderate
     - The plan states that the 10 um includes the lanes and gives the rows
       of each strip. The pipe's configuration no longer calls the 10.8 um
       gap 10 um of logic.
     - Floorplan check of both levels (``make test-floorplan``,
       ``make floorplan-top``).
   * - R20
     - The top's lane of 2.16 um offers 60 M3 and 45 M5 tracks for an SRAM
       edge of 139 signal pins, fewer than the pins.
     - moderate
     - The pins leave on M4 into the rows past the lane. The plan gives the
       track counts, and the claim rests on the pin report and the router.
     - Top global route SRAM pin report (2,208 of 2,208), routing check.
   * - R21
     - With a column of 99.2 um the M9 pitch rule gives 21.73 um and four
       pairs over the column, and the store SRAMs sit up to 4.2 um from a
       strap of their net.
     - moderate
     - The pitch range is 14 to 16 um, which gives 16 steps of 14.938 um
       and every store SRAM's middle within 1.19 um of a pair. The first
       compact top read 13.3 mV (1.9%) with steps of 21.728 um, and 9.2 mV
       (1.32%) with 10.864 um, whose pairs lay 2.88 um from the SRAMs.
     - Sign-off ir check of the top (run record 014).
   * - R22
     - The channels' only M6 strap pair lay in the 5.4 um period of an M8
       strap and got no via stack west and east of the column, so the port
       registers at the channels' ends were fed over 140 um of M6 (51 mV,
       7.3%, on the first compact top).
     - serious
     - The grid script keeps the M8 straps out of the period of the
       channels' M6 straps, which puts 196 stacks of each net into each
       channel end.
     - Sign-off ir check of the top (run record 014).
   * - R23
     - The top's trunk gets shorter while its balance pads stay, so the fixed
       stubs weigh more against the 95% share on M6 and M7.
     - moderate
     - None needed. The routed top reads 97.3%.
     - Clock wire report of the top (``make clock-wires-top``).
   * - R24
     - The pipe's die lies 2.3 um2 under its goal of 16,800 um2, less than one
       site column, so a slightly larger netlist would pass the outline and
       fail the goal.
     - minor
     - The pipe's outline script stops when the die exceeds the goal.
     - Pipe floorplan, goals check.
   * - R25
     - The macro placement snaps to the pins' tracks and moved the north pipe
       row 0.138 um out of the core (band 1.560 um), and the pipe's even ring
       SRAM 0.018 um out of the pipe's core.
     - minor
     - Both macro scripts move a snapped macro back inside the core, and the
       top's checks the band again on the pipes as placed (1.752 um).
     - Floorplan logs of both levels, sign-off macros check.
   * - R26
     - The pocket south of the pipe's outer SRAM column and west of the
       particle buffer's SRAM opens to the rest of the core only through a
       strip of 5.4 um of rows.
     - minor
     - Left to placement, which fills it at the pipe's density. Routing over
       it uses M5 and M6.
     - Pipe global route overflow 0 and the picture of the routed pipe.
   * - R27
     - The plan's table gave the pipe edge 441 ps outside and inside, where
       the constraints give 455 ps outside and 427 ps inside, and the plan
       and the integration notes still spoke of 12 um channels and a 110 um
       column.
     - minor
     - Table and text corrected.
     - Reading of the plan and the integration notes.
   * - R28
     - The band in each 5.4 um period lay beside a column M6 strap, 0.38 um
       from the M8 strap's edge. The router leaves an M6 strap without via
       stacks where an M8 strap of either net stands within about 1 um, so
       in every period that holds an M8 strap neither net's column strap got
       a stack, half of them in all, and the store's SRAMs read 8.7 mV on
       VSS and 9.4 mV on VDD.
     - serious
     - The column's M6 straps stand in line with the south pipes' M6 pins,
       so the band lies between the two pipe rows' pins, and the M8 strap
       stands at the band's end away from the column's straps, 1.45 um from
       them. Centred in the band, 0.99 um from a column strap of either net,
       it still left half the column's straps without stacks (12.1 mV on
       VSS). Every column strap now has its stacks (196 cuts a strap).
     - Via count per column strap on the floorplan, sign-off ir check of the
       top (run record 014).
   * - R29
     - No check read the slew inside a clock tree. The target check had no
       such row, sign-off's clocks check reads register clock pins at TT,
       and its electrical check holds a tree's pins to the 90 ps signal
       limit, so a repeater's input at 74.5 ps passed release 1.1.
     - serious
     - A row of the target check reads every pin of every clock network at
       SS, TT and FF, fresh and aged, for the pipe, the top and the flat
       block, on sign-off's netlists and extraction, against the
       specification's 50 ps.
     - Clock slew row of the target check (``make clock-slew``), its tests
       in ``tests/test_check_targets.py``, and its failing line on the
       release 1.1 layout (run record 015).
   * - R30
     - The clock tree planned a gate's buffer at the centre of its branches
       and its repeaters on the straight way to them. Both lay over an east
       pipe, were legalized 31 and 50 um away, and the buffer drove a hop
       of 105 um (139 um routed) at 74.5 ps at SS.
     - serious
     - Every planned buffer stands on a row before its hops are measured,
       repeaters follow an L-shaped way in equal steps, and every driver
       keeps its hops to 80 um and 240 um together (plan, Sizes and
       margins, Clock drivers). The clock tree stage stops on a clock pin
       over 50 ps.
     - Stage reports of both levels (``clock_network_slew_ps``), clock slew
       row (runs 30 and 31).
   * - R31
     - Leaf buffers of the force link's port registers were legalized 35 um
       outside the port region, and the registers' clock pins read 126 ps
       at global route on a trial layout.
     - serious
     - A leaf buffer joins the region of its registers, and a balance pad
       the region of the branch it delays.
     - Stage reports, clock slew row (runs 30 and 31).
   * - R32
     - The grid link's capture registers were aimed 55 ps after the mean, a
       figure read from one routed layout. Ten hold buffers then took 26 ps
       of the link's window, which fell to 10 ps.
     - serious
     - The registers aim at the mean, and the clock tree stage stops when
       their mean arrival lies outside 15 ps before to 20 ps after the
       block's mean at SS or FF (plan, Sizes and margins, Port budgets).
     - Clock tree log of the top, window table of run record 015.
   * - R33
     - The pipe's views hold nominal delay arcs and derated input checks,
       but the top's flow, its timing summaries and its hand-off views set
       the pipe cells' derates to 1.0. A pipe output's clock-to-output read
       44 ps early at SS and 12 ps late at FF, and boundary paths up to
       45 ps better than flat timing.
     - serious
     - The top derates the views like any cell, as sign-off does, and the
       integration notes say so.
     - Boundary paths of run record 015 against flat timing.
   * - R34
     - Flat timing takes the block's mean over the pipes' registers too,
       86% of all, and read the grid link's ready output 14 ps worse than
       the top alone, where hold buffers from earlier estimates stayed in
       (flat setup -3.4 ps).
     - moderate
     - The ECO takes hold buffers that the routed timing shows unneeded out
       of paths short of its setup margin, and of port paths within 15 ps
       more.
     - Flat timing of ``make signoff`` (runs 30 and 31).
   * - R35
     - The top's global route overflows at the east store SRAMs' pin edge,
       inside the SRAM where only M6 crosses, and at the west edge of the
       force link's port region.
     - minor
     - Open. The router clears it, and every SRAM pin has its guide. Three
       changes are in run record 015.
     - Global route report of the top (``overflow``).
   * - R36
     - A ``BUFx24`` trunk node of the new tree stood 0.9 um from the end of a
       row beside an east pipe, where the rail is fed from one side only,
       and read 7.1 mV of static drop on VDD (1.0147%, run 31), against
       1.9 mV there at release 1.1.
     - serious
     - The ECO moves each ``BUFx24`` of the clock tree whose row ends at a
       pipe at least 3 um from that end, or to the middle of a shorter row,
       trading places with the cells there (ten cells).
     - Sign-off's ir check of the top (run 33).
   * - R37
     - Each SRAM's new clock gate is balanced with the registers like any
       other gate. The grid store's SRAMs then clock about 122 ps later
       than their ``BUFx4`` leaf buffers did (361 to 399 ps against a
       register mean of 480 ps), and the read path from ``g_sram[15]`` to a
       packer's ``word_q`` falls from +123 ps of setup to about 0.
     - serious
     - A gate whose loads are all macro clock pins stands beside the pin at
       the trunk's leaf level, where the macro's buffer stood, and the
       balance leaves it unpadded.
     - The clock tree stage's log (``clocks macros only and stays
       unpadded``) and sign-off's slack check of both levels (runs 36 and
       37).
   * - R38
     - Balanced, the SRAMs' clocks also move later at FF by 72 to 78 ps in
       the pipe and 82 to 108 ps at the top, and about 220 SRAM input pins
       a pipe and 300 to 700 at the top miss hold by up to 40 and 75 ps.
     - moderate
     - The fix of R37.
     - Sign-off's hold at FF, fresh and aged, on both levels (runs 36 and
       37).
   * - R39
     - The balance follows a branch through buffers only, and stops at the
       inverter pair that the tree builder puts in front of a macro, so it
       measures an SRAM branch 32 ps (pipe) to 46 ps (top) early and pads
       it once or twice too often.
     - moderate
     - SRAM gates are not balanced. The test for a gate of macros follows
       buffers and inverters to the macro pins.
     - The clock tree stage's log of both levels.
   * - R40
     - A gate with one SRAM got a leaf buffer and a driver of its own at
       the same point, 42 ps at SS with nothing to drive but the macro.
     - minor
     - A gate of macros gets no leaf or driver level.
     - The clock tree stage's log (``clocks 1 macro at the leaf level``).
   * - R41
     - The plane ring's SRAM gates are clocked at the tap, about 74 ps
       before the SRAM pin was, so the even SRAM's enable keeps about 32 ps
       at SS aged where ``ce_in`` had 96 ps.
     - minor
     - None. The path meets timing.
     - Sign-off's setup at SS aged of the pipe (run 36).
   * - R42
     - ``HB2xp67`` delay cells as balance pads take 30.6 ps a pad in a chain
       at SS aged, where the balance counts 30, and 43 ps with up to 51 ps
       of slew as the last pad before a gate's clock pin. Their delay at FF
       is 0.58 of SS against 0.64 for a ``BUFx4``. A trial top read -20.7 ps
       of FF hold at global route on ``grid_data[22]``, whose setup was
       8.8 ps.
     - serious
     - The pads stay ``BUFx4`` (plan, Power).
     - The trial's global route report, in run record 016.
   * - R43
     - The test for a gate of macros counts any block as a macro, the pipes
       too, and stops on a cell without an output net.
     - minor
     - No gate drives a pipe, since the pipes hang on the trunk's own feeds.
       The walk skips a missing net.
     - The clock tree stage's log of the top (``4 blocks fed``).

   * - R44
     - The flow shifts an output's budget by one figure for setup and one for
       hold, the pipe's early latency at SS and its late latency at FF. At
       FF the setup shift, and at SS the hold shift, are then taken from the
       other corner, and a scene that is neither slow nor fast found no
       latency at all.
     - moderate
     - The plan states which checks the flow reads too easily (Flat timing
       and the flow). A scene other than slow, fast or typical takes the
       slow figures.
     - Flat timing on sign-off's extraction in all twelve mode and corner
       runs (run record 017).
   * - R45
     - The timing ECO's hold margins of 8 ps, and 10 ps on the link inputs,
       were set from a comparison of the flow's figures with flat timing on
       the flow's own extraction, not sign-off's.
     - moderate
     - The margins stand on sign-off's extraction: in the recorded build
       the flow read the grid inputs' hold at FF at 9.1 ps and flat timing
       at 7.2 ps, the particle inputs' at 14.8 and 11.3 ps, and the
       configuration says so.
     - Flat timing and ``make port-window`` on sign-off's extraction (run
       record 017).
   * - R46
     - The ECO moved a clock gate's buffer and branches to the middle of a
       7.5 um channel row and routed the clock twice. The gate's far branch
       then read 61.7 ps of clock slew at SS, over the 50 ps limit.
     - serious
     - The ECO routes its changes once, after all moves, and the top repeats
       its clock hops at 65 um (plan, Clock drivers). Both changes came in
       together, so which of them cured the slew was not isolated (R57).
     - The clock slew row of the target check: 46.7 ps at worst (runs 40
       and 41, run record 017).
   * - R47
     - Only a whole sign-off shows whether the flow's port figures hold:
       the changes rested on the flow's extraction and on partial sign-off
       runs.
     - moderate
     - The recorded sign-off and the release run from a fresh clone, with
       flat timing on sign-off's extraction as one of their steps.
     - Runs 40, 41, 44 and 45 (run record 017).
   * - R48
     - The flow's input reference is a top register near the flat mean, so
       its own arrival is off the mean by up to several ps, and a register
       whose clock the ECO has just moved can serve.
     - moderate
     - The input delays carry the remainder, early and late, registers
       behind moved clock buffers are passed over where another lies within
       2 ps, and the constraints stop when the nearest register lies more
       than 10 ps off.
     - Flat timing on sign-off's extraction (run record 017).
   * - R49
     - An output's reference pipe was taken as the first found, whose clock
       pin may share more of the trunk with the output's register than
       flat timing's reference does.
     - minor
     - The output counts from the pipe that shares the least of the clock
       path with the port's register, and of those the one with the earliest
       clock pin.
     - Flat timing on sign-off's extraction (run record 017).
   * - R50
     - Copies of a clock gate each take the gate's cell, sized for the whole
       gate's load, so a copy with a third of the load draws more clock
       power than needed.
     - minor
     - None. The pipe's power falls with the copies: 29.50 mW against
       29.88 mW at release 1.2, its clock class 3.40 against 3.72 mW.
     - Sign-off's power check of the pipe (run record 017).
   * - R51
     - The project's own equivalence run on the routed pipe ends
       inconclusive; the continuous integration proves the placed netlist
       only.
     - moderate
     - None in the flow. Sign-off's equivalence, RTL and gate-level checks
       pass on the routed pipe, and the weakness is listed in the README.
     - Sign-off's equiv, rtl and gatesim checks of the pipe (run record
       017).
   * - R52
     - In the functional modes the pipe's scan outputs leave 75 ps of their
       half cycle for the top's route to the block's scan ports, where flat
       timing had read 73 ps on one layout: a margin of 2 ps against a
       route that another top layout can lengthen.
     - minor
     - The plan gives the budget's reason. Flat timing reads the scan
       outputs with the top's real route in every release run.
     - Flat timing's scan outputs on sign-off's extraction: +18.6 ps at SS
       aged (runs 40 and 41, run record 017).
   * - R53
     - The ECO's row-end rule swaps each listed clock cell with the cells at
       its aim, but its list of placed cells is never updated. Two clock
       cells aimed at the middle of one short row push each other back:
       in the 6.43 um row between ``g_sram[1]`` and ``g_sram[2]``,
       ``clock_trunk_3_1`` ends 0.22 um from the SRAM's end, and it is
       sign-off's worst VSS point (0.688%). All 8 short rows with two
       listed clock drivers leave one off the middle, and 40 listed drivers
       stand within 1.5 um of a row end beside a macro.
     - serious
     - Release 1.3 plans each row piece: the listed drivers of a short piece
       stand side by side at its middle, the others side by side inside
       the end that they leave, past taps and the drivers that stay, and
       the moved drivers stay put while the rest is legalized. The ECO's log
       names the listed drivers left within 1.5 um of a macro's row end.
     - The ECO log and sign-off's ir check of the release 1.3 record
       (run record 018).
   * - R54
     - A moved clock cell's nets are all held to the trunk layers, a leaf
       buffer's register net too. 103 of the 113 leaf buffers near macro row
       ends route more than 80% of their register net on M6 and M7, against
       2% for the other leaf nets, which adds a via stack at each register
       pin and M6 demand in the store's strips.
     - moderate
     - None in release 1.2.1, whose global route overflow is 68 against 85.
       Only the nets that the clock tree stage held to the trunk layers
       should be held again; listed in the README.
     - The top's global route overflow (run 41). No check reads the leaf
       nets' layers.
   * - R55
     - The rule takes cells by master, not by role. ``BUFx4`` is also the
       leaf buffer and the macro clock buffer (732 of 1,072 ``BUFx4`` clock
       drivers are pads), and the pipes' feed buffers (``BUFx12f``) are not
       listed: ``clock_block_u_pipe0`` stands 0.49 um from ``u_pipe0``'s row
       end and is sign-off's worst VDD point (0.727%).
     - moderate
     - None in release 1.2.1, which meets the drop limit. Selecting by the
       clock tree's names, the pipes' feed buffers included, is listed in
       the README.
     - Sign-off's ir check of run 41.
   * - R56
     - The configuration's reason for listing the pads and gates, a gate's
       pads at a channel row end reading 1.08% on VSS, stood in no record.
     - moderate
     - Run record 017 gives the trial that showed it.
     - Run record 017, The ECO's clock cells.
   * - R57
     - R46 credits the single route for the cured clock slew, but the 65 um
       hops came in with it.
     - minor
     - R46 says that the cause was not isolated.
     - The clock slew row of runs 40 and 41 (46.7 ps).
   * - R58
     - Nothing keeps the row-end rule off the SRAMs' clock gates, which
       must stand beside the macro's clock pin. In this floorplan all 16
       store gates stand 8 to 208 um from a row end and were not moved.
     - minor
     - None, since no such gate moves here; listed in the README.
     - Sign-off's setup on the store's read paths (run 41).
   * - R59
     - With 584 moved cells in the input reference's avoid list, trunk
       buffers that every top register shares among them, no register is
       free of them, and the rule falls back to the fewest moved cells
       (15 for ``u_dispatch.u_link.edge_data_q[17]``).
     - moderate
     - None in release 1.2.1. The count should stop where the candidates'
       clock paths part, and the log should print it; listed in the README.
     - Flat timing on sign-off's extraction (runs 40 and 41), which shows
       only the net effect: the flow reads the link inputs' hold 1.9 and
       3.5 ps above flat timing.
   * - R60
     - The 10 ps bound on the flat reference tests the chosen register, up
       to 2 ps farther than the nearest, over terms that the input shifts
       already cancel, and its value is derived nowhere. The recorded
       offsets are 0.4 to 1.4 ps.
     - minor
     - None in release 1.2.1; listed in the README.
     - None.
   * - R61
     - The ECO repairs timing on the wires from before its 584 moves, with
       estimates for the moved nets, and routes them only at the end.
     - minor
     - None needed: the ECO's estimate (setup +12.2 ps, hold +11.3 ps)
       matches sign-off's (+12.3 and +11.0 ps).
     - The ECO log and sign-off of run 41.
   * - R62
     - The rewritten row-end rule sent the cells that stood at an aim to the
       place that the moved driver left, listed drivers included. In a
       7.5 um channel piece the allowed place of a ``BUFx4`` is 1.1 um wide,
       so a driver already standing there was pushed toward the end: 12
       listed drivers ended within 1.5 um of a macro's row end, and
       sign-off's worst VSS point (0.883%) was such a pad.
     - serious
     - Every listed driver of a piece is planned, and none is displaced
       (commit c04ad53). Two remain within 1.5 um, the two ``BUFx24`` of one
       short piece, which the log names.
     - The ECO log and sign-off's ir check of the release 1.3 record
       (run record 018).
   * - R63
     - The short piece's fit test ignored its two end caps, so a group
       within 0.2 um of the piece's length passed it, and a driver that
       then did not fit stayed held as moved while its neighbours were
       placed over its old place.
     - minor
     - A piece whose drivers do not fit between its taps keeps them all.
     - The ECO's placement check, which stops the run on any overlap. No
       piece of the release 1.3 layout reaches the case.
   * - R64
     - The interface said that the snapshot reads zero only after both
       resets were low together. Each reset reaches the snapshot through
       its synchronizer, so a fabric reset that falls within about two
       ``fabric_clk`` cycles after a core reset ends clears it too
       (simulated: a 4-edge core reset ending 1.5 ns before the fabric
       reset falls).
     - minor
     - The snapshot is also cleared at a fabric reset while no snapshot has
       been accepted since the last core reset (a flag in the fabric
       domain), which takes that window into one rule: a fabric reset before
       the first snapshot after a core reset clears it, one after keeps it.
       The interface and the plan state the rule.
     - Testbench run "malformed", which powers up with the core reset first
       and starts the fabric reset about four ``fabric_clk`` cycles after
       ``core_rst_n`` rises (9 ns in the run at 500 MHz).
