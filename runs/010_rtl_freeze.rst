RTL freeze
==========

The RTL is frozen at commit 9c4c6ff, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and in a record here.

Figures of the frozen RTL
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - fie_pipe
     - starling_fie
   * - ``LANES``
     - 1
     - 1
   * - synthesized cells (sign-off's count)
     - 31,403, of them 7,217 registers
     - 15,535, of them 4,993 registers (the pipes are macros here)
   * - routed outline (die)
     - 126.684 x 132.570 um
     - 420.390 x 280.260 um
   * - scan chains
     - 5, of 1,443 and 1,444 flops
     - 5 of the top's own (4 core, 1 fabric), 25 in all
   * - runs
     - run 12 (whole sign-off, SIGNOFF PASS)
     - run 13 (every check but DRC and the source checks)

The cell counts come from the sign-off runs' design check (pipe: run 12; top:
run 13). The top's count moved from 15,593 (run 11b) to 15,535 with the new
pipe views alone, because synthesis sizes the top's cells against the pipes'
timing views. The outlines can join the specification's limits.

RTL changes during the layout runs
----------------------------------

One change to ``rtl/`` followed the first synthesis, and a report asked for it:

- Commit 9c4c6ff: RTL assertions wait two edges after a reset before they
  judge. The pipe's first whole sign-off failed gate-level simulation alone,
  with the assertions judging the state of the first edges from random and
  all-ones starts, before any reset had acted (``runs/008_top_signoff.rst``).
  The change touches assertions only; synthesis gave the same cell count.

None of runs 12 and 13 called for an RTL change.

One change to ``rtl/`` followed the freeze, for review finding R13
(``runs/011_second_review.rst``):

- Commit 6fbfc32: the AHB-Lite slave's data phase registers leave the fabric
  reset, so that a transfer that the bus gives the slave during a fabric reset
  completes after it. The change touches ``fie_ahb_regs`` only. The pipe and
  both routed outlines are unchanged.
