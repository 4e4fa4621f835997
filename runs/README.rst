Runs
====

Each row is one run of the flow or of synthesis on a committed state. A run
that decided something has a record of its own beside this table. Slack is
setup at SS with the aged derates and hold at FF unless the record says
otherwise; area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 12 9 9 8 9 7 14

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 1
     - fie_pipe, 2 lanes
     - d01d672
     - synthesis
     - -43
     - n/a
     - n/a
     - n/a
     - n/a
     - 61,395 cells
   * - 2
     - fie_pipe, 1 lane
     - d01d672
     - synthesis
     - +2
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,603
   * - 3
     - fie_pipe
     - b4673d7
     - placement
     - +36.3
     - 0
     - -10.0
     - n/a
     - n/a
     - 6,210
   * - 4
     - starling_fie
     - b4673d7
     - placement
     - -37.9
     - -252
     - +26.9
     - n/a
     - n/a
     - see record
   * - 5
     - fie_pipe
     - e7d49d4
     - routed
     - +13.3
     - 0
     - +7.5
     - 0
     - 0
     - 6,671
   * - 6
     - starling_fie
     - e7d49d4
     - routed
     - -138.2
     - see record
     - -0.1
     - 0
     - 5
     - 4,747
   * - 7h
     - starling_fie
     - 67334a8
     - routed, ECO
     - +5.1
     - 0
     - -11.1
     - 91
     - 0
     - 5,090
   * - 9
     - fie_pipe
     - bfdf75c
     - sign-off, PASS
     - +18.2
     - 0
     - +8.4
     - 0
     - 0
     - 6,614
   * - 11b
     - starling_fie
     - acb66a9
     - sign-off without DRC
     - -10.6
     - -100.8
     - +0.6
     - n/a
     - not run
     - 4,909
   * - 12
     - fie_pipe
     - a3d2493
     - sign-off, PASS
     - +22.9
     - 0
     - +9.9
     - 0
     - 0
     - 6,555
   * - 13
     - starling_fie
     - a3d2493
     - sign-off without DRC
     - +1.1
     - 0
     - +0.5
     - n/a
     - not run
     - 4,715
   * - 14
     - starling_fie
     - 589d4b0
     - sign-off, OPEN
     - +1.1
     - 0
     - +0.5
     - n/a
     - 7,032
     - 4,715
   * - 15
     - starling_fie
     - 4523cf6
     - sign-off, PASS
     - +36.8
     - 0
     - +2.2
     - n/a
     - 0
     - 4,747
   * - 16
     - fie_pipe
     - ddcbfc1
     - sign-off, PASS
     - +22.9
     - 0
     - +9.9
     - n/a
     - 0
     - 6,555
   * - 17
     - fie_pipe
     - 1e796e8
     - sign-off, PASS
     - +22.9
     - 0
     - +9.9
     - n/a
     - 0
     - 6,555
   * - 18
     - starling_fie
     - 1e796e8
     - sign-off, FAIL (slew on 3 pins), stopped after bench
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - 19
     - starling_fie
     - fa315c1
     - parasitics, electrical and slack
     - +29.2
     - 0
     - +5.9
     - n/a
     - not run
     - n/a
   * - 20
     - fie_pipe
     - fa315c1
     - sign-off, PASS (``make signoff``)
     - +22.9
     - 0
     - +9.9
     - n/a
     - 0
     - 6,555
   * - 21
     - starling_fie
     - fa315c1
     - sign-off, PASS (``make signoff``)
     - +29.2
     - 0
     - +5.9
     - n/a
     - 0
     - 4,884
   * - 22
     - fie_pipe
     - c5970e3
     - sign-off, PASS (record)
     - +22.9
     - 0
     - +9.9
     - n/a
     - 0
     - 6,555
   * - 23
     - starling_fie
     - c5970e3
     - sign-off, PASS (record)
     - +29.8
     - 0
     - +6.6
     - n/a
     - 0
     - 4,920
   * - 24
     - fie_pipe
     - 0b7a426
     - sign-off, PASS (release 1.0)
     - +22.9
     - 0
     - +9.9
     - n/a
     - 0
     - 6,555
   * - 25
     - starling_fie
     - 0b7a426
     - sign-off, PASS (release 1.0)
     - +29.8
     - 0
     - +6.6
     - n/a
     - 0
     - 4,920
   * - 26
     - fie_pipe
     - 3a114cf
     - sign-off, PASS (record, compact outline)
     - +18.4
     - 0
     - +10.9
     - 0
     - 0
     - 6,544
   * - 27
     - starling_fie
     - 3a114cf
     - sign-off, PASS (record, compact outline)
     - +1.4
     - 0
     - +8.6
     - 158
     - 0
     - 4,883
   * - 28
     - fie_pipe
     - e787ca5
     - sign-off, PASS (release 1.1)
     - +18.4
     - 0
     - +10.9
     - 0
     - 0
     - 6,544
   * - 29
     - starling_fie
     - e787ca5
     - sign-off, PASS (release 1.1)
     - +1.4
     - 0
     - +8.6
     - 158
     - 0
     - 4,883
   * - 30
     - fie_pipe
     - b9ffe9c
     - sign-off, PASS (record, release 1.1.1)
     - +16.3
     - 0
     - +11.2
     - 0
     - 0
     - 6,524
   * - 31
     - starling_fie
     - b9ffe9c
     - sign-off, FAIL on static IR drop (record, release 1.1.1)
     - +10.8
     - 0
     - +9.8
     - 59
     - 0
     - 4,886
   * - 32
     - fie_pipe
     - 501d73a
     - sign-off, PASS (record, release 1.1.1)
     - +16.3
     - 0
     - +11.2
     - 0
     - 0
     - 6,524
   * - 33
     - starling_fie
     - 501d73a
     - sign-off, PASS (record, release 1.1.1)
     - +9.4
     - 0
     - +9.5
     - 59
     - 0
     - 4,888
   * - 34
     - fie_pipe
     - f4b1071
     - sign-off, PASS (release 1.1.1)
     - +16.3
     - 0
     - +11.2
     - 0
     - 0
     - 6,524
   * - 35
     - starling_fie
     - f4b1071
     - sign-off, PASS (release 1.1.1)
     - +9.4
     - 0
     - +9.5
     - 59
     - 0
     - 4,888
   * - 36
     - fie_pipe
     - 8b53ebf
     - sign-off, PASS (record, release 1.2)
     - +14.3
     - 0
     - +11.4
     - 0
     - 0
     - 6,593
   * - 37
     - starling_fie
     - 8b53ebf
     - sign-off, PASS (record, release 1.2)
     - +18.6
     - 0
     - +7.2
     - 85
     - 0
     - 5,029
   * - 38
     - fie_pipe
     - 958cf6c
     - sign-off, PASS (release 1.2)
     - +14.3
     - 0
     - +11.4
     - 0
     - 0
     - 6,593
   * - 39
     - starling_fie
     - 958cf6c
     - sign-off, PASS (release 1.2)
     - +18.6
     - 0
     - +7.2
     - 85
     - 0
     - 5,029
   * - 40
     - fie_pipe
     - 890d8aa
     - sign-off, PASS (record, release 1.2.1)
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 6,508
   * - 41
     - starling_fie
     - 890d8aa
     - sign-off, PASS (record, release 1.2.1)
     - +12.3
     - 0
     - +11.0
     - 68
     - 0
     - 4,986
   * - 44
     - fie_pipe
     - 7261be4
     - sign-off, PASS (release 1.2.1)
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 6,508
   * - 45
     - starling_fie
     - 7261be4
     - sign-off, PASS (release 1.2.1)
     - +12.3
     - 0
     - +11.0
     - 68
     - 0
     - 4,986
   * - 42
     - fie_pipe
     - 958cf6c
     - rebuilt, sign-off's parasitics and power only (release 1.2 measured again)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - 43
     - starling_fie
     - 958cf6c
     - rebuilt, sign-off's parasitics and power only (release 1.2 measured again)
     - n/a
     - n/a
     - n/a
     - 85
     - n/a
     - n/a
   * - 46
     - fie_pipe
     - d47ee08
     - sign-off, PASS (record attempt, release 1.3)
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 6,508
   * - 47
     - starling_fie
     - d47ee08
     - sign-off, FAIL: setup, slew, drop (record attempt, release 1.3)
     - -47.0
     - -70.4
     - +7.5
     - 64
     - 0
     - 4,991
   * - 48
     - fie_pipe
     - a9a2ab4
     - sign-off, PASS (record attempt, release 1.3)
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 6,508
   * - 49
     - starling_fie
     - a9a2ab4
     - sign-off, PASS; clock slew row FAIL, 51.7 ps (record attempt, release 1.3)
     - +17.9
     - 0
     - +9.9
     - 57
     - 0
     - 4,965
   * - 50
     - fie_pipe
     - a5b9df4
     - sign-off, PASS (record, release 1.3)
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 6,508
   * - 51
     - starling_fie
     - a5b9df4
     - sign-off, PASS (record, release 1.3)
     - +15.2
     - 0
     - +10.8
     - 54
     - 0
     - 5,056
   * - 52
     - fie_pipe
     - 64e8296
     - sign-off, PASS (release 1.3)
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 6,508
   * - 53
     - starling_fie
     - 64e8296
     - sign-off, PASS (release 1.3)
     - +15.2
     - 0
     - +10.8
     - 54
     - 0
     - 5,056
   * - 54
     - fie_pipe
     - b7049a5
     - sign-off, PASS (record, release 1.3.1)
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 6,508
   * - 55
     - starling_fie
     - b7049a5
     - sign-off, PASS (record, release 1.3.1)
     - +8.0
     - 0
     - +10.2
     - 292
     - 0
     - 5,053
   * - 56
     - fie_pipe
     - 1126dff
     - sign-off, PASS (release 1.3.1)
     - +22.5
     - 0
     - +11.3
     - 0
     - 0
     - 6,508
   * - 57
     - starling_fie
     - 1126dff
     - sign-off, PASS (release 1.3.1)
     - +8.0
     - 0
     - +10.2
     - 292
     - 0
     - 5,053

