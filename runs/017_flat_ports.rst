Runs 40 to 45: release 1.2.1, flat timing of the ports
=======================================================

Release 1.2 (commit 958cf6c, runs 36 to 39) left flat timing of the ports
failing on sign-off's extraction: setup at SS aged read -8.7 ps at
``grid_ready`` and -4.3 and -1.9 ps at two scan outputs, and hold at FF aged
+0.3 ps at the grid inputs. Run record 016 gave three causes: the flow
counted the port budgets from another reference than flat timing does, the
pipe's clock tree had grown by 25 ps with the slot parameter gates, and flat
timing's reference, a pipe register, shares only the way to the clock root
with the top's link registers. This record covers release 1.2.1, which closes
flat timing at those causes on release 1.2's outline, locked limits,
testbench and data: the recorded sign-off (runs 40 and 41), the figures of
release 1.2 measured again by the same scripts (runs 42 and 43) and the
release from a fresh clone (runs 44 and 45).

Release 1.2 measured again
--------------------------

Release 1.2's records give neither the pipe's latency at TT and FF, nor the
balance pads' power, nor the clock path that a link register and flat
timing's reference do not share. Commit 958cf6c was therefore built again
from an empty build folder at four threads, and sign-off's parasitics and
power checks were run on it (``signoff run ... --only parasitics,power``,
run 42 for the pipe and run 43 for the top). The rebuild reproduces release
1.2: the pipe's ``power_mw`` is 29.883 mW and the top's own logic 23.083 mW
as in runs 36 and 37, the worst clock pin reads 47.7 ps, and flat timing on
its extraction reads -8.7 ps of setup at SS aged and +0.3 ps of hold at FF
aged, as in the release. This release's scripts (``make clock-slew``, flat
timing's reference file and ``make pipe-cts-latency``'s sessions) then read
the figures that the tables below give for release 1.2.

The flow times the ports as flat timing does
--------------------------------------------

Flat timing counts the port budgets from the mean clock arrival over every
register of the block, the pipes' 28,868 included, and from the register
nearest it, a pipe register. From the clock tree stage on, the flow's
constraints now count from that reference too (``constraints/flat_reference.tcl``,
plan, Flat timing and the flow):

- At the clock tree stage and global route the flat mean is built from each
  pipe's clock pin and the mean latency inside the pipe at that corner
  (``views/fie_pipe_CORNER_aged_clock.txt``, written by the view sessions),
  with the pipes at the top's mean, where the ECO brings them.
- At the ECO the flat mean comes from the routed layout. The ECO first pads
  each pipe's clock feed to the top's mean at SS, one ``BUFx4`` for each
  30 ps (in the recorded build ``u_pipe0`` and ``u_pipe1`` took one pad
  each, at 16.4 and 17.0 ps before the mean of 473.9 ps), reads the
  constraints again, and then repairs.
- Inputs count from the top register whose early and late arrival come
  nearest a pipe register at the flat mean, with the remainder added to the
  input delays (in the recorded ECO
  ``u_dispatch.u_link.edge_data_q[17]``, 1.1 ps off), and never from a
  register behind a clock buffer that the ECO moved, where another lies
  within 2 ps. The constraints stop if the nearest lies more than 10 ps off.
- Outputs count from the pipe clock pin that shares the least of the clock
  path with the port's register, plus the pipe's inner latency: the early
  one at SS for setup and the late one at FF for hold.

