.. ===========================================================================
.. r29_release24_repairs.rst  Repairs of release 2.4 and the SRAM tie groups
.. ===========================================================================

==========================================================
Run r29: repairs of release 2.4 and the SRAM tie groups
==========================================================

Run r29 took two defects of the release 2.3 RTL through the testbench and
the layout. The checks that find them were added to the bench run
``copy`` from the specification and seen to fail on the release 2.3 RTL
(commit 7c5a923) before the RTL was repaired. The repaired design came out
over the cell-area goal, and the SRAM tie groups brought it back under.

1 Defects and repairs
=====================

Each defect is listed below with the repair.

=======================================  ==========================================================
Defect                                   Repair
=======================================  ==========================================================
Where a pair's multipliers lay within    each mover's part of a current is accumulated at its own
16 bits, the smaller was shifted to      exponent and normalized to a 29-bit mantissa; where both
the larger exponent and the two          parts of a coil are nonzero, the smaller is shifted to the
products summed in one accumulator,      larger exponent and the two are added before scaling to
so the weaker mover kept about           counts (specification, section 6.5)
13 - gap + log2(g kF) bits of its part
A weight or table entry written while    a solve that loses ``CFG_VALID`` before its first
``CFG_VALID`` was clear during coil      ``u_work`` read stops, drops its request, and takes its
assignment reached one solve in the      frame again (or a newer one) once ``CFG_VALID`` is set
old and the new form                     (specification, section 10.2)
=======================================  ==========================================================

The bench on the release 2.3 RTL and on the repaired RTL gave the results
below, at 8.5106 ns. The lane count is set in a scratch copy of the RTL.

=============================  ==================  ===========
Run                            Release 2.3 RTL     Repaired
=============================  ==================  ===========
copy, one MAC lane             48 failed checks    pass
copy, three MAC lanes          44 failed checks    pass
copy, two MAC lanes            not run             pass
the other 11 runs, one lane    pass                pass
latency, two and three lanes   not run             pass
=============================  ==================  ===========

With one lane the 48 are 14 currents of the weak-mover sweep, 14 of 18
weight writes and 20 of 35 table writes around the ``CFG_VALID`` clear.
Some of the failing lines are quoted below.

.. code-block:: text

   BENCH FAIL 5288.253 us copy: mover 0 at coil 8 kF 1 1 1 force -1, mover 3 at coil 10 kF 0 -1 -1 force 32767: coil 8 staged -16383, exact -5461.3, larger part 5461
   BENCH FAIL 5392.109 us copy: mover 0 at coil 8 kF -3 1 0 force -1, mover 3 at coil 10 kF 0 -1 -1 force 4096: coil 8 staged 4096, exact 4915.2, larger part 4915
   BENCH FAIL 5539.523 us copy: weight of coil 5 written 6000 to 26000 with CFG_VALID cleared 17 cycles after the frame: coils 4 to 7 staged -4455 3039 -716 5327, old weight -5785.8 -2313.2 449.5 7996.6, new -3986.4 -4769.1 2529.1 7241.6
   BENCH FAIL 6496.867 us copy: u_table0 entry 97 written to kF 12000 kE -9000 with CFG_VALID cleared 12 cycles after a frame of lone movers at coils 4 and 16: the set mixes the old and the new entry, ...

The case of two parts of about 3e10 counts that cancel (section 6.5 of the
specification) prints a note, not a check, on both RTLs:

.. code-block:: text

   release 2.3: NOTE cancelling parts, coil 10: staged 0, exact -62.54, error 2.05e-09 of the larger part 3.047e+10
   repaired:    NOTE cancelling parts, coil 10: staged -64, exact -62.54, error -4.78e-11 of the larger part 3.047e+10

The check of that coil holds the current to 2^-24 of the larger part, the
bound that section 6.5 now states. Both RTLs pass it.

2 Solve cycles
==============

The solve takes the cycles below in the run ``test=latency``. The lane
counts of two and three are set in scratch copies of the RTL, and their
release 2.3 figures are those of run r25, since this run did not repeat
them on the release 2.3 RTL.

=================================  ===============  ========
Case                               Release 2.3      Repaired
=================================  ===============  ========
Two sharing pairs, one lane        822              828
A pair and two lone, one lane      932              933
Four lone movers, one lane         1,042            1,038
Worst measured, one lane           1,045            1,041
Waiting frame, one lane            1,465            1,477
Longest alone, two lanes           757              758
Longest alone, three lanes         714              710
=================================  ===============  ========

The derived worst cases and spacings are in section 4.2 of the
specification. Every case stays within its bound.

3 Layout
========

Synthesis of the repaired RTL gave 33,905 cells and 1,838,730 um2 with pads
and SRAMs. Laid out with the flow of release 2.3 it came to 697,172 um2 of
cells, 2,507 um2 over the goal. Against run r28 the clock tree grew from
19,790 to 22,121 um2 (13 levels for 9) and the repair buffers of placement
from 28,751 to 30,832 um2, on 285 setup endpoints under the margin for 238.

Synthesis ties every constant SRAM input to one tie cell, and design repair
gave each of the 359 tied pins (352 BIST mask pins and seven ``A_DLY``) a
tie cell of its own. The flow now groups them by eight along the pin edge,
with a sg13g2_tiehi in front of each group and the group nets dont_touch
(floorplan document, section 5). The same synthesis then gave the area
classes below.

================  ===================  ================
Class             Release 2.3 flow     SRAM tie groups
================  ===================  ================
Tie cells         4,826 um2 (665)      2,068 um2 (285)
Clock tree        22,121 um2           20,341 um2
Hold buffers      3,518 um2            3,782 um2
Repair buffers    36,502 um2           36,016 um2
Cell area         697,172 um2          694,039 um2
================  ===================  ================

The sign-off slack, electrical and clock checks passed on the grouped
layout (setup +0.189 ns, hold +0.081 ns), and so did ``make
layout-checks``. The tie groups take 2,758 um2. The rest of the difference
lies in the clock tree (11 levels for 13) and is not caused by the groups
in a way that this run can show.

4 Not checked
=============

The runs ``copy`` with two lanes and ``latency`` with two and three lanes
were not run on the release 2.3 RTL. The sweep
of 46,392 coils on a unit testbench of the solver, quoted for release 2.3,
was not repeated, since it is not kept in the repository.