Records
-------

- ``001_lanes.rst``: trial synthesis at two lanes and one lane, and the
  choice of ``LANES``.
- ``002_first_placement.rst``: first placement of both levels on the designed
  floorplan.
- ``003_pipe_clock_tree.rst``: the pipe's clock tree, hold and clock slew.
- ``004_pipe_routed.rst``: the SRAM arrangement and the routed pipe.
- ``005_top_routed.rst``: the first routed top.
- ``006_top_closure.rst``: closing the top's setup, clock slew and markers,
  and the grid link's hold that stays open.
- ``007_flat_timing.rst``: flat timing across the hierarchy and the target
  check.
- ``008_top_signoff.rst``: the pipe's whole sign-off and the top's runs.
- ``009_clock_and_grid.rst``: the SLVT clock network, the top's power grid
  and via stacks, and the sign-off of both levels.
- ``010_rtl_freeze.rst``: the RTL freeze, with the commit, cell counts and
  outlines.
- ``011_second_review.rst``: the second review's cases and their tests, the
  AHB-Lite slave's change, and a clean rebuild and sign-off of both levels.
- ``012_closure.rst``: the outline goals, the timing of ``scan_en`` in the
  shift modes, the worst paths of each level, the ECO's hold on scan inputs,
  DRC with more seeds, and the recorded sign-off of both levels.
