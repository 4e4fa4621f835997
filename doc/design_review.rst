Starling-FIE design review
==========================

Before design work, concrete cases were worked through the plan to break it,
and the table lists each fault found with its failing case, the fix made to
the plan and the test or run that covers it. A second review of the plan after
RTL freeze added R12 to R14.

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
