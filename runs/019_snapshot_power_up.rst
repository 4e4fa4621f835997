Runs 54 to 57: release 1.3.1, the status snapshot at power-up
==============================================================

Release 1.3 cleared the status snapshot only at a ``fabric_clk`` edge where
both registered resets were asserted. At a power-up where the fabric domain
runs before its first reset, the core reset comes first and the fabric
reset falls 4 to 6 ``fabric_clk`` cycles after the core reset ends, the
fabric domain's registered copy of the core reset has already risen (about
three fabric edges after ``core_rst_n``), while the first snapshot after the
core reset crosses about eight fabric edges after it. The fabric reset
cuts that snapshot's pull, no edge sees both resets asserted, and the reads
after the fabric reset return the snapshot register's power-up contents.
The specification's testbench now powers up so in its ``malformed`` run and
reads ``GRID_ERRORS``, ``PART_ERRORS`` and ``STATUS`` at once after the
fabric reset. This record covers the fix, the layout, the recorded sign-off
(runs 54 and 55) and the release run (runs 56 and 57).

Fix
---

A flag in the fabric domain, ``snapshot_seen_q`` in ``fie_cfg_cdc``, is
cleared while the registered copy of the core reset is asserted and set when
a snapshot is accepted. The snapshot is cleared at a ``fabric_clk`` edge
where the registered fabric reset is asserted and either the registered core
reset is asserted or the flag is low. A fabric reset after the first
snapshot that follows a core reset keeps the last snapshot, as before, and
so does a core reset alone. The flag has a clock gate of its own, enabled by
the accept or the asserted core reset, as every register bank of the design
(commit b7049a5). The interface (Resets), the plan (Resets), the integration
notes and review finding R64 state the rule.

The testbench, run at RTL by the simulator with the design four-state and
with the design's registers started two-state:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - commit dcdc15f (release 1.3)
     - commit b7049a5
   * - ``malformed``, four-state
     - FAIL, "read of 018 gave 0000xxxx"
     - PASS
   * - ``malformed``, all ones
     - FAIL, "read of 018 gave 0000ffff", "read of 01c gave 00ffffff"
     - PASS
   * - ``malformed``, random start 1
     - FAIL, "read of 018 gave 0000b971"
     - PASS
   * - ``malformed``, random start 2
     - PASS (the start draws zeros where it counts)
     - PASS
   * - ``malformed``, random starts 3 and 4, all zeros
     - not run
     - PASS
   * - the other nine runs, four-state
     - not run
     - PASS

A probe of the ``core_reset`` run read the first accept after the core
reset 16 ns (eight ``fabric_clk`` cycles) after ``core_rst_n`` rose, the
figure that the interface gives.

Layout
------

The change adds one register, one clock gate and the clear's gates to the
top; the pipe's RTL and constraints are unchanged, and its recorded figures
in ``runs/signoff.csv`` are those of release 1.3. The top was laid out anew
from its sources rather than by an ECO on the release 1.3 database, and no
ECO script or patch was written for the fix. The layout's ECO stage, which
is part of the flow, ran as in every build:

.. code-block:: text

   ECO: routed, setup WNS -4.5 ps, TNS -8.1 ps, hold WNS -12.6 ps (fast -12.6 ps)
   ECO: 660 clock buffers moved toward the middle of their rows
   ECO: 129 registers that capture link inputs, and 887 buffers before them, now SLVT
   ECO: repaired, changed nets estimated, setup WNS 6.0 ps, TNS 0.0 ps, hold WNS 11.7 ps (fast 11.7 ps)
   ECO: 7 listed clock drivers stand within 1.5 um of a row end beside a macro: ...

Sign-off
--------

The recorded run started from a fresh clone of commit b7049a5 with an empty
build folder beside the specification's lock. ``make signoff
SIGNOFF_FLAGS=--record`` built both levels to GDS and passed 15 of its 15
steps in 49 minutes:

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 704 s
   SIGNOFF PASS fie_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      20 of 20 items passed, 604 s
   SIGNOFF PASS starling_fie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clock slew: 18 passed, 0 failed
   check_targets: 15 passed, 0 failed
   port window: 18.3 ps
   15 passed, 0 failed

