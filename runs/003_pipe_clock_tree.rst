Runs 5a to 5f: the pipe's clock tree
====================================

The stock tree builder on the pipe's ``core_clk`` gave 289 to 305 ps of
insertion and 16 ps of skew, but with no second reading of the SDC after the
tree the port budgets still counted from an ideal clock: setup -325 ps and
5,195 hold buffers. With the builder given the 90 gated nets, it balanced
nothing across them, and register arrivals spread from 196 to 385 ps.

The tree is now built by the flow in levels: a quad trunk (root, 4 nodes, 16
taps) to the 90 clock gates, then a driver and leaf buffers below each gate
sized by load, and branches padded to the latest. The SDC is read again once
the tree is built, then repair runs.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold FF (ps)
     - clock slew misses
   * - cts2
     - one driver a gate
     - +19.5
     - +5.1
     - 63 pins over 50 ps
   * - cts3
     - drivers of at most 8 leaves
     - +23.1
     - +6.0
     - 48
   * - cts4
     - gates moved to their leaves
     - +15.4
     - +5.1
     - 9
   * - cts5
     - port buffer, BUFx24 root, at most 10 leaves a driver
     - +14.7
     - +5.4
     - 0

Hold first needed 5,284 buffers, 917 of the 1,090 misses on scan inputs.
Chains had been stitched in bands across the die, so most shift paths joined
flops under different gates, with about 160 ps of clock path that the early
and aged late derates do not share. Stitching gate by gate fixed that: 913
hold buffers at cts2.

At global route, estimates after the tree read 5 to 10 ps less slew than the
global-route parasitics on the slot parameter branches, whose 122 registers a
slot lie over the whole pipe. Branch levels (each split until a driver sees
at most three loads at the gate) brought the worst clock pin from 60 to
47.6 ps (runs grt4 to grt8). Hanging deep gates higher in the trunk cut the
latency from 343 to about 300 ps but broke the slew limit (64 to 98 ps), and
was dropped.

The trunk's share on M5-M6 was 88.6% on the first routed pipe, because a clock
gate counts as a register and the tap nets fell outside the router's clock
layer range. A per-net layer setting on the 23 trunk nets gave 99.4%. The
check was seen to fail with M2-M3 given as the trunk layers (0.4%).
