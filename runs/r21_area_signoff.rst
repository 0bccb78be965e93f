.. ===========================================================================
.. r21_area_signoff.rst  Clean-checkout sign-off of the area recovery
.. ===========================================================================

=====================================================
Run r21: clean-checkout sign-off of the area recovery
=====================================================

Run r21 was ``make signoff`` from a clean checkout at commit 33b47c3, on
four layout threads and eight sign-off cores (58 minutes). It rebuilt
trial Z of run r20 exactly, 689,345 um2 of cells, and every own check
passed. The sign-off run ended SIGNOFF FAIL on one check, DRC, with 29
checks passed and the area goal among them. The lines are in
runs/excerpts/r21_signoff.txt and runs/excerpts/r21_own_checks.txt.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   FAIL  drc          3 of 4 items passed, 2173 s
           fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler
           coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1200.00)
   SIGNOFF FAIL nufenen_chip (not signed off): 29 passed; failed: drc

1 Cause
=======

The window from (400, 800) to (1200, 1600) um lies over u_calib and u_loop1
and the channel between them. The SRAMs take no fill and carry only their
Metal5 straps, so the window rests on the fill of the channels and the
strips beside the column. It held 24.986 % of Metal5 with fill, 92 um2 short
of 25 %, against 28.677 % in run r18 with the same fill, since the routes
of this layout leave less Metal5 there. The fill of Metal5 used 1 um tiles
alone.

2 Fix
=====

Metal5 takes a 1.6 um tile where it fits and a 1 um tile in the gaps, as
Metal3 has since run r14 (commit c5afac5, floorplan document, section 8).
Streamed again from the routed design of run r21, the window holds
27.584 % and the least full 800 um window inside the die 27.6 %, while the
fullest holds 56.1 %. Run r22 repeats the sign-off from a clean checkout
with the fix.

3 Figures
=========

The figures of run r21 against release 2.1 (run r18) are listed below.
The layout of run r22 is the same routed design, with only the fill of the
GDS changed.

================================  ================  ================
Figure                            Run r18 (2.1)     Run r21
================================  ================  ================
Synthesized cells                 35,245            33,704
Placed instances                  47,241            41,680
Cell area                         746,168 um2       689,345 um2
Utilization over the L            55.4 %            52.8 %
Setup, slow, func and bist        +0.610 ns         +0.401 ns
Hold, fast                        +0.037 ns         +0.099 ns
Power at the workload             17.46 mW          16.27 mW
Clock tree and gates power        7.52 mW           6.41 mW
Static IR drop                    0.24 %            0.24 %
Wire length                       3,131,077 um      3,257,344 um
================================  ================  ================

The mutants, coverage, bench, equivalence, LVS, power, IR drop, timing
and electrical checks passed, and the survivors of the mutation check are
those of run r18 (4, 10, 18, 91, 92 and 100).