Flat timing on sign-off's extraction meets setup and hold in all twelve mode
and corner runs, +10.1 ps of setup at SS aged (``grid_ready``) and +6.0 ps of
hold at FF in ``shift_aged`` (a scan input in ``u_pipe3``; +6.9 ps in
``func_aged`` at the grid inputs) at worst.

The figures, release 1.3 (runs 50 and 51) against this record (runs 54 and
55), setup at SS aged and hold at FF aged:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 1.3
     - 1.3.1
   * - pipe setup, hold (ps)
     - +22.5, +11.3
     - +22.5, +11.3
   * - top setup, hold (ps)
     - +15.2, +10.8
     - +8.0, +10.2
   * - flat setup, hold (ps)
     - +12.8, +4.8
     - +10.1, +6.0
   * - grid link's window (ps)
     - 26.1
     - 18.3
   * - top drop, VDD and VSS
     - 0.659%, 0.856%
     - 0.801%, 0.971%
   * - worst clock pin at SS (ps)
     - 45.4
     - 41.0
   * - top global route overflow
     - 54
     - 292
   * - top cell area (um2)
     - 5,056
     - 5,053
   * - top synthesized cells
     - 15,598
     - 15,614
   * - top SLVT share
     - 16.4%
     - 20.1%
   * - block power (mW)
     - 205.2
     - 205.6
   * - energy a particle (pJ)
     - 3,176
     - 3,182
   * - block leakage at SS (mW)
     - 8.62
     - 8.70
   * - top's padded latency, mean at SS aged (ps)
     - 524.7
     - 539.8
   * - top balance pads
     - 628
     - 799

The new netlist gave a different placement, and most of the top's figures
moved, each within its limit. The top's worst setup is now at the grid
inputs (+8.0 ps at ``u_grid_rx.u_link.edge_data_q[56]``). The ECO set the
129 registers that capture link inputs and the 887 buffers before them to
SLVT, which lifts the top's SLVT share to 20.1% (block 17.9%, at most 25%). The grid link's window narrowed
from 26.1 to 18.3 ps (setup +8.4 ps at SS, hold +9.9 ps at FF). The VSS
drop of 0.971% is worst at the east end of a row at x = 240 um, y = 62 um,
beside ``u_pipe3``, where the pipe's clock feed buffer
``clock_block_u_pipe3`` stands: the ECO's row-end rule does not list the
feed buffers (review finding R54). The global route's overflow of 292 is
over the adjusted capacity, and the router reported free tracks at every
such edge; detailed routing ended with no violation.

Release
-------

The release run started from a fresh clone of commit 1126dff beside the
specification's lock. ``make signoff`` with the release bars passed 15 of
its 15 steps in 51 minutes, and ``make handoff`` from the same clone wrote
every hand-off view with no VIOLATED row in the timing summaries:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fie_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS starling_fie: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   15 passed, 0 failed

Both levels' routed DEFs are byte for byte those of the record, and flat
timing, the clock slew row, the target check and the grid link's window
gave the record's figures. The continuous integration (``.ci/run`` on a
clean clone of 1126dff with an empty home folder, four threads) passed 18 of
18 steps in 19 minutes.

Not done
--------

- The ECO's row-end rule still takes cells by master and leaves the pipes'
  feed buffers where they are (R54, R55, R58 to R61); seven listed drivers
  stand within 1.5 um of a row end, and the top's worst VSS drop stands at a
  feed buffer.
- At a power-up where the core reset comes first and the fabric reset
  falls more than about eight ``fabric_clk`` cycles after it ends, the
  core's configuration pull completes before the fabric's first reset and
  takes the committed copy's power-up contents, which the core keeps
  through the fabric reset until the next commit, as the interface says of
  a fabric reset (Resets). A simulation probe that held ``fabric_rst_n``
  high until 30 ns after the core reset ended read the pull's capture as
  all ones. The integration notes' bring-up writes and commits the
  registers after a fabric reset, which replaces that copy; no RTL was
  changed for it.
