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
