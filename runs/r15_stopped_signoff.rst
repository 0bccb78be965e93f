.. ===========================================================================
.. r15_stopped_signoff.rst  Clean-checkout run stopped on Metal3 fill
.. ===========================================================================

==================================================
Run r15: clean-checkout run stopped on Metal3 fill
==================================================

Run r15 was ``make signoff`` from a clean checkout at commit b52c863, with
the gated RTL and the closing flow of run r14. Every own check passed: the
internal checks, the clock-gate check on all 12 bench runs, the four-state
reset check, BIST and the scan shift through all 5,487 flip-flops on the
netlists, the layout checks, the soft-reset path check, the equivalence of
the final netlist and the three proofs. The sign-off run had passed 18
checks when the DRC of the same layout, run beside it in the working build,
failed, and the run was stopped there.

1 Cause
=======

The DRC check found one 800 um window, from (1600, 800) over the table
SRAMs of the east arm, with less than 25% of Metal3 and Metal3 fill (rule
M3Fil.h), where run r11 had passed. The SRAMs take no fill, so the window
rests on the routes and the fill between them, and the routes of the gated
design left less room for 1 um fill tiles there.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1817 s
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler
           coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 800.00)

2 Fix
=====

The Metal3 fill now places a 1.6 um tile where one fits and a 1 um tile in
the gaps, as Metal1 does. Metal3 covers 47.8% of the die against 44.5%,
below the global limit of 60%, and the kit's density deck passed on the
new GDS of the working build. The fix is in commit af593ab, and run r16
repeats the whole sign-off from a clean checkout. The lines of this run are
in runs/excerpts/r15_stopped.txt.
