.. ===========================================================================
.. r32_release24_signoff.rst  Clean-checkout sign-off of release 2.4
.. ===========================================================================

============================================================
Run r32: clean-checkout sign-off of release 2.4
============================================================

Run r32 was ``make signoff`` from a clean checkout at commit 1c194d1, on
four layout threads and eight sign-off cores (69 minutes). It differs from
run r31 only in the testbench, whose case tasks of the copy run are each
called from one place (run r30, section 2). Synthesis and layout repeated
runs r30 and r31 exactly (the same ``synth.v`` and final DEF), every own
check passed, and the sign-off run ended SIGNOFF PASS with 30 checks. The
lines are in runs/excerpts/r32_signoff.txt and
runs/excerpts/r32_own_checks.txt.

.. code-block:: text

   BENCH RUNS PASS 12 runs
   BENCH RUNS PASS 36 runs
   GATE CHECK PASS 12 runs
   probe: 14 passed, 0 failed
   utilization  pass 53.0 % (cells 694039 um2, macros 441116 um2, L 2142984 um2, target 53 +- 5)
   PASS  coverage     3 of 3 items passed, 1366 s
   SIGNOFF PASS nufenen_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

1 Figures
=========

The sign-off figures of release 2.3 (run r28) and of this run are listed
below.

==================================  ==================  ==================
Figure                              Run r28             Run r32
==================================  ==================  ==================
Cell area                           692,640 um2         694,039 um2
Synthesized cells (sign-off count)  34,064              33,886
Setup, slow, func and bist          +0.440 ns           +0.189 ns
Hold, fast                          +0.036 ns           +0.081 ns
Port skew of ``clk``, slow          0.426 ns of 0.5     0.435 ns of 0.5
Power at the workload               16.278 mW           16.154 mW
Static drop, worst rail             0.23 %              0.25 %
Bench runs, sign-off                12 of 12            12 of 12
Bench runs, three periods           36 of 36            36 of 36
Coverage, lines and branches        98.84 %, 96.91 %    99.17 %, 97.48 %
Mutants, all and control logic      27 of 30, 18 of 20  28 of 30, 18 of 20
Solve latency, latency run          1,045 cycles        1,041 cycles
Waiting frame, latency run          1,465 cycles        1,477 cycles
Duty latency                        42 cycles           42 cycles
==================================  ==================  ==================

The worst setup path is now a register path, ``st_value`` of the solver
into a MAC lane register (+0.189 ns), and ``adc_cnv`` against the
forwarded ``adc_sclk`` keeps +0.554 ns. The worst hold path, +0.081 ns at
the fast corner, is the BIST data of ``u_table2`` into its SRAM. The SRAM
tie groups put a sg13g2_tiehi in front of each eight BIST mask pins, and
the soft-reset check reaches all 352 mask pins with +1.494 ns of setup and
+2.439 ns of hold or more at the slow corner.

2 Not checked
=============

The mutation check caught 28 of 30 and 18 of 20, with survivors 10 and 18,
and 91 and 100 in control logic, as listed in the integration notes,
section 9. Coupling noise is not analysed, and the hand-off views rest on
the estimates of the integration notes, section 8.2, as in release 2.3.

The run ``test=latency`` holds the longest solve alone to 1,042 cycles, the
figure of release 2.3, and not to the 1,038 of section 4.2 of the
specification. The measured 1,038 lies within both, and a solve up to
1,042 would still meet the 1,400 bound with the contention of that
section.
