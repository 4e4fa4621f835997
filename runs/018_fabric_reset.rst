Runs 46 to 53: release 1.3, fabric reset and scan_en hold
=========================================================

Release 1.2.1 had three faults. After a fabric reset alone the error
counters and ``STATUS`` read zero for about six fabric cycles, because the
fabric reset cleared the status snapshot. An address phase that the slave
took at the first edge of a fabric reset started an ERROR response whose
first cycle reached ``ahb_hresp`` while ``fabric_rst_n`` was low. And the
hold of ``scan_en`` at the ``fabric_clk`` registers and clock gates was timed
in no mode. The specification's testbench now tests the two RTL faults: its
``malformed`` run failed with "read of 018 gave 00000000" and its
``fabric_reset`` run with "fabric reset asserted: first ERROR cycle to the
transfer to 014". This record covers the fixes, the layout that they needed,
the recorded sign-off (runs 50 and 51) and the release run (runs 52 and 53).

Fixes
-----

- The snapshot is cleared only at a ``fabric_clk`` edge where both
  registered resets are asserted, as at power-up. A third ``fie_reset_sync``
  brings ``core_rst_n`` into the fabric domain, with a registered copy
  behind a clock gate, the structure of the two existing resets, and the
  crossing entries name it (commit 4602667).
- ``ahb_hresp`` is gated by the asynchronously asserted fabric reset, as
  ``ahb_hreadyout`` is. The other outputs were checked: the ready outputs
  and ``force_valid`` already have the gate, and ``ahb_hrdata`` is read only
  with ``ahb_hreadyout`` high (commit 4602667).
- The shift modes and the flow give ``scan_en`` an added minimum input delay
  of 0 against ``fabric_clk``, with no maximum, so its hold is timed at the
  ``fabric_clk`` registers and clock gates and the flow repairs it (commit
  d47ee08).

The testbench passes 14 of 14 runs at both levels, and the continuous
integration (``.ci/run`` on a clean clone of d47ee08) passed 18 of 18 steps.
On sign-off's extraction of the recorded layout the worst hold from
``scan_en`` to a ``fabric_clk`` end point is +116.7 ps at FF in
``shift_aged`` and +121.0 ps in ``shift_fresh``, at
``u_cfg_cdc.snapshot_capture_q[45]/SE`` (``report_checks -path_delay min
-from [get_ports scan_en] -to [get_clocks fabric_clk]`` on sign-off's
database and FF parasitics).

First layout
------------

The pipe's RTL and constraints are unchanged, and every pipe run below
rebuilt the pipe byte for byte as release 1.2.1 (SIGNOFF PASS, +22.5 ps of
setup, +11.3 ps of hold). The top, laid out from commit d47ee08 in a record
run from a fresh clone, failed sign-off (run 47):

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
         fail slew/func_aged/SS: 9 pins over; worst force_data[81] 0.1084 ns (at most 0.09)
   FAIL  slack        93 of 96 items passed
         fail output_setup/func_aged/SS: -0.001972 ns (at least 0), core_rst_n to part_ready
         fail setup/func_aged/SS: -0.047044 ns (at least 0), force_ready to u_force_merge.u_data_gate.u_icg/ENA
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 1.0341 % (at most 1), 7.24 mV at u_grid_rx.u_issue_gate.u_icg_buffer_repeat_0

- ``force_ready`` to the force link's data gate. Synthesis mapped the force
  merger's output logic differently, and the placer put the gate that joins
  ``force_ready`` into the data gate's enable by the input queues, 100 um
  south of the east channel. A clock gate is clocked about 160 ps before
  the registers that the port budget counts from, yet placement times the
  enables before the tree: the clock tree stage read -56.5 ps there and the
  ECO ended at -35.9 ps. The region script now also keeps the gates on an
  input's way to a clock gate's enable, up to four gates, at the port's edge
  (commit b9c33a1).
- ``force_data`` slew. The ECO's last buffers were legalized up to 32 um
  from their ports in the crowded east channel, while it repaired the path
  above. They went with that repair.
- VSS drop. The BUFx24 repeater stood 0.05 um from the end of a 7.5 um row
  between ``u_pipe0`` and an SRAM, sent back there by the ECO's row-end rule
  (review finding R53). The rule now plans each row piece, lays its listed
  clock drivers out side by side clear of taps and of each other, pushes no
  listed driver toward an end, and holds the moved ones while the rest is
  legalized (commits 834a905, c04ad53 and fdc0dd5, review findings R62 and
  R63).
- ``part_ready``, from ``core_rst_n``. It read +4.6 ps in the flow, which
  gave up on the force path first; it passes at +27.4 ps in the flow since.

