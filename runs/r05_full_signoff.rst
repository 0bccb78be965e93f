.. ===========================================================================
.. r05_full_signoff.rst  Whole sign-off run on the routed die
.. ===========================================================================

==========================================
Run 05: whole sign-off run on the die
==========================================

Run r05 is the layout of build/nufenen_chip made by ``make final`` from the
frozen RTL, with the fill rebuilt to the kit's filler rules and Metal1 kept
0.1 um off the SRAM edges. The whole sign-off run, every group in every
mode at the three corners, took 45 minutes with 10 cores, DRC with density
and the extra rules being 35 minutes of it. The RTL under test carried the
ADC reader's fixed-slice write (commit 274abdf), which changes no function:
the rtl check proved the routed netlist equal to it.

1 Verdict
=========

The run ended SIGNOFF OPEN: 28 checks passed, mutants is open and listed in
signoff/pending, and frozen, rebuilt, levels, faults and record had nothing
to judge. Lines of the report are in runs/excerpts/r05_signoff_full.txt, and
its figures in runs/signoff.csv.

The main figures are listed below.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Setup slack, slow corner (func, bist)  +0.176 ns
Setup slack, slow corner (shift)       +2.717 ns
Hold slack, worst (fast corner)        +0.055 ns
Clock skew, latency, slew              0.295 ns, 1.772 ns, 53 ps
Port skew                              0.232 ns
Power at the workload                  33.9 mW
Static IR drop                         0.43% (5.1 mV), limit 1.6%
Router violations, antennas            0, 0
DRC (density and extra rules)          pass, 723 Pad.fR markers noted
LVS                                    pass, 25 of 25
Placed cells                           43,830
Coverage                               97.2% lines, 93.4% branches
Gate-level bench                       24 of 24 (synthesized and final)
Mutants                                21 of 30 caught (26 needed)
=====================================  =====================================

2 Causes and fixes since run 04
===============================

The fill had broken the filler shape rules 7.2 million times (r04 record);
the rebuilt fill and the Metal1 band at the SRAM edges cleared DRC. The
mutation flow first stopped on the bench itself: a current slice written at
a variable offset became a shifter with a negative offset in its reading of
the RTL, which gave zero currents for every channel but the first. The ADC
reader now writes fixed slices.

3 Open
======

The mutation score is 70% against 85%. The surviving mutants sit in the
loop's integral product, the range test of a plate near the segment end, the
BIST clear and start, a MAC lane register bit, the reciprocal seed, the
copy sequencer, the test-mode clock mux and the overwrite counter, and need
better tests.

4 After the run
===============

Six checks were added to the bench for the survivors: a second BIST run,
the latency of a frame that arrives during a solve, plates at coils 21 and
23, a frame sent in test mode and an odd integral gain. The mutation check
alone on the same RTL then passed both draws (excerpt in
runs/excerpts/r05_mutants_after_tests.txt), and its pending row was
removed. Survivors left are noted there. The whole run has not been
repeated with the new bench.

