Run 8: flat timing across the hierarchy
=======================================

``make flat-timing FLAT_SPEF_FROM=signoff`` read the top's netlist with the
pipe's netlist under each of its four instances, and sign-off's extraction of
both levels, in every mode and corner (2 min 48 s). Figures in ps, on the top
of run 7h and the pipe of run 5, before the exception on the pipes' scan
inputs was written with ``-through``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func_fresh
     - SS, TT, FF
     - -262.5, -40.0, +79.4
     - +22.1, +10.4, +4.2
   * - func_aged
     - SS, TT, FF
     - -324.7, -83.4, +49.7
     - -7.2, -11.6, -13.5
   * - shift_fresh
     - SS, TT, FF
     - +704.7, +777.3, +817.3
     - +22.1, +10.4, +4.2
   * - shift_aged
     - SS, TT, FF
     - +694.4, +770.7, +812.7
     - -7.2, -11.6, -13.5

The setup misses were the paths from the scan input ports into the pipes'
scan flops: the exception named the pipes' scan input pins as endpoints, which
they are in the pipe's timing view but not in a flat netlist. Written with
``-through`` it holds in both, as a router session on the top's view showed.
Without those paths flat setup was +8.1 ps against +10.0 ps at the top alone.
The aged hold misses are the grid link's input registers of run 7h; flat
timing reads them a few ps worse at SS and TT because it picks the reference
register for the port budgets among all registers, pipes included.

The same run checked the targets that sign-off does not measure
(``make check-targets``): die aspect 1.500:1, channels 10.85 um, routed pipe
utilization 54.1%, SLVT 12.3% in the pipe, 10.1% at the top and 12.0% over the
block, trunk 99.4% on M5-M6 in the pipe and 97.0% on M6-M7 at the top. The IR
items failed for want of a sign-off report at the time.
