Power of release 1.1.1 and its recovery
=======================================

Release 1.1.1 was signed off without a power figure in its hand-off. Its
sign-off power check runs the testbench's sustained workload on each final
netlist with extracted parasitics at TT: 17,826.37 ns at 1.1 GHz, 1,152
particles. This record breaks that power down (``make power-breakdown``,
``make leakage``, ``make idle-toggles``), derives the levers in the plan
(*Starling-FIE plan*, Power), and gives each lever's figure before and after.

Breakdown at release 1.1.1
--------------------------

Figures in mW from runs 32 (``fie_pipe``) and 33 (``starling_fie``). Sign-off
counts each SRAM at its Liberty power plus the 4 mW of ``macro_mw`` in the
locked limits (`signoff help layout`, power), so an SRAM stands at about
7.1 mW. A level's own logic is ``power_mw`` less 4 mW for each SRAM and, at
the top, less the four pipes at 35.430 mW. Every figure through an SRAM is an
estimate, since its view is typical only.

=================================  =========  =========
class                              pipe       top
=================================  =========  =========
internal                           17.656     56.583
switching                          5.235      4.752
leakage                            0.539      2.203
clock                              3.563      7.320
sequential                         4.193      2.085
combinational                      6.346      4.448
macro (SRAMs and pipes, counted)   21.327     255.402
``power_mw``                       35.430     269.256
own logic                          23.430     63.537
of which the SRAMs' Liberty power  9.327      49.684
of which standard cells            14.103     13.854
=================================  =========  =========

The block took 4,799.85 nJ over the workload, 4,166.5 pJ a particle.

