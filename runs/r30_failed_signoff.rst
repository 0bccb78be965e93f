.. ===========================================================================
.. r30_failed_signoff.rst  Clean-checkout sign-off of release 2.4, failed
.. ===========================================================================

==============================================================
Run r30: clean-checkout sign-off of release 2.4, failed
==============================================================

Run r30 was ``make signoff`` from a clean checkout at commit 173d30b, the
repaired RTL with the SRAM tie groups, on four layout threads and eight
sign-off cores. Synthesis and layout repeated the grouped trial of run r29
exactly (the same ``synth.v`` and final DEF, 694,039 um2 of cells). Two
checks failed, and the rest passed.

.. code-block:: text

   BENCH RUNS FAIL 2 of 36 runs: drift@8.0, drift@8.25
   ERROR coverage     1 of 2 items passed, 555 s
   SIGNOFF FAIL nufenen_chip (not signed off): 29 passed; failed: coverage; not applicable: frozen, rebuilt, levels, record

1 Drift run at 8.0 and 8.25 ns
==============================

The run ``test=drift`` sends 40 frames from a host clock 100 ppm off and
checks that the completion of the solve crosses the window close. The
frames alternate two variants of one scene. With the repaired solver a
coil of a pair whose parts lie at different exponents takes two cycles
more, so the two variants now solve two cycles apart, and at the two
shorter periods the last frame (the faster variant) ended on the window
close itself.

.. code-block:: text

   BENCH FAIL 1034.244 us drift: completion moved from 478 to 480 and did not cross ADC_WAIT 480 at -100 ppm

The completions of the first variant at 8.0 ns ran from 478 to 482. The
testbench now reads the drift between frames of the same variant, and
section 4.2 of the specification states the data dependence and its
bound (six cycles a pair). The run passes at all three periods on the
repaired and on the release 2.3 RTL.

2 Coverage build
================

The sign-off coverage check builds the bench with line coverage, and the
compiler stopped while assembling the function that holds the inlined
test tasks:

.. code-block:: text

   Error: symbol `_ZZ52Vbench___024root___eval_initial__TOP__Vtiming__12__1P16Vbench___024rootENKUlvE_clEv' is already defined

The 5,336 errors name two symbols, the first lambda of that function and
a lambda inside it. The function held 38,146 lambdas, against 15,075 with
the testbench of release 2.3, because the new solver cases called the
tasks that hold the bench's solve from nine places, and each call is
inlined with its own copy. The count of duplicates lies close to the
number of lambdas above 32,768. With each case task called from one place
the function holds 23,771 (run r32).

3 Other results
===============

Every other own check passed (layout checks, soft-reset path, internal
checks, clock-gate check, bench on the PDK's SRAM models, netlist
simulations, equivalence of the final netlist, proofs), and so did the
other 29 sign-off checks, with the figures below.

.. code-block:: text

   figures: ... cell_area_um2=6.9404e+05 wire_length_um=3.193e+06 power_mw=16.154 period_ns=8.5106 setup_slack_ns=0.18867 hold_slack_ns=0.080714 ...
   PASS  mutants      2 of 2 items passed, 2008 s
