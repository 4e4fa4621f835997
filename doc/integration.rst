Starling-FIE integration notes
==============================

Starling-FIE is delivered as one hard block, ``starling_fie``, of
383.13 x 255.42 um. It contains four
hardened ``fie_pipe`` partitions and 28 ``fakeram_256x64`` SRAMs. The chip
carries eight copies, one for each brick of the potential grid. The behaviour
at the ports and registers is specified in *Starling-FIE interface*, and the
floorplan and clocking in *Starling-FIE plan*.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, with the pipe's own views in ``build/handoff/fie_pipe/``.
Each timing view, each mode's constraints and each timing summary comes from a
session of its own on the routed database, with its extracted parasitics. The
table gives the target that builds each group of files alone.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - view
     - files
     - target
     - contents
   * - GDS
     - ``starling_fie.gds``, ``fie_pipe/fie_pipe.gds``
     - ``make handoff-views``
     - The block layout with both levels merged. The SRAMs appear as
       abstracts, and you replace them with the memory layout of your kit.
   * - LEF
     - ``starling_fie.lef``, ``fie_pipe/fie_pipe.lef``
     - ``make handoff-views``
     - The block abstract with its pins, routing obstructions on M1 to M9 and
       power pins on M9, and the pipe abstract (``make abstract-pipe``).
   * - Liberty
     - ``starling_fie_<corner>_<age>.lib``,
       ``fie_pipe/fie_pipe_<corner>_<age>.lib``
     - ``make handoff-views``
     - Timing of the block in the functional mode at SS (0.63 V, 100 C), TT
       and FF, each fresh and aged, six views in all, with ``scan_en`` left
       free so that the shift arcs are kept. The views are written without
       port drivers, which a timing model would count into every arc of the
       clock port; time your own drivers against them. The pipe's six views
       come from ``make abstract-pipe``. Their delay arcs are nominal, while
       their input checks already hold the mode's derates, so give the pipe
       cells the cell delay derates of the mode (late 1.113 aged and 1.05
       fresh, early 0.95), as the block's own timing and sign-off do.
   * - netlist
     - ``starling_fie.v``, ``fie_pipe/fie_pipe.v``
     - ``make handoff-views``
     - The routed Verilog netlist of the top, with the pipes as instances,
       and of the pipe.
   * - SPEF
     - ``starling_fie.spef``, ``fie_pipe/fie_pipe.spef``
     - ``make handoff-views``
     - Parasitics of the top and of the pipe, so that you can time the block
       flat.
   * - SDC
     - ``starling_fie_<mode>.sdc``
     - ``make handoff-views``
     - The constraints of each of the four modes (``func_fresh``,
       ``func_aged``, ``shift_fresh``, ``shift_aged``).
   * - timing summaries
     - ``timing_summary.rst``, ``timing_fie_pipe.txt``,
       ``timing_starling_fie.txt``, ``timing_flat.txt``, and the session
       outputs under ``timing/``
     - ``make handoff-timing``
     - Setup and hold of each level in every mode at SS, TT and FF, with the
       worst slew, capacitance and fanout against their limits.
   * - worst paths
     - ``worst_paths_fie_pipe.txt``, ``worst_paths_starling_fie.txt``
     - ``make handoff-timing``
     - The paths on record of the pipe and of the top with the pipe's views.
   * - clock wires
     - ``clock_wires_fie_pipe.txt``, ``clock_wires_starling_fie.txt``
     - ``make handoff-clock-wires``
     - Clock wire length by layer, trunk against the rest of the tree.
   * - power summary
     - ``power_summary.txt``
     - ``make handoff-power``
     - Power of the pipe, the top's own logic and the block on the
       sustained workload at TT, by class, from sign-off's power check in
       ``build/signoff/``, so it needs ``make signoff`` first.

``make handoff-views`` follows the layout stages, so it rebuilds a level
whose sources have changed. ``make handoff-timing`` and ``make
handoff-clock-wires`` read the final databases as they stand and never start
a layout stage.

Timing summaries
~~~~~~~~~~~~~~~~

Each level is timed in one session a mode and corner, 12 sessions, with the
libraries of that corner alone. With several corners loaded, the fast view
would take slow delays and hide hold misses.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - level
     - inputs of a session
   * - ``fie_pipe``
     - The routed pipe and its ``6_final.spef``, ``constraints/fie_pipe.sdc``
   * - ``starling_fie``
     - The routed top after its ECO and its ``6_final.spef``, the pipe's view
       of the same corner and age (``fie_pipe_<corner>_<age>.lib``) with the
       mode's cell delay derates, ``constraints/starling_fie.sdc``
   * - flat
     - The routed netlists of the top and the pipe, the top's parasitics and
       the pipe's under each of the four instances, the top's constraints

