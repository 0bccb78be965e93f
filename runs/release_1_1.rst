.. ===========================================================================
.. release_1_1.rst  Release 1.1 of the Nufenen-SCC die
.. ===========================================================================

=======================
Release 1.1
=======================

Release 1.1 is the die of release 1.0 with ECO 1 (doc/eco1.rst), the ECO
database of run r08, built by ``make signoff`` from a clean checkout at
commit a8c3432. After that run, the sign-off command ran again on the same
database with the release bars (``signoff run signoff/nufenen_chip_eco1.toml
--release``, eight cores, 48 minutes) and ended SIGNOFF PASS: 32 checks passed, the recorded figures among them, with nothing open. Its lines
are in runs/excerpts/release_1_1.txt.

.. code-block:: text

   PASS  faults       1 of 1 items passed, 486 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nufenen_chip_eco1: 32 passed; not applicable: rebuilt, levels

Against release 1.0, only the behaviour of the pins through a core soft
reset changes (specification, section 9). Every ``pwm``, ``gate_en`` and
``fault_n`` level now lasts at least two clk cycles, and the pins fall at
the first or second clk edge of the pulse. The pads, the pin order, the
placement, the base layers and the clock tree are those of release 1.0.

The release holds the hand-off views that ``make handoff`` writes from the
ECO database, the pad list and the integration notes. What remains open is
listed in doc/eco1.rst (section 6), in the record of run r08 (section 6)
and in the integration notes (section 9). Release 1.0 is rebuilt by the
same command and stands on run r07.