The SRAMs hold 40% of the pipe's own logic and 78% of the top's. The
``fakeram_256x64`` view gives its clock pin 1.345 pJ on each edge whatever
``ce_in`` is, 2.96 mW at 1.1 GHz, and no SRAM clock was gated. In the
workload ``ce_in`` is high in 4.4% of cycles at the particle buffer's SRAM,
52% at each plane ring SRAM and 12.5 to 15.6% at the grid store's SRAMs
(sign-off's activity).

By cell role (mW):

======================================  ==========  ========  =========  =======
role                                    pipe cells  pipe mW   top cells  top mW
======================================  ==========  ========  =========  =======
clock tree drivers and repeaters        1,195       3.437     1,665      7.143
clock gates                             90          0.126     144        0.177
registers                               7,217       4.193     4,994      2.085
hold buffers                            1,433       0.096     4,358      0.570
slew and length repeaters               350         0.041     4,011      0.887
timing repair buffers                   9,573       2.283     8,978      2.255
logic rebuilt by timing repair          2,624       0.512     147        0.014
port buffers                            267         0.013     243        0.052
scan enable and scan out buffers        470         0.018     345        0.000
other logic                             21,566      3.384     9,937      0.670
SRAMs, Liberty power                    3           9.327     16         49.684
======================================  ==========  ========  =========  =======

Of the top's clock tree, 647 ``BUFx4`` balance pads on the clock inputs of
its gates draw 2.39 mW and 190 ``BUFx24`` drivers (trunk, taps, gate buffers
and branches) 2.80 mW. The pipe's 227 pads sit below its gates and draw
0.31 mW. The registers' internal power is mostly their clock pins'; the
breakdown does not split it, since that needs each clock pin's slew.

Leakage by flavor at TT (mW), from sign-off's instance file:

==========  ======  ======
flavor      pipe    top
==========  ======  ======
SLVT        0.1383  0.1322
LVT         0.0098  0.0038
RVT         0.0039  0.0042
SRAMs       0.3867  2.0624
==========  ======  ======

Leakage by corner (mW), the project's own figures from timer sessions on
sign-off's netlists and extraction, fresh, with each pin's state from the
workload. The kit's SS files are at 100 C and 0.63 V, FF at 0 C and 0.77 V.
The SRAM has one view (25 C), so its 0.129 mW is the same estimate at every
corner. At TT the sessions give sign-off's figures exactly.

=======================  ======  ======  ======
level                    SS      FF      TT
=======================  ======  ======  ======
``fie_pipe``             1.442   0.480   0.539
``starling_fie`` alone   3.017   2.149   2.203
block (top and 4 pipes)  8.785   4.070   4.358
=======================  ======  ======  ======

At SS 100 C SLVT cells give 0.91 mW of the pipe's and 0.86 mW of the top's
leakage, and the clock network 0.41 mW at each level.

The top's buffers and inverters by the step that inserted them:

======================  ======  ============  ======
step                    cells   area (um2)    mW
======================  ======  ============  ======
synthesis               3,685   171.61        0.165
clock tree and balance  1,665   295.68        7.143
timing repair           8,994   886.99        2.257
hold repair             3,466   285.35        0.419
slew and length repair  3,974   397.25        0.885
ports                   243     20.05         0.052
scan                    345     37.19         0.000
timing ECO              929     70.41         0.152
======================  ======  ============  ======

Clock gating: every register of the pipe and 4,980 of the top's 4,994 are
behind a clock gate. The gates are open in 26.7% (pipe) and 19.0% (top) of
cycles, weighted by their registers. The lane's stage gates and the plane
ring's history gate are open in 94% of cycles, the slots' accumulator gates
in 11.9% and their parameter gates in 0.2%.

Buses that toggle while their valid is low (RTL, the workload's window of
16,384 cycles): every link between the top and the pipes and the force link
toggle only with their valid. The particle link's edge register loads the
testbench's idle data (82.8% of its toggles fall in idle cycles), the grid
link's 9.7%. Both registers draw 0.23 mW together, mostly at their clock
pins. The plane reader's tail register moves in 81% of its toggles while
invalid, 0.5 bit a cycle. The packer's SRAM select mux follows the last
SRAM's output (25% of its toggles idle), which a register behind it stops.

Levers
------

The plan derives each lever's share (*Starling-FIE plan*, Power). Gating the
SRAMs' clocks was the one lever that the breakdown called for: each SRAM's
wrapper clocks the macro through a clock gate enabled by its chip enable.
Balanced like any other gate, the store's SRAMs would have clocked 122 ps
later and its read paths lost up to 123 ps of setup (review finding R37), so
the clock tree puts a gate of macros beside the macro's pin at the trunk's
leaf level, where the macro's own buffer stood, and the balance leaves it
unpadded. The clock tree stage's log shows it for each SRAM:

.. code-block:: text

   Clock tree: u_grid_store.g_sram[5].u_sram.u_clock_gate.u_icg clocks 1 macro at the leaf level
   Clock balance: u_grid_store.g_sram[5].u_sram.u_clock_gate.u_icg clocks macros only and stays unpadded

The lever shows first in sign-off's power check, since only the workload's
activity tells a closed gate. Figures in mW, release 1.1.1 (runs 32 and 33)
against release 1.2 (runs 36 and 37):

=================================  ==========  ==========  =========  =========
figure                             pipe 1.1.1  pipe 1.2    top 1.1.1  top 1.2
=================================  ==========  ==========  =========  =========
SRAMs' Liberty power               9.327       3.625       49.684     8.914
clock tree drivers and repeaters   3.437       3.586       7.143      7.676
clock cells at the clock tree      1,285       1,448       1,809      2,060
=================================  ==========  ==========  =========  =========

The SRAMs now take 39% (pipe) and 18% (top) of their former power, close to
the chip enable's duty plus the leakage, which stays. The clock tree grew by
163 cells in the pipe and 251 at the top. The pipe's synthesis with the gates came out
different (31,666 cells against 31,403), and its slot parameter gates,
which clock registers spread over most of the pipe, now need repeaters: the
pipe's latest branch arrives at 330.6 ps at the clock tree stage against
303.1 ps, and its mean latency is 318.3 ps against 292.8 ps. The top
balances its registers to the pipes' latency, so it pads to 502.7 ps
against 479.3 ps, with 820 pads against 654.

Delay cells as balance pads were tried and dropped (review finding R42). On
a trial pipe the ``HB2xp67`` pads overshot the balance target by 43 ps, and
one driving a gate's whole branch read 68.8 ps of clock slew, which stopped
the clock tree stage. With a ``BUFx4`` driving each branch the pipe still
overshot by 15 ps, and the trial top read -12.2 ps of hold at FF at the
clock tree stage and -20.7 ps at global route, on a grid link register
whose setup was 8.8 ps, with 2,171 hold buffers put in at the clock tree
stage against 1,109.

Closure
-------

The pipe's synthesis with the clock gates gave 30 um\ :sup:`2` more cells,
and the outline script, which sizes the core from the cells, stopped with a
die of 16,869 um\ :sup:`2` over the goal of 16,800. The pipe now keeps
release 1.1.1's core of 2,549 sites, as long as the cells fill it to 54%
within 2 points (54.2% estimated, 53.9% routed).

The pipe's first sign-off of the new netlist failed its electrical check on
three nets, each a full adder's ``SN`` output driving an inverter that timing
repair at global route had sized up after the slew repair:

.. code-block:: text

   fail slew/func_aged/SS: 6 pins over; worst g_lane[0].u_lane._19647_/A 0.1411 ns (at most 0.09)

The pipe has no timing ECO, so global route now mends slew once more after
the timing repair (three buffers).

The top's first sign-off failed its drop analysis at 1.03% on VSS, at a
clock gate's ``BUFx24`` buffer 0.9 um from the end of the row just above a
store SRAM, and its electrical check at ``force_data[125]`` (92 ps), driven by
a ``BUFx2`` hold buffer that the ECO put in after its last slew repair. The
ECO now moves the tree's ``BUFx24`` cells from the ends of rows beside any
macro, the rows just above and below one included (113 cells), and keeps
``BUFx2`` out of that hold repair. Sign-off then read the grid inputs' hold
at +2.6 ps at FF aged with +27.8 ps of setup, 7 ps below the ECO's own
extraction, so the ECO widens hold on the link inputs alone to 15 ps on its
extraction.

Flat timing of the ports
------------------------

Flat timing on sign-off's extraction fails at SS aged: ``grid_ready`` misses
setup by 8.7 ps and two scan outputs by 4.3 and 1.9 ps, and the grid inputs
keep 0.3 ps of hold at FF aged, under the 5 ps that release 1.2 holds to. The
top alone, on the same netlist and extraction, reads ``grid_ready`` at +9.5 ps
and the grid inputs' hold at +6.7 ps. Flat timing counts the port budgets from
a pipe's register, which shares only the way to the clock root with the
top's registers (17.6 ps of reconvergence credit), while the top alone counts
from a top register that shares more of the trunk (24.1 ps). Behind
``ready_q``, ``grid_ready`` keeps three hold buffers (128 ps at SS), whose
hold at FF the ECO's extraction reads at 24.8 ps, under the 25 ps floor at
which it takes one out, and whose setup it reads at 43.8 ps, above the 27 ps
under which it looks at a port path at all.

Four changes were tried, each a whole ECO and sign-off of the top:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - ECO change
     - top setup (ps)
     - top hold (ps)
     - flat setup (ps)
     - flat hold (ps)
     - grid window (ps)
   * - link inputs' hold to 15 ps (kept)
     - +18.6
     - +7.2
     - -8.7
     - +0.3
     - 30.5
   * - link inputs' hold to 22 ps, port paths within 30 ps
     - +17.1
     - +5.4
     - -7.7
     - -0.8
     - 26.0
   * - link inputs' hold to 21 ps at 3 ps of setup margin, port paths within 40 ps
     - +9.9
     - +11.1
     - -27.4
     - +4.1
     - 21.0
   * - link inputs' hold to 18 ps, SLVT buffers before the ready and scan outputs
     - +17.7
     - +5.9
     - -7.8
     - -0.8
     - 27.9

None meets +5 ps flat without narrowing the grid link's window below
release 1.1.1's, so the first stays, and flat timing is listed as open. The
cause is the pipe's clock tree, 25 ps longer at 1.2, against which the top
balances its registers, and the reference register that the port budgets
count from, which chip integration may change (see Grid link window in
``015_fix_release.rst``).

Sign-off
--------

The recorded run started from a fresh clone of commit 8b53ebf with an empty
build folder. ``make signoff SIGNOFF_FLAGS=--record`` built both levels to
GDS and passed 14 of its 15 steps in 65 minutes:

.. code-block:: text

   SIGNOFF PASS fie_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS starling_fie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: flat-timing-signed failed in 136 s
   check_targets: 15 passed, 0 failed

The release run started from a fresh clone of commit 958cf6c with an empty
build folder. ``make signoff`` with the release bars passed 14 of its 15
steps in 65 minutes, runs 38 (``fie_pipe``) and 39 (``starling_fie``) SIGNOFF
PASS with every figure of runs 36 and 37, and flat timing failed as in the
record. ``make handoff`` from the same clone then wrote the hand-off views,
timing summaries, clock wire reports and power summary.

Before and after, release 1.1.1 (runs 32 and 33) against release 1.2 (runs
36 and 37). Power is sign-off's at TT on the workload, leakage at SS and FF
the project's own sessions, buffers and inverters and their area the power
breakdown's count by inserting step, cell area sign-off's, the clock slew the
target check's row, the grid window ``make port-window``, flat timing on
sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - pipe 1.1.1
     - pipe 1.2
     - top 1.1.1
     - top 1.2
   * - power, ``power_mw`` (mW)
     - 35.430
     - 29.883
     - 269.256
     - 206.615
   * - own logic (mW)
     - 23.430
     - 17.883
     - 63.537
     - 23.083
   * - own logic against 1.1.1
     - 
     - -23.7%
     - 
     - -63.7%
   * - internal, switching, leakage (mW)
     - 17.66, 5.24, 0.54
     - 12.14, 5.22, 0.53
     - 56.58, 4.75, 2.20
     - 16.60, 4.26, 2.23
   * - clock, sequential, combinational (mW)
     - 3.56, 4.19, 6.35
     - 3.72, 4.14, 6.40
     - 7.32, 2.09, 4.45
     - 7.87, 2.08, 4.22
   * - SRAMs' Liberty power (mW)
     - 9.327
     - 3.625
     - 49.684
     - 8.914
   * - clock tree drivers and repeaters (mW)
     - 3.437
     - 3.586
     - 7.143
     - 7.676
   * - registers (mW)
     - 4.193
     - 4.145
     - 2.085
     - 2.079
   * - hold buffers (mW)
     - 0.096
     - 0.149
     - 0.570
     - 0.675
   * - timing repair buffers (mW)
     - 2.283
     - 2.313
     - 2.255
     - 2.071
   * - leakage of SLVT, LVT and RVT cells at TT (uW)
     - 138, 10, 4
     - 131, 11, 4
     - 132, 4, 4
     - 157, 4, 4
   * - leakage at SS 100 C and FF 0 C (mW)
     - 1.442, 0.480
     - 1.418, 0.476
     - 3.017, 2.149
     - 3.177, 2.165
   * - block energy a particle (pJ)
     - 
     - 
     - 4,166.5
     - 3,197.2
   * - buffers and inverters
     - 19,204
     - 20,286
     - 23,301
     - 24,257
   * - standard-cell area (um2)
     - 6,524
     - 6,593
     - 4,888
     - 5,029
   * - setup at SS aged (ps)
     - +16.3
     - +14.3
     - +9.4
     - +18.6
   * - hold at FF aged (ps)
     - +11.2
     - +11.4
     - +9.5
     - +7.2
   * - flat setup and hold (ps)
     - 
     - 
     - +14.9, +6.7
     - -8.7, +0.3
   * - worst clock slew at SS (ps)
     - 40.4
     - 41.8
     - 48.8
     - 47.7
   * - grid link window (ps)
     - 
     - 
     - 26.6
     - 30.5
   * - static IR drop, VDD and VSS
     - 0.61%, 0.57%
     - 0.38%, 0.34%
     - 0.75%, 0.76%
     - 0.76%, 0.85%
   * - SLVT share of instances
     - 17.1%
     - 16.0%
     - 17.9%
     - 19.9%
   * - global route overflow
     - 0
     - 0
     - 59
     - 85

The block's power fell from 269.26 to 206.62 mW and its energy a particle by
23.3%. The grid link window of release 1.1.1 reads 26.6 ps with
``make port-window`` (setup +9.6 ps, hold +17.0 ps); run record 015 gave
26.4 ps, taking the setup from sign-off's report and the hold from its own
session. The top's global route overflow rose from 59 to 85, at the same
places, the east store SRAMs' pin edge and the west edge of the force link's
port region; the router leaves no marker.

Not done
--------

- Flat timing of the ports stays open (above).
- The balance pads (``BUFx4``) at the top draw more than at 1.1.1, since the
  pipe's tree is longer. Delay cells in their place were dropped (review
  finding R42); pads after the gate, at the gate's open share, need the
  gate's enable timed against registers clocked later, which broke it
  before (``FIE_CLOCK_PAD_SIDE``).
- Trunk drivers sized to their load, threshold flavors swapped by slack,
  fewer hold buffers at the top and data held while a valid is low were
  derived in the plan at under 2 mW each and not applied.
- The SRAMs count at their Liberty power plus 4 mW each, both estimates,
  since the SRAM views are typical only.
