.. ===========================================================================
.. r09_clean_signoff.rst  Both configurations signed off in one run
.. ===========================================================================

======================================================
Run 09: 1.0 and ECO 1 signed off from a clean checkout
======================================================

Run r09 is ``make signoff`` in a fresh clone at commit 0aea33b, with an
empty build folder and an empty home folder, beside the locked limits.
Nothing else ran on the machine. It rebuilt the 1.0 die from its unchanged
RTL and scripts, then ECO 1 on its routed database, and ran every own check
and the whole sign-off run on both (four router threads, sign-off on eight
cores). It took 135 minutes and exited 0.

1 Verdict
=========

Both sign-off runs ended SIGNOFF PASS and every own check passed on both
databases. The sign-off lines are in runs/excerpts/r09_signoff.txt and the
own checks' lines in runs/excerpts/r09_own_checks.txt.

.. code-block:: text

   SIGNOFF PASS nufenen_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 241 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 486 s
   SIGNOFF PASS nufenen_chip_eco1: 31 passed; not applicable: rebuilt, levels, record

2 Why the run was repeated
==========================

In run r08 the coverage check of the 1.0 configuration failed because its
compiler was killed for memory while another testbench build ran beside
the run, so r08 was not a SIGNOFF PASS for 1.0. The same cause then failed
the continuous integration run of commit a8c7104. There ``make ci`` built
the ECO's testbench beside the three builds of the function checks, and the
compiler of the ECO's testbench was killed at 48 GB. The ECO's testbench
now runs after the function checks (commit 0aea33b), and ``make ci`` passed
in a fresh clone with an empty home folder in 20 minutes, at a peak of
39 GB. No design file, script or constraint changed between a8c3432 and
0aea33b.

3 Results against run r08
=========================

The routed databases of both configurations are the same as in run r08:
the final DEF and netlist of 1.0 and of ECO 1 and the ECO's change report
have the same checksums. The GDS files differ only in their time stamps.
The sign-off command recorded the same figures for both configurations, so
runs/signoff.csv is unchanged.

The main figures of the two runs are compared in the table below.

==============================  ================  ================
Figure                          r08               r09
==============================  ================  ================
1.0 sign-off                    28 passed, FAIL   29 passed, PASS
ECO 1 sign-off                  31 passed, PASS   31 passed, PASS
Setup slack, slow (ECO 1)       +0.358 ns         +0.358 ns
Hold slack, fast (ECO 1)        +0.079 ns         +0.079 ns
Hold slack, fast (1.0)          +0.090 ns         +0.090 ns
Power at the workload (ECO 1)   36.76 mW          36.76 mW
Nets rerouted by ECO 1          44                44
Spares used by ECO 1            13                13
Time of make signoff            110 min           135 min
==============================  ================  ================

The run took 25 minutes longer than r08, most of it in the sign-off
command's DRC of ECO 1 (3,471 s against 2,199 s) and its mutation checks.
The cause was not traced.

4 Release run
=============

After the run, the sign-off command ran on the ECO database with the
release bars (``signoff run signoff/nufenen_chip_eco1.toml --release``,
eight cores). It ended SIGNOFF PASS with 32 checks in 42 minutes, the
recorded figures among them (runs/release_1_1.rst).

5 Not checked
=============

The open items of ECO 1 (doc/eco1.rst, section 6) and of release 1.0
(runs/r07_closing_signoff.rst, section 5) are unchanged by this run.
