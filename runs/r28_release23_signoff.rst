.. ===========================================================================
.. r28_release23_signoff.rst  Clean-checkout sign-off of release 2.3
.. ===========================================================================

============================================================
Run r28: clean-checkout sign-off of release 2.3
============================================================

Run r28 was ``make signoff`` from a clean checkout at commit 7be5a4a, on
four layout threads and eight sign-off cores (74 minutes, 20 of them
beside a CI run). Synthesis and layout repeated run r27 exactly (the
same ``synth.v`` and final DEF), every own check passed, the clock-gate
check on all twelve runs among them, and the sign-off run ended SIGNOFF PASS
with 30 checks. The lines are in runs/excerpts/r28_signoff.txt and
runs/excerpts/r28_own_checks.txt.

.. code-block:: text

   BENCH RUNS PASS 12 runs
   BENCH RUNS PASS 36 runs
   GATE CHECK PASS 12 runs
   probe: 14 passed, 0 failed
   utilization  pass 52.9 % (cells 692640 um2, macros 441116 um2, L 2142984 um2, target 53 +- 5)
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS nufenen_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

1 Figures
=========

The sign-off figures of release 2.2 (run r24) and of this run are listed
below.

==================================  ==================  ==================
Figure                              Run r24             Run r28
==================================  ==================  ==================
Cell area                           689,345 um2         692,640 um2
Synthesized cells (sign-off count)  33,704              34,064
Setup, slow, func and bist          +0.401 ns           +0.440 ns
Hold, fast                          +0.099 ns           +0.036 ns
SPI input setup, slow               (rising edge)       +1.741 ns
Port skew of ``clk``, slow          (passed)            0.426 ns of 0.5
Power at the workload               16.2701 mW          16.278 mW
Static drop, worst rail             0.24 %              0.23 %
Bench runs, sign-off                12 of 12            12 of 12
Bench runs, three periods           36 of 36            36 of 36
Coverage, lines and branches        98.33 %, 95.92 %    98.84 %, 96.91 %
Mutants, all and control logic      27 of 30, 18 of 20  27 of 30, 18 of 20
Solve latency, latency run          1,045 cycles        1,045 cycles
Duty latency                        42 cycles           42 cycles
==================================  ==================  ==================

The worst setup path is ``adc_cnv`` against the forwarded ``adc_sclk``, and
the worst register path +0.630 ns (``st_value`` of the solver into a MAC
lane register). The worst hold path, +0.036 ns at the fast corner, is the
scan data of the ADC readers' ``oc_channel`` from ``part_channel``. The SPI
inputs, now timed from the falling edge, keep +1.741 ns at the slow corner
(``spi_mosi`` to ``req_data_q``), and ``spi_cs_n`` keeps +2.531 ns of
recovery.

2 Not checked
=============

The mutants were drawn again on the release 2.3 RTL with the same
survivors as before (4, 10, 18, 91 and 100). Coupling noise is not
analysed, and the hand-off views rest on the estimates of the integration
notes, section 8.2, as in release 2.2.
