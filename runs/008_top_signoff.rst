Runs 9 to 11: sign-off of the pipe and the top
==============================================

The pipe's whole sign-off (run 9, ``signoff run signoff/fie_pipe.toml -j 6
--record`` at commit 9c4c6ff's RTL) gave SIGNOFF PASS, 27 checks: setup
+18.2 ps at SS aged, hold +8.4 ps at FF, IR drop 0.84% (VDD) against the
pipe's 1% share, 12,157 DRC markers all in the rules that stock blocks break,
gate-level simulation on both netlists, mutants and coverage. An earlier whole
run had failed gate-level simulation only: RTL assertions judged the state of
the first edges from random and all-ones starts, before any reset had acted.
They now wait two edges after the reset. A rebuild of the pipe from the
committed files in a fresh clone gave the same DEF, byte for byte.

The top was run with every check but DRC (too long at the top's size for this
round), mutants and the source checks, which CI runs.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11a (M8/M9 at 10.8 um)
     - run 11b (final)
   * - setup WNS at SS aged
     - -10.6 ps (25 grid inputs)
     - -13.0 ps (53)
     - -10.6 ps (26)
   * - hold WNS
     - +0.7 ps
     - -2.9 ps at FF aged
     - +0.6 ps
   * - slew over 90 ps
     - 3 pins, 101.6 ps
     - 3 pins, 138.2 ps
     - none
   * - IR drop VDD, VSS
     - 2.04%, 1.93%
     - 2.08%, 1.77%
     - 2.04%, 1.93%
   * - structure
     - 2 items failed
     - passed
     - passed

Run 10 also failed the structure check on AHB-Lite inputs that the interface
ignores and on read-data bits that read as zero; both are now listed with
their reasons. The three slew misses sat on ``test_mode``'s inverter to the
reset bypass muxes: case analysis holds the net constant, so repair skipped
it, while sign-off limits its slew in every mode. The ECO now frees
``test_mode`` while it mends slew.

The IR drop did not move with a grid twice as dense (run 11a), so the grid's
pitch is not its cause. The worst points lie at the pipes' power pins and at
the far end of the west channel between the pipes, whose rows are fed over
long M1 and M2 rails from the column. Straps in the channels that reach M8 and
M9, and more via stacks onto the pipes' M6 pins, are the next attempt.

The setup miss is the grid link's input registers (``runs/006_top_closure.rst``).
