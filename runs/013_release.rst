Runs 24 and 25: release 1.0
============================

Release 1.0 was made from commit 0b7a426, tagged ``v1.0``. A fresh clone of
``main`` at that commit, with ``build/`` an empty folder, ran ``make
signoff`` alone and then ``make handoff``, on 8 cores.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - time
     - result
   * - grade, both levels to GDS with the top's ECO, the pipe's views
     - 6 min
     - passed; the layouts equal those of runs 22 and 23 (same DEF)
   * - ``signoff run signoff/fie_pipe.toml --release``
     - 17 min
     - run 24, SIGNOFF PASS, 29 checks passed
   * - ``signoff run signoff/starling_fie.toml --release``
     - 41 min
     - run 25, SIGNOFF PASS, 30 checks passed
   * - scan shift, four-state runs, flat timing, target check
     - 2 min
     - passed; flat timing 12 of 12, target check 14 of 14
   * - ``make signoff`` in all
     - 65 min
     - 11 passed, 0 failed
   * - ``make handoff``
     - 4 min
     - every view, 36 timing sessions, worst paths and clock wire reports

The release bars fail on any open item and compare the run's figures with
``runs/signoff.csv``, which runs 22 and 23 wrote on the same layouts. Every
figure matched. ``signoff/pending`` is empty.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - fie_pipe (run 24)
     - starling_fie (run 25)
     - limit or goal
   * - setup, SS aged
     - +22.9 ps
     - +29.8 ps
     - met (909 ps, 27 ps uncertainty)
   * - hold, FF aged
     - +9.9 ps
     - +6.6 ps
     - met (10 ps uncertainty)
   * - flat timing, setup and hold
     - +22.7 ps, +8.9 ps
     -
     - 12 of 12 mode and corner runs
   * - static IR drop, VDD and VSS
     - 0.867%, 0.524%
     - 0.694%, 0.737%
     - 1% a level, 2% together (1.561%, 1.261%)
   * - die area
     - 16,794 um2
     - 117,819 um2
     - at most 16,800 and 117,900 um2
   * - synthesized cells
     - 31,403
     - 15,561
     - about 24,000 and 14,000 (ceilings 48,000, 28,000)
   * - SLVT share
     - 19.2%
     - 17.0%
     - at most 25% (18.9% for the block)
   * - clock trunk on its layers
     - 99.4% on M5-M6
     - 96.6% on M6-M7
     - at least 95%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - DRC
     - 37 of 182 windows, 0 judged markers
     - 250 of 1,247 windows, 0 judged markers
     - no judged marker

Sign-off excerpts are in ``signoff/reports/fie_pipe.txt`` and
``starling_fie.txt``.

Hand-off
--------

``make handoff`` wrote the GDS, LEF, netlist, SPEF, the Liberty views for
each corner and age and the SDC of each mode of the top and the pipe, and
the timing summaries, worst paths and clock wire reports. Their excerpts
are in ``signoff/reports/timing_summary.rst``,
``worst_paths_fie_pipe.txt``, ``worst_paths_starling_fie.txt`` and
``clock_wires.txt``. The summaries show no failing endpoint in any mode and
corner at any level. The worst slew is 46.7 ps of 50 on a clock net in the
pipe and 81.1 ps of 90 on a signal net at the top, the worst capacitance
leaves 18 fF or more, and the fanout limit of 20 is reached but not passed.
``make test-timing-summary`` then passed 7 of 7 damaged inputs.

Before the release, a first clone at commit 260a708 was stopped in its
fifth minute: the top's timing summary read +25.6 ps on ``scan_out[13]``
where sign-off reads +90.4 ps, because the top's sessions derated the
pipes' views again. Commit 0b7a426 times each pipe by its view as given, in
the summaries and in the top's own timing views.

Not checked
-----------

The summaries and the worst paths read the flow's extraction, so they differ
from sign-off's by up to 5 ps (the pipe's setup reads +18.1 ps there). The
SRAMs are abstract models with a typical-only timing view, so timing and
power through them are estimates, and the GDS holds no SRAM layout. The
continuous integration run (``make ci``, 14 of 14) ran on a fresh clone at
the release commit with an empty home folder.