The flow's final report writes each link's worst setup at SS and hold at FF
(``build/starling_fie/6_final_ports.txt``). Its figures beside sign-off's
top alone (``make port-window``'s sessions, ``build/flat/port_window/*.links``)
and flat timing (``build/flat/timing/*.reference``), each on its own
extraction, in ps, setup at SS aged and hold at FF aged, recorded build
(runs 40 and 41):

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 12 12 12 12

   * - link
     - flow setup
     - flow hold
     - top setup
     - top hold
     - flat setup
     - flat hold
   * - ``grid_*`` inputs
     - 27.7
     - 9.1
     - 26.1
     - 10.7
     - 30.8
     - 7.2
   * - ``grid_ready``
     - 18.4
     - 22.6
     - 14.6
     - 33.7
     - 14.6
     - 22.8
   * - ``part_*`` inputs
     - 157.6
     - 14.8
     - 156.7
     - 14.8
     - 161.4
     - 11.3
   * - ``part_ready``
     - 45.7
     - 90.0
     - 41.5
     - 101.7
     - 41.5
     - 90.9
   * - ``force_ready``
     - 51.5
     - 21.4
     - 46.4
     - 27.4
     - 51.1
     - 24.0
   * - ``force_valid``, ``force_data``
     - 32.6
     - 32.3
     - 69.6
     - 35.8
     - 33.2
     - 33.9
   * - ``scan_out``
     - 9.7
     - 29.8
     - 17.5
     - 28.9
     - 18.6
     - 28.9

The flow and flat timing now agree within 3 ps but for four figures:

- Scan outputs, setup (flow 9.7, flat 18.6 ps): the top times a scan output
  through the pipe's timing view, whose arcs from the clock pin carry the
  pipe's latest clock path at the late derate, where flat timing follows
  the register's own clock path. The view is the pessimistic side.
- ``grid_ready``, setup (flow 18.4, flat 14.6 ps): the worst path is the
  asynchronous reset's, from ``core_rst_n`` through the ready gating to the
  port, bounded at one period less the output budget. In the flow that
  bound moves with the output's reference shift, so that it stays at one
  period, and the flow reads the same path, from ``core_rst_n``, 3.8 ps
  faster on its own extraction (300.6 against 304.4 ps).
- Grid and particle inputs, setup (27.7 against 30.8 and 157.6 against
  161.4 ps): the flow's input reference is a top register, whose clock
  path shares more of the trunk with the link registers than the pipe
  register does, and the remainder added to the input delays is taken at
  the register's arrival without that sharing. The flow is the pessimistic
  side by 3.1 and 3.8 ps.

Sign-off's top alone counts from a top register near the top's own mean,
whose clock path shares the trunk with the link registers down to
``clock_trunk_3/Y`` (grid inputs) and ``clock_trunk_3_2/Y`` (force link),
where flat timing's shares only the way to ``clock_root/Y``. The force
outputs' worst path there gets 47.5 ps of reconvergence credit for the
shared trunk, which flat timing does not give, hence 69.6 against 33.2 ps.
The inputs read 4.7 ps less setup and 3.5 ps more hold there, from the
other reference register's own arrival. The flat figure is the one
that chip integration reads.

A shorter clock at the pipe
---------------------------

At release 1.2 each slot parameter gate clocked registers spread over most
of the pipe, and the clock tree gave it a gate buffer, two branch levels and
a repeater below the gate, four stages more than any other branch. The
balance padded every other branch to it: the target was 330.6 ps at the
clock tree stage, with 327 pads. The pipe's clock tree now splits a gate
whose registers lie spread into copies, one for each group of at most three
leaf drivers within 40 um (``FIE_CLOCK_GATE_SPLIT``; 20 gates split, 65
copies added in the recorded build), and no branch needs more than the
eight stages that the plan derives for a partition of this size (plan,
Pipe clock latency). The balance target is 273.7 ps, and 115 pads remain.

The pipe's register clock latency, late mean and latest register, aged, in
ps. At the clock tree stage the view sessions of ``make pipe-cts-latency``
on the stage's database with placement estimates (the stage report, at SS
only, reads 327.1 ps at 1.2 and 270.4 ps now); at sign-off the clock slew
sessions on sign-off's netlist and extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - figure
     - 1.2 mean
     - 1.2 latest
     - 1.2.1 mean
     - 1.2.1 latest
   * - clock tree stage, SS
     - 321.3
     - 343.4
     - 264.6
     - 278.1
   * - clock tree stage, TT
     - 252.9
     - 271.9
     - 209.2
     - 220.0
   * - clock tree stage, FF
     - 216.4
     - 234.5
     - 180.1
     - 190.2
   * - sign-off, SS
     - 318.4
     - 336.1
     - 262.7
     - 276.4
   * - sign-off, TT
     - 250.4
     - 266.1
     - 207.8
     - 218.7
   * - sign-off, FF
     - 214.2
     - 229.6
     - 178.8
     - 188.1

The final report's mean at SS, 261.7 ps (262.7 ps on sign-off's
extraction), lies 31.1 ps under release 1.1.1's 292.8 ps and 56.6 ps under
release 1.2's 318.3 ps by the same report. The pipe's clock cells fell from
1,448 to 1,203, its pads' power from 0.416 to 0.101 mW and its clock class
from 3.717 to 3.395 mW.

The top balances every branch to its latest, 500.2 ps at the clock tree
stage against 502.7 ps at 1.2. That branch is now the top's own, the gated
branch of ``u_dispatch.g_pipe_end[1].u_data_gate``, where at 1.2 it was the
pipes' feeds (``clock_block_u_pipe2`` at 502.7 ps): the top's pads fell only from 824 (3.002 mW) to 732 (2.705 mW),
its padded latency at sign-off reads 511.0 ps mean and 563.7 ps latest at
SS aged (1.2: 510.5 and 549.4 ps), and the pipes' feeds are padded up to the
top's mean instead. The clock path that a link register and flat timing's
reference do not share therefore stays as long: both branch at
``clock_root/Y`` at 110.6 ps, and at SS aged the late arrival beyond it is,
for the grid link's capture register and the reference, 401.1 and 405.6 ps
at 1.2 and 379.7 and 411.9 ps now; for ``ready_q``, 421.2 and 405.6 ps at 1.2
and 417.8 and 411.9 ps now. A shorter top tree needs its own latest branch
moved, which this release does not attempt.

The port paths
--------------

``grid_ready``. At 1.2 the worst flat path ran from ``ready_q`` through three
hold buffers (128 ps at SS) to the port, -8.7 ps. On the flat reference the
ECO sees that path short of its setup margin, and takes out the hold buffers
that the routed wires show unneeded (6 in the recorded ECO): ``ready_q`` now
drives the port through one. The worst path at ``grid_ready`` is now the
reset's, at +14.6 ps.

Scan outputs. A pipe's scan output runs on through the top's route to the
block's scan port with no register between, and the pipe's constraints gave
it the whole half cycle. They now leave 75 ps of that for the top's route in
the functional modes (``constraints/fie_pipe.sdc``), where flat timing read
73 ps from a pipe's scan output to the port. Flat setup at SS aged reads
+18.6 ps (1.2: -4.3 ps).

Grid inputs, hold. The grid link's capture registers are aimed 30 ps before
the block's mean (``FIE_CLOCK_BRANCH_EARLY_PS`` on their gate) and the ECO
holds the link inputs to 10 ps on the flat reference. Flat hold at FF aged
reads +7.2 ps (1.2: +0.3 ps), and the window between setup at SS and hold at
FF widens to 36.8 ps (1.2: 30.5 ps).

The ECO's clock cells
---------------------

Since release 1.2 the ECO moves the tree's ``BUFx24`` cells at least 3 um
from a row's end beside a macro, or to the middle of a shorter row, because
a rail's end beside a macro is fed from one side only. A trial of this
release's ECO on an uncommitted state, with ``BUFx24`` alone on the list,
read 1.079% of static drop on VSS in a partial sign-off run (parasitics,
slack, clocks, electrical, power and drop), at a gate's balance pads at the
end of a channel row beside a pipe. Commit 890d8aa puts the balance pads'
``BUFx4`` and the gates on the list and moves every listed cell that drives
a clock net, 584 in the recorded build, and run 41 reads 0.727% on VDD and
0.688% on VSS. A review of the rule found that it does not clear every row
end: two cells aimed at one short row's middle push each other back, and
the pipes' feed buffers are not listed, so both of sign-off's worst points
are cells beside a macro (review findings R53 to R55).

Sign-off
--------

The recorded run started from a fresh clone of commit 890d8aa with an empty
build folder (outside the folder that holds the specification's lock, so
that sign-off's lock check found nothing to compare and stood not
applicable). ``make signoff SIGNOFF_FLAGS=--record`` built both levels to
GDS and passed 15 of its 15 steps in 107 minutes, other runs sharing the
machine for most of it:

.. code-block:: text

   SIGNOFF PASS fie_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS starling_fie: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: flat-timing-signed passed in 203 s
   check_targets: 15 passed, 0 failed
   port window: 36.8 ps
   15 passed, 0 failed

The release run started from a fresh clone of commit 7261be4 with an empty
build folder, beside the specification's lock. ``make signoff`` with the
release bars passed 15 of its 15 steps in 114 minutes, the continuous
integration's checks sharing the machine for the first half hour:

.. code-block:: text

   SIGNOFF PASS fie_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS starling_fie: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   port window: 36.8 ps
   15 passed, 0 failed

Both levels' routed DEFs are byte for byte those of the record, and flat
timing, the clock slew row and the target check gave the record's figures.
``make handoff`` from the same clone then wrote every hand-off view, the
timing summaries with no VIOLATED row, the clock wire reports and the power
summary.

Flat timing on sign-off's extraction, all twelve mode and corner runs, setup
and hold WNS in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 10 16 16 16 16

   * - mode
     - corner
     - 1.2 setup
     - 1.2 hold
     - 1.2.1 setup
     - 1.2.1 hold
   * - ``func_fresh``
     - SS
     - +25.0
     - +32.1
     - +29.3
     - +30.3
   * - ``func_fresh``
     - TT
     - +105.9
     - +19.8
     - +98.1
     - +18.0
   * - ``func_fresh``
     - FF
     - +143.1
     - +12.0
     - +133.8
     - +11.3
   * - ``func_aged``
     - SS
     - -8.7
     - +18.4
     - +14.6
     - +27.9
   * - ``func_aged``
     - TT
     - +77.8
     - +7.5
     - +87.4
     - +14.0
   * - ``func_aged``
     - FF
     - +124.8
     - +0.3
     - +125.1
     - +7.2
   * - ``shift_fresh``
     - SS
     - +719.9
     - +32.1
     - +732.2
     - +30.3
   * - ``shift_fresh``
     - TT
     - +787.3
     - +19.8
     - +795.1
     - +18.0
   * - ``shift_fresh``
     - FF
     - +823.1
     - +12.0
     - +829.8
     - +11.3
   * - ``shift_aged``
     - SS
     - +710.5
     - +18.4
     - +723.7
     - +27.9
   * - ``shift_aged``
     - TT
     - +781.2
     - +7.5
     - +789.6
     - +14.0
   * - ``shift_aged``
     - FF
     - +818.8
     - +0.3
     - +825.9
     - +7.2

Release 1.2's column is the rebuild of runs 42 and 43, whose worst figures
equal the release's.

Before and after
----------------

Release 1.2 (runs 36 and 37, and runs 42 and 43 where marked) against release
1.2.1 (runs 40 and 41). Power is sign-off's at TT on the workload, leakage at
SS and FF the project's own sessions, the pads and their power the power
breakdown's role (for 1.2 summed over the same names from sign-off's
instance power file of runs 42 and 43), latency the clock slew sessions at
SS aged, the clock slew the target check's row, the grid window ``make
port-window``, flat timing on sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - pipe 1.2
     - pipe 1.2.1
     - top 1.2
     - top 1.2.1
   * - setup at SS aged (ps)
     - +14.3
     - +22.5
     - +18.6
     - +12.3
   * - hold at FF aged (ps)
     - +11.4
     - +11.3
     - +7.2
     - +11.0
   * - flat setup, hold (ps)
     - 
     - 
     - -8.7, +0.3
     - +14.6, +7.2
   * - grid link window (ps)
     - 
     - 
     - 30.5
     - 36.8 (setup +26.1, hold +10.7)
   * - clock latency at SS aged, mean and latest (ps, runs 42 and 43 for 1.2)
     - 318.4, 336.1
     - 262.7, 276.4
     - 510.5, 549.4
     - 511.0, 563.7
   * - balance pads (runs 42 and 43 for 1.2)
     - 327
     - 115
     - 824
     - 732
   * - balance pads' power (mW, runs 42 and 43 for 1.2)
     - 0.416
     - 0.101
     - 3.002
     - 2.705
   * - clock tree drivers, repeaters and pads (mW)
     - 3.586
     - 3.159
     - 7.676
     - 7.614
   * - clock class (mW)
     - 3.717
     - 3.395
     - 7.871
     - 7.813
   * - power, ``power_mw`` (mW)
     - 29.883
     - 29.496
     - 206.615
     - 204.944
   * - own logic (mW)
     - 17.883
     - 17.496
     - 23.083
     - 22.962
   * - leakage at SS 100 C and FF 0 C (mW)
     - 1.418, 0.476
     - 1.389, 0.476
     - 3.177, 2.165
     - 3.041, 2.151
   * - block energy a particle (pJ)
     - 
     - 
     - 3,197.2
     - 3,171.4
   * - worst clock slew (ps)
     - 41.8
     - 39.3
     - 47.7
     - 46.7
   * - static IR drop, VDD and VSS
     - 0.38%, 0.34%
     - 0.69%, 0.59%
     - 0.76%, 0.85%
     - 0.73%, 0.69%
   * - SLVT share of instances
     - 16.0%
     - 17.4%
     - 19.9%
     - 16.9%
   * - global route overflow
     - 0
     - 0
     - 85
     - 68

The block's SLVT share is 17.3% (1.2: 16.7%) and its drop 1.42% on VDD and
1.28% on VSS together (1.2: 1.14% and 1.19%), within the 2%. The pipe's drop
rose from 0.38% to 0.69% on VDD, within its 1%. Its worst point is now the
trunk node ``clock_trunk_0`` (26.6, 26.7 um), a ``BUFx24`` in the south-west
quarter; the cause was not analysed further. The top's setup fell from
+18.6 to +12.3 ps: its worst path now runs from ``scan_in[0]`` to a scan
flop's ``SI`` in the functional mode, whose input budget the flow counts
from the flat reference, and +12.3 ps lies above the +5 ps that each level
holds.

Not done
--------

- The top's padded latency stays at about 511 ps, since its own latest
  branch now sets the balance target; the clock path that a link register
  and the flat reference do not share is as long as at 1.2 (above).
- The views' register count takes in the pipe's three SRAM clock pins (7,220
  against 7,217 registers), which moves the flat reference's mean by under
  0.1 ps.
- The recorded run's lock check stood not applicable (above); the release
  run compares the lock.
- The ECO's row-end rule leaves some clock cells at row ends beside macros
  and holds moved leaf nets to the trunk layers (review findings R53 to
  R55, R58 to R60). The drop and the overflow meet their limits, and the
  rule was not changed in this release.
