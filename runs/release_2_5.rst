.. ===========================================================================
.. release_2_5.rst  Release run of revision 2.5
.. ===========================================================================

============================
Release run of revision 2.5
============================

Revision 2.5 holds the RTL and netlist of revision 2.4 with the core ring
spaced to the kit's rule TM2.bR, and the own TopMetal2 deck in the DRC
check. Its database is that of run r33, built by ``make signoff`` from a
clean checkout at commit fc281d4, in which the sign-off run passed with 29
checks and every own check passed (runs/r33_release25_signoff.rst). After
that run the sign-off command ran again on the same database with the
release bars (``signoff run signoff/nufenen_chip.toml --release``, eight
cores, 38 minutes, 22 of them beside a CI run, which passed) and ended
SIGNOFF PASS with nothing open. Its lines are in
runs/excerpts/release_2_5.txt.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1763 s
   PASS  drc          4 of 4 items passed, 1801 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 455 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nufenen_chip: 31 passed; not applicable: frozen, rebuilt, levels

The lock check, which had no locked limits to compare beside the checkout
of run r33, compared them here and passed. The DRC check ran the own
TopMetal2 deck beside the kit's deck, which gives its fourth item. The
mutation check at the release counts the sign-off testbench alone. It
caught 28 of 30 (93%, at least 85) and 18 of 20 in control logic (90%, at
least 70), with the survivors of run r33. The record check passed its 24
items against runs/signoff.csv as run r33 wrote it, and the goals check
held the cell area of 693,493 um2 to at most 694,665 and the power of
16.16 mW to at most 17.8. The hand-off views, the pad list and the
integration notes are those of this database. Release 2.5 is declared on
this run.
