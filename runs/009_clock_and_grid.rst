Runs 12 to 15: SLVT clock network, the top's power grid, sign-off of both levels
================================================================================

Two items stayed open after run 11b (``runs/008_top_signoff.rst``): setup of
the grid link's input registers at SS aged, and the top's IR drop. Both
changes below are in the committed flow.

Clock network in SLVT (commit f8230d5)
--------------------------------------

The grid link's input registers take their budget from the mean clock
arrival, and the aged derates over that latency took 88 ps of setup and 58 ps
of hold at 540 ps (``runs/006_top_closure.rst``). A trace of the routed pipe
at SS showed where the pipe's 348 ps went: 155 ps from its clock pin to the
clock gates (pin buffer, root and two trunk levels), and about 200 ps from a
gate through its branch, driver and leaf levels, with the short branches
padded to the deepest (a slot's parameter gate over 122 registers). Every
buffer and gate of the clock network is now SLVT (``flow/clock.mk``, which
only the clock tree stage hashes).

.. list-table::
   :header-rows: 1

   * - figure (final report, SS)
     - run 9
     - run 12
   * - pipe mean clock arrival
     - 348.0 ps
     - 295.4 ps
   * - pipe setup WNS, hold WNS at FF
     - +13.3 ps, +7.5 ps
     - +18.1 ps, +10.0 ps
   * - pipe clock network slew
     - 47.9 ps
     - 46.7 ps
   * - top balance target (pipes' pins plus their latency)
     - 553 ps
     - 485.7 ps

The pipe's rebuild started from synthesis, because its netlist predated the
assertion change of commit 9c4c6ff; synthesis gave the same 31,403 cells.

Top power grid (commit a3d2493)
-------------------------------

The current file of run 11b's drop analysis showed three causes:

- The analysis draws a pipe's current into each of its M6 pins at the pin's
  middle. Over the west pipes that middle lay 8.4 um from the nearest stack
  to M9, and 1.2 mA on each pin crossed 8.4 um of M6 (14.3 mV, 2.04%). The
  SRAMs' middles lay 8.2 um from theirs (8.9 mV).
- A stack from M6 to M9 cannot pass an M8 strap of the other net. The M8
  straps stood over every fourth M6 strap of the other net, whose stacks were
  left out (0 stacks on the channel's VDD strap at y = 138.057 um).
- The row pieces that the port regions cut off at the west and east ends of
  the channel had no M1-M2 via array, so their port registers and hold
  buffers drew their current along M1 from the next piece (13.3 mV).

``flow/starling_fie/pdn.tcl`` now finds the pipes' pin middles and puts a
VSS strap just west and a VDD strap just east of each, 0.5 um away, at the
pitch between 16 and 24 um that brings the SRAMs' middles nearest to a pair
(17.02 um, at most 1.51 um); it adds a pair at each end of the core, and
lays M8 in the band of each 5.4 um that no M6 strap or pin of either net
crosses. ``flow/starling_fie/pdn_rails.tcl`` adds the missing M1-M2 arrays
(66 row pieces), built like the generator's own. A trial of the grid alone on
the placed top, with run 11b's instance powers and the router's own drop
analysis, went from 1.44%/1.40% to 0.72%/0.70%.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11b
     - run 12 (pipe, whole)
     - run 13 (top, no DRC)
   * - setup WNS at SS aged
     - -10.6 ps
     - +22.9 ps
     - +1.1 ps
   * - hold WNS (FF aged)
     - +0.6 ps
     - +9.9 ps
     - +0.5 ps
   * - IR drop VDD, VSS
     - 2.04%, 1.93%
     - 0.87%, 0.52%
     - 0.65%, 0.69%
   * - top clock arrival at SS aged (sign-off)
     - about 540 ps
     - n/a
     - 438 ps
   * - verdict
     - FAIL (slack, ir)
     - SIGNOFF PASS
     - every check run passes; the pending rows of setup and IR were removed

Run 12 is ``signoff run signoff/fie_pipe.toml -j 6 --record`` (42 min); its
excerpt is ``signoff/reports/fie_pipe.txt``. Run 13 ran every check but
DRC and the source checks (28 min at 8 cores); its levels check failed only
because the pipe's own run had not yet judged the new pipe GDS when it
started.

Flat timing and targets on run 13
---------------------------------

``make flat-timing FLAT_SPEF_FROM=signoff FLAT_TOP_SIGNOFF=build/signoff/top_partial``
(2 min 49 s) passed all 12 mode and corner runs: setup +3.1 ps at SS in
func_aged and at least +33.2 ps elsewhere in the functional modes; hold +2.4 ps
at FF aged and +11.6 ps at FF fresh. ``make check-targets`` passed 14 of 14:
aspect 1.500:1, channels 10.85 um, pipe utilization 53.7%, SLVT 19.2% in the
pipe, 15.0% at the top and 18.6% over the block (the SLVT clock network and
the repairs that now pick SLVT more often), trunks 99.4% on M5-M6 and 97.0% on
M6-M7, and IR 1.52% on VDD and 1.21% on VSS over both levels.

Run 14: the top's first whole sign-off
--------------------------------------

``signoff run signoff/starling_fie.toml -j 10 --record`` at commit 589d4b0
(54 min; the DRC deck ran on 250 of the die's 1,247 windows)
ended SIGNOFF OPEN: every check passed but DRC, with the same setup, hold and
IR figures as run 13, mutants 28 of 30 and 17 of 20, and levels passing now
that the pipe's own run had judged its GDS. The deck failed two rules that
stock blocks do not break, both in the grid's stacks from M6 to M9:

.. code-block:: text

   fail rule/M7.W.2: 593 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 6439 of 'Min. spacing between V6 : 45nm'

Each stack put wide V6 bars 34 nm apart on one M7 pad as wide as the M9 strap
(1.6 um). The other 102,729 markers lie in 16 rules that stock blocks break
too.

Via stacks from M6 to M9
------------------------

The flow's own KLayout deck, run on windows clipped from a scratch grid on the
floorplan (markers on a window's edge are clipping artefacts), showed the
choice:

.. list-table::
   :header-rows: 1

   * - stack
     - judged rules left in two windows
   * - as run 14 (wide bars at a pitch of 0.114 um)
     - M7.W.2, V6.S.1-2-3
   * - cut pitch 0.34 x 0.08 um
     - M7.W.2
   * - wide bars, each on an M7 pad of its own (pitch 0.34)
     - M7.W.5 (pads 32 nm tall)
   * - square cuts, each on an M7 pad of its own, pitch 0.08 or 0.096
     - M7.S.2 (pads closer than 40 nm)
   * - square cuts, each on an M7 pad of its own, pitch 0.112
     - none

The grid now takes the last (``-split_cuts {M7 0.112}``, with the wide-bar
rules left out): 27 cuts of V6 and V7 a crossing instead of 15 bars. The
grid's own drop analysis on the placed top read 0.77%/0.74%, against
0.72%/0.70% for run 13's stacks.

Run 15: the rebuilt top
-----------------------

The top rebuilt with the new stacks came out of routing with the grid link's
window closed again (final report, flow constraints at SS: setup -3.7 ps on a
pipe's scan output, -3.2 ps on ``grid_data[37]``; hold -0.7 ps at FF), and
the ECO's repair could mend neither. Three changes followed, each judged on
the flow's final report:

- The scan pins of the north pipes' chains moved to the north edge
  (``flow/starling_fie/pins.tcl``). The way from ``u_pipe1`` to
  ``scan_out[11]`` at the south edge was 236 um under four BUFx12f repeaters,
  and the ECO found no better buffering; holding those nets to M6-M7 made the
  miss 5.4 ps.
- The ECO gives the registers that capture the link inputs, and the 923
  buffers before them, the SLVT flavour of their cells, and mends hold with
  SLVT cells alone. The SLVT scan flop's setup at SS is 8 to 10 ps shorter;
  an SLVT buffer's delay at SS is 1.65 to 1.75 times that at FF, against 1.85
  to 1.95 for RVT, so each ps of hold at FF costs less setup at SS.
- The ECO's repair runs at a higher price of period against area
  (``tools/eco/repair.tcl``).

.. list-table::
   :header-rows: 1

   * - final report (flow constraints)
     - after routing
     - after the ECO
   * - setup WNS at SS
     - -3.1 ps
     - +33.7 ps
   * - hold WNS at FF
     - -6.4 ps
     - +4.2 ps

``signoff run signoff/starling_fie.toml -j 12 --record`` at commit 4523cf6
(44 min) gave **SIGNOFF PASS**, 29 checks, with the pending list empty:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - setup WNS at SS aged
     - +1.1 ps
     - +36.8 ps
   * - hold WNS at FF aged, fresh
     - +0.5 ps
     - +2.2 ps, +5.0 ps
   * - IR drop VDD, VSS
     - 0.65%, 0.69%
     - 0.69%, 0.74%
   * - judged DRC markers (250 of 1,247 windows)
     - 7,032 in two rules
     - none; 90,014 in 15 rules that stock blocks break too
   * - mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - verdict
     - OPEN (drc)
     - SIGNOFF PASS

On run 15's extraction, flat timing (``make flat-timing-signed``) passed all
12 mode and corner runs, with setup +22.7 ps at SS aged and hold +4.0 ps at
FF aged, and the target check passed 14 of 14: SLVT 19.2% in the pipe, 17.1%
at the top and 18.9% over the block, the top's trunk 96.8% on M6-M7, and IR
1.56% on VDD and 1.26% on VSS over both levels. The scan shift passed through
all 25 chains of the routed netlists, and ``make handoff`` wrote the views of
this layout.

The hold margin of the grid link's inputs stays small (+2.2 ps at FF aged in
sign-off, +4.0 ps flat). A shorter trunk in the pipe, from its clock pin to
its clock gates, would widen their window; it was not tried.
