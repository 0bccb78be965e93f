.. ===========================================================================
.. release_2_4.rst  Release run of revision 2.4
.. ===========================================================================

============================
Release run of revision 2.4
============================

Revision 2.4 holds the repairs of the solver's currents where a pair's
multipliers lie within 16 bits, and of the solver's inputs around a
``CFG_VALID`` clear during coil assignment, with the SRAM tie groups in the
layout. Its database is that of run r32, built by ``make signoff`` from a
clean checkout at commit 1c194d1, in which the sign-off run passed with 30
checks and every own check passed (runs/r32_release24_signoff.rst). After
that run the sign-off command ran again on the same database with the
release bars (``signoff run signoff/nufenen_chip.toml --release``, eight
cores, 34 minutes, 20 of them beside a CI run, which passed) and ended
SIGNOFF PASS with nothing open. Its lines are in
runs/excerpts/release_2_4.txt.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1411 s
   PASS  mutants      2 of 2 items passed, 1620 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 404 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nufenen_chip: 31 passed; not applicable: frozen, rebuilt, levels

The mutation check at the release counts the sign-off testbench alone. It
caught 28 of 30 (93%, at least 85) and 18 of 20 in control logic (90%, at
least 70), with the survivors of run r32. The record check passed its 24
items against runs/signoff.csv as run r32 wrote it, and the goals check
held the cell area of 694,039 um2 to at most 694,665 and the power of
16.15 mW to at most 17.8. The hand-off views, the pad list and the
integration notes are those of this database. Release 2.4 is declared on
this run.
