.. ===========================================================================
.. release_2_1.rst  Release runs of revision 2.1
.. ===========================================================================

==============================
Release runs of revision 2.1
==============================

Release 2.1 is declared on the second release run, on the database of run
r18 (section 3). The first, on the database of run r16, failed and is kept
below as it was recorded.

Revision 2.1 is the clock-gated die, the database of run r16, built by
``make signoff`` from a clean checkout at commit af593ab, in which the
sign-off run passed with 30 checks, the power goal among them, and every own
check passed. After that run the sign-off command ran again on the same
database with the release bars (``signoff run signoff/nufenen_chip.toml
--release``, eight cores) and ended SIGNOFF FAIL on one check, the
mutation check. Its lines are in runs/excerpts/release_2_1.txt. Revision
2.1 is therefore not released, and release 2.0 stands.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2451 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

1 Cause
=======

At a release the mutation check counts the sign-off testbench alone. The
draw on the revision 2.1 RTL differs from that of release 2.0, since the
gated banks changed the text of the RTL, and two of its mutants show only
in the BIST fault testbench:

* mutant 2 (``rtl/mbist.sv``, the clear of the BIST fail flags held on)
  needs a failing SRAM, which the kit's SRAM model never gives and which
  only the BIST fault testbench makes by holding one read bit.
* mutant 6 (``rtl/sram_64x64.sv``, the clear of a wrapper loading its BIST
  port select high) changes only the macro's BIST select pin while its BIST
  enable is low, which the macro ignores. The port monitor bound into the
  macro models catches it in that testbench.

The sign-off testbench is locked, so neither stimulus can be added to it,
and the sign-off command's design check refuses a file of that testbench
that binds a monitor into the macro models, as reaching into the design
(``bench/inside``). With both testbenches the draw catches 26 of 30 and 17
of 20 in control logic, and ``make signoff`` passes. The other four
survivors (4, 7, 10 and 18) are explained in the record of run r16.

2 What passed
=============

Every other check of the release run passed on the database of run r16,
among them DRC and LVS, timing at every corner and mode, power, IR drop,
the bench on the RTL and both netlists, coverage, equivalence and the
planted fault. The hand-off views, the pad list and the integration notes
of ``make handoff`` are those of that database.

3 Release run on the database of run r18
========================================

Run r18 built the same die from a clean checkout at commit 16b1432, with
the sign-off testbench that sees SRAM faults and the BIST port rule itself
(runs/r18_release21_signoff.rst), and passed ``make signoff``. The sign-off
command then ran on its database with the release bars (``signoff run
signoff/nufenen_chip.toml --release``, eight cores, 32 minutes) and ended
SIGNOFF PASS with nothing open. Its lines are in
runs/excerpts/release_2_1_r18.txt.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1559 s
   PASS  faults       3 of 3 items passed, 371 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nufenen_chip: 31 passed; not applicable: frozen, rebuilt, levels

The mutation check at the release counts the sign-off testbench alone. Its
report gives 90% (at least 85), 27 of 30 caught, and 85% (at least 70), 17
of 20 caught in control logic. Release 2.1 is declared on this run.

