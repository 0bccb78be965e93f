.. ===========================================================================
.. release_2_2.rst  Release run of revision 2.2
.. ===========================================================================

============================
Release run of revision 2.2
============================

Revision 2.2 is the area recovery of release 2.1, the database of run r22,
built by ``make signoff`` from a clean checkout at commit c5afac5, in which
the sign-off run passed with 30 checks, the area goal among them, and every
own check passed (runs/r22_release22_signoff.rst). After that run the
sign-off command ran again on the same database with the release bars
(``signoff run signoff/nufenen_chip.toml --release``, eight cores,
32 minutes) and ended SIGNOFF PASS with nothing open. Its lines are in
runs/excerpts/release_2_2.txt.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 284 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nufenen_chip: 31 passed; not applicable: frozen, rebuilt, levels

The mutation check at the release counts the sign-off testbench alone. It
caught 27 of 30 (90%, at least 85) and 17 of 20 in control logic (85%, at
least 70), with the survivors of run r18. The record check passed its 24
items against runs/signoff.csv as run r22 wrote it, and the goals check
held the cell area of 689,345 um2 to at most 694,665 and the power of
16.27 mW to at most 17.8. The hand-off views, the pad
list and the integration notes are those of this database. Release 2.2 is
declared on this run.

Release 2.2 was rebuilt at commit b537a89 (run r24), with the testbench
that runs at either clk period and the same routed database. The release
run on that database passed as well, with 31 checks, nothing open, and
27 of 30 and 18 of 20 mutants in control logic caught by the sign-off
testbench alone (runs/r24_bench_signoff.rst, runs/excerpts/release_2_2_r24.txt).