Each row gives the setup and hold WNS, TNS and number of failing endpoints,
and the worst slew, capacitance and fanout as value, limit and slack. Every
table names the commit, the files of the working tree that differ from it,
and each input with its SHA-256. A figure marked ``*`` rests on a path or net
through a ``fakeram_256x64``, whose timing view is typical only, and is an
estimate. At the top the pipe's views hide the pipe's SRAMs, whose paths the
pipe's own table covers. The figures come from the flow's extraction, so they
can differ by a few ps from those of the sign-off command, which extracts
again.

``scripts/timing_summary.py`` gathers the sessions. It fails, and writes no
table, when a session output is missing, a line or a report section does not
parse, a loaded driver has no parasitics, a register has no clock, or an input
that a session names is gone. ``make test-timing-summary`` damages a copy of
the pipe's sessions in each of these ways and checks that every one is
refused.

Worst paths
~~~~~~~~~~~

Each level's file lists the five worst setup paths at SS and the five worst
hold paths at FF and at SS, all in ``func_aged``, and the worst setup and hold
path from ``scan_en`` in ``shift_fresh`` and ``shift_aged``, or ``none
timed`` where the constraints time no such path. Each path gives its start and
end point, the cells on its data path, the largest cell delay with its
instance and the largest wire delay with its net, and the clock arrivals at
launch and capture.

Clock wires
~~~~~~~~~~~

The trunk runs from the block's ``core_clk`` pin through repeaters to the
first gating level and, at the top, to the clock pin of each pipe. The report
gives the wire length of the trunk and of the rest of the clock tree on each
layer, and the share of the trunk on its assigned layers (M6 and M7 at the
top, M5 and M6 in the pipe), which must be at least 95%. It also traces every
clock gate and pipe clock pin back through repeaters to the port, and fails if
any one found that way is off the trunk.

Grade
~~~~~

The grade of the installed kit is applied by ``scripts/grade.py``, which
``make grade`` runs, and which every synthesis and layout stage reads
through the constraints. To run it over another install of the kit, give the
platform folder:

.. code-block:: sh

   python3 scripts/grade.py --kit $FLOW_HOME/platforms/asap7

It reads the request in ``constraints/grade.toml``, every Liberty file under
the kit's ``lib/NLDM``, the kit's technology LEF and the specification's limits
in ``signoff/fie_pipe.limits.toml`` and ``signoff/starling_fie.limits.toml``.
It writes ``build/grade/fresh.sdc`` and ``build/grade/aged.sdc`` with the
derates and design rules, and ``grade.mk`` and ``grade.tcl`` with the corners,
limits and trunk layers.

The grade may only tighten the kit and the specification. The script
refuses a request whose setup corner is not the kit's slowest or whose voltage
or temperature differ from the kit's, a hold list that lacks the kit's fastest
or slowest corner or names one that the kit lacks, a transition or fanout
limit above the kit's or the specification's, an OCV derate under 5%, an SRAM
derate under 10%, an aging factor under 1.06, and a trunk layer outside the
level's own (M6 and M7 at the top, M5 and M6 in the pipe) or above its top
routing layer. It then prints one ``grade: REFUSED:`` line for each on
standard error, exits with 1, deletes the outputs of an earlier run and writes
none. ``make test-grade`` shows this on ``tests/cases/grade_loose.toml``,
which is looser than the kit, and on ``tests/cases/grade_wide.toml``, which
stays inside the kit but drops the aging derate, the SS hold corner and the
trunk's layers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - port
     - functional mode
     - scan shift
   * - ``core_clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
   * - ``fabric_clk``
     - 500 MHz (2.0 ns), asynchronous to ``core_clk``
     - 100 MHz
   * - ``core_rst_n``
     - active low, asserted asynchronously, released through a synchronizer
       inside the block
     - reaches the flops directly while ``test_mode`` is high
   * - ``fabric_rst_n``
     - active low, asserted asynchronously, released through a synchronizer
       inside the block
     - reaches the flops directly while ``test_mode`` is high

