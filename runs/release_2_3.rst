.. ===========================================================================
.. release_2_3.rst  Release run of revision 2.3
.. ===========================================================================

============================
Release run of revision 2.3
============================

Revision 2.3 holds the repairs of the solver, of SPI access to the
loop-state banks and to the solver's inputs, of ``SOLVE_CYCLES`` and of the
SPI port after ``rst_n``, and times the SPI inputs from the falling edge.
Its database is that of run r28, built by ``make signoff`` from a clean
checkout at commit 7be5a4a, in which the sign-off run passed with 30 checks
and every own check passed (runs/r28_release23_signoff.rst). After that run
the sign-off command ran again on the same database with the release bars
(``signoff run signoff/nufenen_chip.toml --release``, eight cores,
31 minutes, part of them beside a CI run) and ended SIGNOFF PASS with
nothing open. Its lines are in runs/excerpts/release_2_3.txt.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 366 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nufenen_chip: 31 passed; not applicable: frozen, rebuilt, levels

The mutation check at the release counts the sign-off testbench alone. It
caught 27 of 30 (90%, at least 85) and 18 of 20 in control logic (90%, at
least 70), with the survivors of release 2.2. The record check passed its
24 items against runs/signoff.csv as run r28 wrote it, and the goals check
held the cell area of 692,640 um2 to at most 694,665 and the power of
16.28 mW to at most 17.8. The hand-off views, the pad list and the
integration notes are those of this database. Release 2.3 is declared on
this run.
