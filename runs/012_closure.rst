Runs 22 and 23: the frozen outline, scan enable timing, worst paths and DRC over more windows
=============================================================================================

Both levels gave SIGNOFF PASS in runs 20 and 21. This record holds the
closure of that state under the limits as they stand at RTL freeze, and what
a reading of the landed design found. Runs 22 and 23 are the whole sign-off
of the final state, started by ``make signoff SIGNOFF_FLAGS=--record`` on a
fresh clone at commit c5970e3. It passed all 11 steps in 59 minutes.

Outline in the limits
---------------------

The locked limits now carry the outline at RTL freeze as a goal on
``die_area_um2`` (commit e6a8cdc). Both goals are met, and the goals check
passes at both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 20

   * - level
     - goal (um2)
     - run
     - die area (um2)
   * - fie_pipe
     - at most 16,800
     - 22
     - 16,794
   * - starling_fie
     - at most 117,900
     - 23
     - 117,819

Scan enable in the shift modes
------------------------------

``scan_en`` was held at 1 by case analysis in ``shift_fresh`` and
``shift_aged``, so its buffer tree to every scan flop and clock gate was timed
in no signed-off mode, and the shift modes' hand-off SDC bounded it nowhere.
The shift modes now time it as an input of ``core_clk`` with the scan pins'
tester budget (5 ns of the 10 ns shift period), with ``test_mode`` still held
at 1, and bound it to one shift cycle at the ``fabric_clk`` registers and clock
gates, since both shift clocks come from the tester at 10 ns (commit
848ec15). The functional modes hold it at 0 as before. The flow's own mode
already kept its hold check for repair.

Sign-off timing, crossing and constraint checks passed at both levels on the
layouts of runs 20 and 21 before the change was committed, and again in the
whole runs 22 and 23. The scan enable paths of run 22 and 23:

.. list-table::
   :header-rows: 1
   :widths: 14 32 10 32 10

   * - level
     - worst setup, SS aged
     - slack
     - worst hold, FF aged
     - slack
   * - fie_pipe
     - ``u_force_out.u_hold_gate.u_icg/SE``
     - +4,578 ps
     - ``u_sweep.u_candidates`` entry 1, ``entry_q[36]/SE``
     - +19.8 ps
   * - starling_fie
     - ``u_halo_xbar`` pipe 3, access gate ``SE``
     - +3,296 ps
     - ``u_cfg_cdc.config_capture_q[1]/SE``
     - +40.3 ps

The top's worst setup path from ``scan_en`` has 31 cells, the depth of its
buffer tree to the far pipe's crossbar. The ``fabric_clk`` endpoints have
+3.92 ns at SS aged (``u_cfg_cdc.config_ack_q``). The pipe's figures are from its
own run; inside the top, the pipe's ``scan_en`` pin reads +3.31 ns.

Worst paths
-----------

``make handoff`` writes the five worst setup paths at SS aged and the five
worst hold paths at FF aged and SS aged of each level, with depth, the
largest cell and wire delay and the clock arrivals
(``worst_paths_fie_pipe.txt``, ``worst_paths_starling_fie.txt``). Its
sessions use the flow's extraction, so the slacks differ from sign-off's by
up to 5 ps in the pipe. The endpoints and the order match sign-off's.

Pipe (run 22; sign-off's figures, the hand-off file's in parentheses):

- Setup, SS aged: +22.9 ps (+18.1) at ``dyz_high_s3[18]`` of lane 0, from
  ``weight_z_s2[10]`` through 25 cells, the weight times gradient product of
  stage 3. The next four are the same product's next bit, the weight
  generator's cube (22 cells), the ``cz`` sum of stage 6 (31 cells) and the
  ``ax`` product (26 cells). The largest cell is the launching flop (69 ps
  to 107 ps), and no wire exceeds 1.5 ps, so the logic depth limits them.
  The launch clock arrives about 60 ps after the capture clock's early
  arrival, mostly the late aging derate against the early derate on the
  tree.
  Next for margin: split the 25-cell product over stages 3 and 4, which
  moves a register boundary and a latency, or hold the lane's branch of the
  tree shorter so that less of it is uncommon.