The constraints take 27 ps of setup and 10 ps of hold uncertainty on each
clock. The port budgets count from the mean clock arrival at the block's
registers, about 461 ps after the ``core_clk`` pin at SS (final report of the
layout that run 21 signed off). Balance the chip's clock tree against that
insertion delay, so that the registers of the convolution unit and of the
particle and force links are clocked with the block's registers.

You can assert and release either reset at any time, because the release is
synchronized inside the block. Hold a reset low for at least four rising
edges of its clock with the clock running. The reset passes one register
before it reaches the synchronously reset flops, which take it on the next
edge.

Reset the grid and particle senders with ``core_rst_n``. After a core reset
each must start with the first beat of a brick and of its particle list,
because the block pairs bricks and lists by their order after the reset.

The AHB-Lite slave keeps a transfer that the bus gives it during a fabric
reset and completes it after the reset. At power-up it needs ``ahb_hready``
high at one rising edge of ``fabric_clk`` while ``fabric_rst_n`` is low, which
the default slave of an AHB-Lite interconnect gives while the masters are in
reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 30 28

   * - interface
     - edge
     - clock
     - ports
     - budget outside the block
   * - grid link
     - north
     - ``core_clk``
     - ``grid_*``
     - 590 ps in and out
   * - particle link
     - west
     - ``core_clk``
     - ``part_*``
     - 410 ps in and out
   * - force link
     - east
     - ``core_clk``
     - ``force_*``
     - 365 ps in and out
   * - AHB-Lite
     - south
     - ``fabric_clk``
     - ``ahb_*``
     - 1.0 ns in and out
   * - clocks, resets, test
     - south
     - none
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``test_mode``, and ``scan_in`` and ``scan_out`` of
       chains 0 to 4 and of the south pipes ``u_pipe2`` and ``u_pipe3``
       (chains 15 to 24)
     - 5 ns in and out in scan shift; scan outputs half the period in the
       functional modes
   * - scan of the north pipes
     - north
     - none
     - ``scan_in`` and ``scan_out`` of chains 5 to 14 (``u_pipe0`` and
       ``u_pipe1``)
     - as the south scan pins

The budgets are maximum delays outside the block, and the minimum is zero.
Each port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load, so
your drivers and loads must be no weaker or heavier than these. The AHB-Lite
slave decodes 12 address bits, so it needs a 4 KB window in your address map,
and it accepts only 32-bit transfers. The particle and force pins lie within
the 10.8 um channels between the two pipes of each column, at mid-height of
the west and east edges.

Power
-----

``VDD`` and ``VSS`` are on M9, and the block's power grid uses M8 and M9 over
its whole outline. Route no chip signals across the block. The block uses 2%
of the supply for static IR drop inside its outline, 1% at the top and 1% in
the pipes, with each SRAM taken at 4 mW (112 mW for the 28). Your grid must
deliver the supply to the block's M9 pins within the chip's share.

The block's power comes from sign-off's power check on the final netlists
with extracted parasitics at TT (0.7 V, 25 C), with the activity of the
testbench's sustained workload: 17,826 ns at 1.1 GHz (19,589 cycles) with
1,152 particles, in which the grid link is valid in 91% of the cycles of its
steady part. The figures are of runs 54 and 55 (``runs/019_snapshot_power_up.rst``).
Each SRAM counts at its Liberty power plus the
specification's 4 mW, the figure the drop analysis also takes. Every figure
through an SRAM is an estimate, since the SRAM's views are typical only. A
level's own logic is its power less 4 mW for each SRAM and, at the top, less
the four pipes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (mW)
     - pipe
     - top's own logic
     - block
     - release 1.3 block
   * - power at TT on the workload
     - 29.50
     - 23.62
     - 205.61
     - 205.25
   * - of which the SRAMs' 4 mW each
     - 12.0
     -
     - 112.0
     - 112.0
   * - leakage at SS, 100 C, fresh
     - 1.39
     - 3.14
     - 8.70
     - 8.62
   * - leakage at FF, 0 C, fresh
     - 0.48
     - 2.16
     - 4.07
     - 4.06

The energy is 3,182 pJ a particle for the whole block (release 1.3:
3,176 pJ, release 1.2.1: 3,171 pJ). The leakage figures are the project's own, from timer sessions
on sign-off's netlists and extraction (``make leakage``); the SRAM's view is
at 25 C, so its 0.129 mW each is the same estimate at every corner. Each
SRAM is clocked through a clock gate enabled by its chip enable, so its power
follows its accesses: 4.4% of cycles at the particle buffer, 52% at the
plane ring and 12 to 16% at the grid store on this workload. A workload that
reads the store more often draws up to 2.5 mW more for each SRAM. ``make
handoff`` writes the summary of both levels to ``power_summary.txt``.