A record run of commit 834a905 was stopped during the top's sign-off, after
a review showed the rule still pushing drivers toward row ends. The record
run of commit a9a2ab4 (runs 48 and 49) passed both levels' sign-off, but the
clock slew row failed at 51.7 ps at SS on ``clock_trunk_repeat_2/A``: the
trunk node drove four hops of 47 to 59 um from one ``BUFx24`` (183 um
routed), where release 1.2.1's four hops (144 um routed, two sharing one way
south) had read 46.7 ps. The clock tree stage had read that pin at 38.1 ps.
The top now gives a clock driver at most 160 um of hops to its loads
together (commit a5b9df4; plan, Clock drivers), which adds one repeater to
each of the trunk node's branches. The ECO's port hold margin went from 10
to 16 ps, since its estimate of the nets that it changes read the link
inputs' hold about 6 ps above the routed wires (4.8 and 4.0 ps in the flow,
2.2 and 1.5 ps flat at 10 ps; commit a9a2ab4).

The ECO's log of the recorded build:

.. code-block:: text

   ECO: routed, setup WNS 2.7 ps, TNS 0.0 ps, hold WNS -1.6 ps (fast -1.6 ps)
   ECO: 597 clock buffers moved toward the middle of their rows
   ECO: repaired, changed nets estimated, setup WNS 13.3 ps, TNS 0.0 ps, hold WNS 11.9 ps (fast 11.9 ps)
   ECO: 2 listed clock drivers stand within 1.5 um of a row end beside a macro: u_halo_xbar.g_pipe__1__.u_packer.u_access_gate.u_icg_buffer_repeat_1 u_halo_xbar.g_pipe__1__.u_packer.u_access_gate.u_icg_buffer

Sign-off
--------

The recorded run started from a fresh clone of commit a5b9df4 with an empty
build folder beside the specification's lock. ``make signoff
SIGNOFF_FLAGS=--record`` built both levels to GDS and passed 15 of its 15
steps in 46 minutes:

.. code-block:: text

   SIGNOFF PASS fie_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS starling_fie: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clock slew: 18 passed, 0 failed
   check_targets: 15 passed, 0 failed
   port window: 26.1 ps
   15 passed, 0 failed

Flat timing on sign-off's extraction meets setup and hold in all twelve mode
and corner runs, +12.8 ps of setup at SS aged and +4.8 ps of hold at FF aged
at worst. The release run started from a fresh clone of commit 64e8296 beside the
specification's lock. ``make signoff`` with the release bars passed 15 of
its 15 steps in 51 minutes, and ``make handoff`` from the same clone wrote
every hand-off view with no VIOLATED row in the timing summaries:

.. code-block:: text

   SIGNOFF PASS fie_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS starling_fie: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   port window: 26.1 ps
   15 passed, 0 failed

Both levels' routed DEFs are byte for byte those of the record, and flat
timing, the clock slew row and the target check gave the record's figures.
The continuous integration (``.ci/run`` on a clean clone of 64e8296 with an
empty home folder, four threads) passed 18 of 18 steps in 19 minutes.

The figures, release 1.2.1 (runs 40 and 41) against release 1.3
(runs 50 and 51), setup at SS aged and hold at FF aged:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 1.2.1
     - 1.3
   * - top setup, hold (ps)
     - +12.3, +11.0
     - +15.2, +10.8
   * - flat setup, hold (ps)
     - +14.6, +7.2
     - +12.8, +4.8
   * - grid link's window (ps)
     - 36.8
     - 26.1
   * - top drop, VDD and VSS
     - 0.727%, 0.688%
     - 0.659%, 0.856%
   * - worst clock pin at SS (ps)
     - 46.7
     - 45.4
   * - top global route overflow
     - 68
     - 54
   * - top cell area (um2)
     - 4,986
     - 5,056
   * - top synthesized cells
     - 15,559
     - 15,598
   * - block power (mW)
     - 204.9
     - 205.2
   * - top's padded latency, mean at SS aged (ps)
     - 511.0
     - 524.7
   * - top balance pads
     - 732
     - 628

The top's clock is 14 ps longer with the extra trunk level, and its drop
on VSS rose to 0.856%, within the 1% a rail (1.449% together with the pipe's,
within the 2%). The grid link's window between setup at SS and hold at FF
narrowed from 36.8 to 26.1 ps: the grid inputs' hold buffers that the
ECO's wider port margin adds take setup, and the inputs read +14.8 ps of
setup and +9.0 ps of hold in the flow.

Not done
--------

- The ECO's row-end rule still holds a moved driver's leaf nets to the
  trunk layers and takes cells by master, so the pipes' feed buffers
  (``BUFx12f``) are not moved (review findings R54, R55, R58 to R61). Two
  ``BUFx24`` of one short piece stay within 1.5 um of its ends.
- A fabric reset that falls within about two ``fabric_clk`` cycles after a
  core reset ends also clears the snapshot (R64). The interface gives the
  window; no test starts the two resets that close.
- The window of the grid link and the flat hold (+4.8 ps) are smaller than
  at release 1.2.1; both meet sign-off.