- Hold, FF aged: +9.9 ps (+10.0) from ``dyz_high_s3[18]`` to ``dyz_s4[14]``
  through one cell, then four scan inputs at +11.5 to +12.3 ps with no cell
  between the flops. Hold at SS aged is +31.6 ps, on scan inputs. These
  paths are limited by the hold repair margin of the tree stage (12 ps in
  the flow's estimate). The pipe has no ECO stage. A wider hold margin costs
  buffers inside the full adder trees, where setup is the limit, so none
  was tried.

Top (run 23):

- Setup, SS aged: +29.8 ps (+30.1) at the grid link's capture registers
  (``u_grid_rx.u_link.edge_data_q``) from ``grid_data[60]``, ``[20]``,
  ``grid_last`` and ``grid_data[4]``, through 8 or 9 cells, each path a port
  buffer, SLVT hold buffers and the register. The largest cell is a hold
  buffer of 21 ps to 26 ps, and the largest wire 1.6 ps. The 590 ps budget
  outside and the hold buffers that the minimum delay of 0 needs at FF
  limit these paths together. The output ``scan_out[13]`` behind
  ``u_pipe1`` reads +90.4 ps in sign-off.
- Hold, FF aged: +6.6 ps (+6.8) at the same registers from ``grid_data[24]``,
  ``[25]``, ``[34]``, ``[43]`` and ``[54]``. Hold at SS aged is +28.1 ps
  (+28.3) on the same paths.
- The window between the grid inputs' setup at SS aged and their hold at FF
  aged is 36 ps. Each ps of hold at FF costs about 1.7 ps of setup at SS on
  these SLVT buffers, so the ECO cannot widen their hold without a cost to
  setup, and it was left as it is. Next for margin: a capture register
  clocked later still (now 15 ps after the mean arrival), which moves the
  window but does not widen it, or a smaller spread between SS and FF.

The scan inputs of the particle link's edge registers had +5.9 ps at FF aged
in run 21, the top's worst hold then. Their shift paths are timed at 10 ns,
so a hold buffer costs them no setup. The ECO now repairs hold once more to
15 ps with the ports and the data inputs left out (commit b8f570c). Two trials
ran on the routed top of run 21 and were judged with sign-off's parasitics,
electrical and slack checks:

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 16 12 12

   * - ECO
     - setup, SS aged
     - worst hold, FF aged
     - scan inputs, FF aged
     - new hold buffers
     - cells changed
   * - run 21, hold margin 5 ps
     - +29.2 ps
     - +5.9 ps (scan input)
     - +5.9 ps
     - 0
     - 1,316
   * - trial 1: 15 ps on data and scan inputs, SLVT cells alone
     - +29.1 ps
     - +6.7 ps (grid input)
     - +14.3 ps
     - 1,609
     - 2,955
   * - trial 2, adopted: 15 ps on scan inputs alone, every Vt
     - +29.8 ps
     - +6.6 ps (grid input)
     - +14.7 ps
     - 477
     - 1,828

Trial 1 reached the margin after 228 buffers and then spent 1,381 more on
data inputs that the flow's estimate read under 15 ps but that sign-off read
at 15 ps or more. Trial 2 left the data inputs out and let the repair use any
Vt, since a scan input's setup is not at stake. Its layout is the one of
runs 23 and 25, bit for bit (same DEF, and a GDS that KLayout's comparison
reads as identical).

DRC over more windows
---------------------

The drc check runs the kit's deck on drawn windows. Each level was checked
with two more seeds, each run with its own output folder, on the layouts that
runs 22 and 23 signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 24

   * - level
     - seed
     - windows drawn
     - result
     - markers in unjudged stock rules
   * - fie_pipe
     - run 22
     - 37 of 182
     - PASS, 0 judged
     - 12,237 in 10 rules
   * - fie_pipe
     - 2
     - 37 of 182
     - PASS, 0 judged
     - 12,431 in 11 rules
   * - fie_pipe
     - 3
     - 37 of 182
     - PASS, 0 judged
     - 12,594 in 10 rules
   * - starling_fie
     - run 23
     - 250 of 1,247
     - PASS, 0 judged
     - 91,260 in 16 rules
   * - starling_fie
     - 2
     - 250 of 1,247
     - PASS, 0 judged
     - 90,752 in 17 rules
   * - starling_fie
     - 3
     - 250 of 1,247
     - PASS, 0 judged
     - 92,733 in 18 rules

Over the three draws the deck covered 90 distinct windows of the pipe's 182
and about 440 of the top's 1,247. No marker fell in a judged rule, so nothing
needed a fix. The seeds ran with ``signoff run signoff/<level>.toml --only drc
--seed N -j 3``. The top's seeds took 67 and 69 minutes at three cores each.

The router's last check on the top's ECO reports 76,112 end-of-line keep-out
markers on M7 (``Lef58EolKeepOut``), every one on a ``VDD`` or ``VSS`` strap
of the power grid and of zero width, and none on a signal net. They were in
run 21 as well. The kit's deck finds nothing there in any of the 441 windows,
so they were left.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone at c5970e3, whose
layouts the build reproduced: 11 passed, 0 failed, in 3,548 s.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - fie_pipe (run 22)
     - starling_fie (run 23)
     - flat
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - 12 of 12 pass
   * - setup, SS aged
     - +22.9 ps
     - +29.8 ps
     - +22.7 ps
   * - hold, FF aged
     - +9.9 ps
     - +6.6 ps
     - +8.9 ps
   * - IR drop, VDD and VSS
     - 0.867%, 0.524%
     - 0.694%, 0.737%
     - 1.561%, 1.261% together
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20
     - n/a
   * - die area
     - 16,794 um2
     - 117,819 um2
     - n/a
   * - cell area
     - 6,555 um2
     - 4,920 um2
     - n/a

The scan shift runs through all 25 chains of the routed netlists, the
four-state runs and the target check (14 of 14) passed. The surviving
mutants are those of runs 20 and 21. The record (``runs/signoff.csv``) now
holds these figures, against which a release run compares its own.

Surviving mutants
-----------------

Runs 22 and 23 leave the same mutants as runs 20 and 21. The two at the top
that had not been analysed were traced in the sign-off's mutated netlist,
where each is one cell, and reproduced in the RTL behind a parameter of the
one pipe that carries it. Every testbench run passed on both.

- The sweep's table age condition stuck at 0 in ``u_pipe0``
  (``fie_sweep.sv:675``) touches only the last row of the table. After a
  reset ``place_queued_after`` is never above PASS - LANES, because each take
  adds at most the head room that its entry leaves, so the mutated condition
  is constant and the mutant changes no port value. A probe saw the condition
  true in no cycle of any run, and the port traces were identical. A model
  checker did not settle the bound in 15 minutes.
- Slot 0's column bound for point 21 inverted in ``u_pipe2``
  (``fie_sweep.sv:311``) makes the sweep walk word 10 of a plane where no slot
  covers it. The mask stage works from the slot cells, so the word gives no
  pair, and only the cycle at which some force records leave changes: 22 of
  882 records by -8 to +1 cycles in run "commit", 8 of 1,397 by -14 to +1 in
  "fabric_reset" and 3 of 539 by 0 to +4 in "malformed", with every value
  and the workload's 16 cycles a particle unchanged. *Starling-FIE
  interface* (Force link) fixes no order or cycle there, so a test that
  caught it would have to pin cycle numbers that the specification does not
  give. No test was added.

Not checked
-----------

The worst-path files carry the flow's extraction. The pipe's view at the top
hides the pipe's own paths, which its own file covers. The SRAMs' timing view
is typical only, so paths through them are estimates, and none is among the
worst.
