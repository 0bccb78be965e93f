.. ===========================================================================
.. release_2_0.rst  Release 2.0 of the Nufenen-SCC die
.. ===========================================================================

=======================
Release 2.0
=======================

Release 2.0 is the die with revised base layers, the database of run r11,
built by ``make signoff`` from a clean checkout at commit 5c1f7a8, in which
the sign-off run passed with 30 checks and every own check passed. After
that run, the sign-off command ran again on the same database with the
release bars (``signoff run signoff/nufenen_chip.toml --release``, eight
cores, 51 minutes) and ended SIGNOFF PASS: 31 checks passed, the recorded
figures among them, with nothing open. Its lines are in
runs/excerpts/release_2_0.txt.

.. code-block:: text

   PASS  faults       1 of 1 items passed, 645 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nufenen_chip: 31 passed; not applicable: frozen, rebuilt, levels

Against release 1.1, the core soft reset is a synchronous clear, every
fault cause raised at or before its edge 1 is recorded, BIST is refused
beside a rising gate enable and leaves no parity fault, and the units wait
for the init pass and ``CFG_VALID`` before they read the SRAMs. The README
lists each change at the pins and registers. The pads, the pin order, the
outline, the SRAM places and the power grid are those of release 1.1, and
the spare groups now hold two flip-flops each.

The release holds the hand-off views that ``make handoff`` writes from the
final database, the pad list and the integration notes. What remains open
is listed in the integration notes, section 9, and in the record of run
r11. Release 2.0 is rebuilt by ``make signoff`` at commit fbd37bd, whose
sources and scripts are those of commit 5c1f7a8, and releases 1.0 and 1.1
by ``make signoff`` at commit f4ec457.