- ``013_release.rst``: release 1.0 from a fresh clone, with its sign-off,
  hand-off views and timing summaries.
- ``014_compact.rst``: the compact outline of release 1.1, its review, the
  power grid and timing fixes on it, the recorded sign-off and the release
  from a fresh clone.
- ``015_fix_release.rst``: release 1.1.1, with the clock slew row of the
  target check, the clock tree's derived hops, the grid link's window, the
  pipe's views at the top, the top's global route, the recorded sign-off and
  the release from a fresh clone.
- ``016_power.rst``: release 1.2, with the power breakdown of release 1.1.1,
  the SRAMs' clock gates, the delay-cell pads that were dropped, the closure
  of both levels, flat timing of the ports that stays open, the recorded
  sign-off and the release from a fresh clone.
- ``017_flat_ports.rst``: release 1.2.1, with the flow's port budgets on
  flat timing's reference and their agreement with sign-off, the pipe's
  shorter clock tree, the port paths, release 1.2 measured again, the
  recorded sign-off and the release from a fresh clone.
- ``018_fabric_reset.rst``: release 1.3, with the status snapshot kept
  through a fabric reset, the reset gate on ``ahb_hresp``, the hold of
  ``scan_en`` at ``fabric_clk``, the port region for clock gate enables, the
  ECO's row-end rule, the top's trunk drivers, the recorded sign-off and the
  release from a fresh clone.
- ``019_snapshot_power_up.rst``: release 1.3.1, with the status snapshot
  cleared at a fabric reset before the first snapshot after a core reset,
  the new layout of the top, the recorded sign-off and the release from a
  fresh clone.
