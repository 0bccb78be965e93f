.. ===========================================================================
.. r06_clean_signoff.rst  First whole sign-off run from a clean checkout
.. ===========================================================================

==================================================
Run 06: first whole sign-off from a clean checkout
==================================================

Run r06 is ``make signoff`` in a fresh clone at commit 8b66864, with an
empty build folder, four layout threads and eight sign-off cores. It rebuilt
synthesis, the layout, fill and seal ring, ran the own layout checks at
every corner and mode, the netlist simulations on the synthesized, placed
and final netlists, the hand-off views, the equivalence of the final
netlist and the whole sign-off run, 44 minutes in all. The layout is the
closure layout of run r07 (section 2 of its record), which differs from it
only in the Metal5 fill.

1 Verdict
=========

The run ended SIGNOFF FAIL on DRC alone. Every other check passed: 27
checks in all, lvs, slack, power, ir, rtl, gatesim, coverage and mutants
among them, and every own check of the layout and the netlists. The lock
had nothing to compare, because the clone stood where no locked limits
were beside it. The lines of the report are in runs/excerpts/r06_signoff.txt;
the failing item reads:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2179 s
   fail rule/M5Fil.h: 2 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler
   coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at
   (800.00, 1200.00) in nufenen_chip, (1600.00, 800.00) in nufenen_chip

2 Cause and fix
===============

The two windows lie over the upper pair of the west column and over the
table island. The SRAMs get no metal fill, and with the column moved east
and the corridors beside it free of cells, the windows kept fewer routes
on Metal5 than in run r05. Metal5 was filled with a tile of 1.0 um at
1.6 um pitch, like Metal4. It now takes the 1.44 um pitch of Metal3,
whose rules are the same, which raises Metal5 over the die from 42.3 % to
45.5 %. The kit's density deck on the refilled GDS of the same layout
reported no violation, and run r07 repeated the whole run.