Scan and test
-------------

In functional operation ``scan_en`` and ``test_mode`` must be low. In scan
shift, ``scan_en`` has the scan pins' budget of 5 ns outside the block against
``core_clk``, and must also settle within one 10 ns shift cycle at the
``fabric_clk`` registers and must not change before the ``fabric_clk`` edge
(a minimum delay of 0 against its mean clock arrival) for their hold. The
shift modes' SDC times it so.
``test_mode`` high bypasses the reset synchronizers, so the tester drives the
resets directly. *Starling-FIE interface* gives 25 chains today. Chains 0 to
3 of the top are on ``core_clk`` and chain 4 on ``fabric_clk``, and chain
``5 + 5*q + c`` is chain ``c`` of ``u_pipe<q>``. Each chain holds at most about
1,500 flops and loads in 15 us at 100 MHz. The count is fixed at the first
synthesis and can change until then.

In the functional modes a pipe's scan output runs through the top's route to
the block's ``scan_out`` port with no register between. The block's
``scan_out`` ports of ``core_clk`` chains keep half the period outside, and
each pipe leaves 75 ps of its own half for the top's route, where flat timing
read 73 ps on one layout. Flat timing reads the scan outputs at more than
+22 ps of setup at SS aged (runs 54 and 55: the 50 worst ``core_clk`` end
points, down to +22.4 ps, hold none of them).

Reset and configuration
-----------------------

No port accepts a transfer while the logic behind it is in reset. While
``core_rst_n`` is low, ``grid_ready``, ``part_ready`` and ``force_valid`` are
low, and while ``fabric_rst_n`` is low, ``ahb_hreadyout`` and ``ahb_hresp`` are
low. A source
that offers a transfer during reset waits, and the first cycle after reset in
which a ready is high is a normal transfer.

A core reset loses each brick, particle and force in flight and restarts the
brick count at 0. Because the n-th brick on the grid link pairs with the n-th
particle list, both sources must restart at a brick boundary after a core
reset. Reset them with the core or restart them together.

The scale factors and spacing travel with each brick. A brick uses the
configuration that the core holds when the first beat of its particle list is
accepted. To apply new values from a given brick on:

#. Write the scale and geometry registers.
#. Write ``COMMIT`` with bit 0 high.
#. Wait until ``COMMIT[0]`` reads low, which means that the core holds the new
   copy.
#. Send the brick's particle list.

After a core reset alone, the core pulls the committed copy again, and
``part_ready`` stays low until the pull completes, so the first brick after
the reset already uses the committed copy. A fabric reset returns the registers to their reset values,
while ``STATUS`` and the error counters keep the last snapshot, except in
the cases that *Starling-FIE interface*, Resets, gives, where they read zero.
The core keeps its copy, unless a pull was in progress when the fabric reset fell,
in which case the core takes the reset values. After a fabric reset, write and
commit the registers again.

Sign-off status
---------------

Both levels give SIGNOFF PASS in whole runs of the sign-off command, the
pipe first and then the top with the pipe's views (the record, runs 54 and
55, and the release run of commit 1126dff, runs 56 and 57, in ``runs/``). Flat timing of the top with each pipe's netlist and parasitics
on sign-off's extraction, which counts the port budgets from the mean clock
arrival over every register of the block and from the pipe register nearest
it, meets setup and hold in all twelve mode and corner runs: +10.1 ps of
setup at SS aged (``grid_ready``) and +6.0 ps of hold at FF (a scan input of
``u_pipe3`` in ``shift_aged``; +6.9 ps at the grid inputs in ``func_aged``) at
worst (``runs/019_snapshot_power_up.rst``). The grid link's inputs meet setup
at SS aged by 8.4 ps and hold at FF aged by 9.9 ps on sign-off's netlist and
extraction with the top alone, so keep
your side's minimum delay on ``grid_*`` at or above zero. The top alone
counts the budgets from one of its own registers, which shares more of the
clock trunk with the links' registers, and the flat figures are the ones to
time the block by. The pipe's
views (LEF and Liberty for SS, TT and FF, each fresh and aged) come from
the routed pipe. The SRAMs are abstract models. Their timing view is typical
only, so timing through them is an estimate, and the block's GDS contains no
SRAM layout.
