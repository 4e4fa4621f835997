Runs 16 to 21: second review of the plan, and a clean rebuild of both levels
============================================================================

A second review of the plan gave six cases. Each got a directed test or a
timing check on the design as it stood, and the table gives the outcome. Rows
R12 to R14 of ``doc/design_review.rst`` hold the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 14 50

   * - case
     - claim
     - outcome
     - test or check, and result
   * - 1
     - At two lanes a point covered by a full pass misses the 11-cycle bound,
       and its slot retires early.
     - already handled; throughput part listed (R14)
     - The sweep reads a word only if its last pair issues within the hold
       limit, so the bound holds and a lane waits instead. New clustered bins
       in testbench run "bins" (one slot a cell east of the rest, diagonal
       slots, a cell's bin over two passes, supports overlapping by a
       column) pass at one lane, and at two and three lanes on a copy of the
       package (``make bench-lanes``), with the RTL assertions on each pair.
       The waiting lane costs throughput there: 8.041 and 5.504 cycles a
       particle, and the workload run fails the goal of 8.0 at more than one
       lane.
   * - 2
     - After a core reset in mid-traffic, senders that resume pair every later
       brick with the wrong list.
     - fixed in the specification (R12)
     - *Starling-FIE interface* now requires both senders to take the core
       reset and start again at a brick's first beat. Testbench run
       "core_reset" resets with the grid link at beat 401 of brick 2 and the
       particle link at beat 29 of list 4, and the bricks after it pass.
   * - 3
     - The first brick after a core reset runs with old or reset scale
       factors.
     - already handled
     - ``part_ready`` stays low until the first pull after the reset has
       completed. Testbench run "core_reset" commits new factors during a
       core reset with a particle list waiting at the port, and the first
       brick takes them; with the hold removed the run fails.
   * - 4
     - An AHB-Lite write taken while only the fabric reset is asserted is
       acknowledged and lost.
     - fixed in the RTL (R13)
     - Commit 6fbfc32. Testbench run "fabric_reset" resets the slave alone in
       the data phase of a write, and while another slave ends a transfer so
       that the bus takes a commit, a read and an access that gets ERROR. The
       old slave fails the run (the write is lost and the force records take
       the wrong factors); the new one passes.
   * - 5
     - The grid link's budget leaves out the clock's delay from the south
       edge to the north.
     - already handled
     - Port delays count from the mean clock arrival at the registers, and
       sign-off checks the skew of the port registers against it. The plan's
       wording, which asked for an insertion delay under 160 ps, now says so,
       and the integration notes give the insertion delay for the chip's tree.
       In run 21 the output path from the ready register has +96.2 ps at SS
       aged, and the grid inputs +6.9 ps of hold at FF aged.
   * - 6
     - An out-of-order record shifts later particle IDs, and a record after
       it can pass the order rule.
     - wrong for this design
     - The ID counts accepted records, as *Starling-FIE interface* defines it,
       and the rule compares with the last accepted record. A new brick in
       testbench run "malformed" has records of one tile with ``cz`` of 5, 2,
       3, 6, 6, 7: the 2 and the 3 are dropped, and every later ID matches
       the model. The interface now gives this example.

The workload run now also checks its goal, which kills a surviving mutant of
runs 12 and 15 in RTL form (the sweep's row bound dropped, 17.972 cycles a
particle). Sign-off's own mutant of that line changes only one point's cover,
reads 15.999 cycles, and still survives.

The only RTL change is the AHB-Lite slave's data phase registers, which leave
the fabric reset. The pipe's RTL is unchanged.

Clean rebuild
-------------

The build folder was empty at the start, so both levels were built again from
the committed files (``make final-pipe abstract-pipe``, then ``make
final-top``, eight threads each). The pipe came out as in run 12, and its
whole sign-off (run 16) gave the same figures.

Run 18, the top's first sign-off on the new layout, failed slew on three pins
at SS:

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
         fail slew/func_aged/SS: 3 pins over; worst force_data[114] 0.1003 ns (at most 0.09), hold31342/Y 0.09223 ns (at most 0.09)

``hold31342`` is an SLVT ``BUFx2`` that the ECO's hold repair put before the
port, after the ECO's slew repair had run. The ECO now repairs slew again
after hold, then hold once more (commit fa315c1). That pass resized 8 cells
and added 6 buffers and 9 hold buffers. Run 19 (``--only
parasitics,electrical,slack``) then passed with setup +29.2 ps and hold
+5.9 ps, against +36.8 and +2.2 ps in run 15.

Runs 20 and 21 are ``make signoff`` on commit fa315c1 with eight threads: the
stages were up to date, so it ran the sign-off command on the pipe and the
top, the scan shift through the routed netlists, the four-state runs, flat
timing and the target check.

Sign-off
--------

``make signoff`` passed all 11 steps in 58 minutes: SIGNOFF PASS for the pipe
(run 20) and the top (run 21), scan shift through all 25 chains of the routed
netlists, the four-state runs, flat timing in 12 of 12 mode and corner runs,
and the target check in 14 of 14.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 21
   * - top synthesized cells
     - 15,535
     - 15,561
   * - top setup at SS aged, hold at FF aged
     - +36.8 ps, +2.2 ps
     - +29.2 ps, +5.9 ps
   * - grid inputs, hold at FF aged
     - +2.2 ps
     - +6.9 ps
   * - flat timing, setup and hold
     - +22.7 ps, +4.0 ps
     - +22.7 ps, +5.9 ps
   * - top IR drop, VDD and VSS
     - 0.69%, 0.74%
     - 0.69%, 0.74%
   * - top mutants caught
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The slave's change added 26 cells. The worst hold of the top is now a scan
input of the particle link's edge registers (+5.9 ps).

Mutants that survive (each level's run draws its own):

- Pipe, runs 16, 17 and 20, the same draw as run 12. The test enable of
  ``u_force_output_gate`` inverted (``fie_clock_gate.sv:9``) opens the gate
  in every cycle, and ``pforce_data`` then loads every cycle, but the top
  reads it only in the cycle after a send, when it holds the same record. The
  word cover term (``fie_sweep.sv:311``) adds one point's row to the cover, and
  the pairs of the extra word are masked (15.999 cycles a particle). The
  table offset (``fie_sweep.sv:685``) is written for positions whose valid bit
  is low, and never read. These three change no port value. The queue terms of
  ``busy`` stuck at 0 (``fie_pipe.sv:419``) drop ``status_busy`` only while a
  beat waits in an input queue and nothing else of the pipe is busy, and
  ``STATUS`` reaches the bus through the snapshot crossing; no test catches
  it.
- Top, run 21. The grid store's last winner update inverted
  (``fie_grid_store.sv:104``) changes only the order in which the arbiter
  serves the plane readers, and the gate enable term ``free != 0`` stuck at 1
  (``fie_grid_store.sv:162``) only clocks registers that hold their value. The
  history gate term inverted (``fie_plane_ring.sv:147``) freezes
  ``history_valid``, which feeds only the two history gates and the lane's
  assertion, and the history data then go on shifting while idle. The column
  bound of one point inverted in ``u_pipe2``'s word cover
  (``fie_sweep.sv:311``) and the table age condition stuck at 0
  (``fie_sweep.sv:675``) were not analysed; no test catches them. Removing the
  age shift altogether in the RTL fails every run, so the mutant touches a
  narrower part of that logic. A trial set of eight bricks with one particle
  a bin, at every cell of every tile, passed and caught none of these (a
  ``bench,mutants`` run on each level), so it was not kept.
