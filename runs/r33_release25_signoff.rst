.. ===========================================================================
.. r33_release25_signoff.rst  Clean-checkout sign-off of release 2.5
.. ===========================================================================

============================================================
Run r33: clean-checkout sign-off of release 2.5
============================================================

Run r33 was ``make signoff`` from a clean checkout at commit fc281d4, on
four layout threads and eight sign-off cores (90 minutes, of which the
DRC check ran for 51). It differs from run r32 only in the core ring and in the
own rule deck of the DRC check. Every own check passed, and the sign-off
run ended SIGNOFF PASS with 29 checks. The lock check had no locked limits
beside that checkout to compare with, and printed N/A. The release run on
the same database compared them and passed (runs/release_2_5.rst). The
lines are in runs/excerpts/r33_signoff.txt and
runs/excerpts/r33_own_checks.txt.

.. code-block:: text

   BENCH RUNS PASS 12 runs
   BENCH RUNS PASS 36 runs
   GATE CHECK PASS 12 runs
   probe: 14 passed, 0 failed
   utilization  pass 52.9 % (cells 693493 um2, macros 441116 um2, L 2142984 um2, target 53 +- 5)
   PASS  drc          4 of 4 items passed, 3044 s
   SIGNOFF PASS nufenen_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

1 Cause and fix
===============

The horizontal sides of the core ring were TopMetal2 wires 8 um wide and
2 um apart. Rule TM2.bR of the kit (section 5.25 of its SG13G2 Layout
Rules) asks for 5 um of space beside a TopMetal2 line wider than 5 um
along a run of more than 50 um. The south, north and notch sides of the
ring therefore broke it, one place each at (1007.52, 478.40),
(1242.48, 1785.82) and (1912.60, 822.38), the middle of each pair. The
kit's deck runs TM2.bR among its recommended rules and checks the layer
against its own wide parts. Where both lines are wide, each shields the
other, so the deck reported nothing on the GDS of release 2.4, and the
sign-off DRC check passed it.

The horizontal sides are now 6.5 um wide and 5 um apart, and the vertical
TopMetal1 sides keep 8 um and 2 um, so the ring still takes 22 um and the
floorplan is unchanged (floorplan document, section 4). The own deck
``flow/rules/topmetal2_space.drc`` makes the same check without shielding,
with fill counted, and the sign-off configuration runs it in the DRC
check. The markers of each deck on each GDS are listed below. The GDS of
commit 03e8df3 was built from a clean checkout before this run, and its
cell area is that of run r32 (694,039 um2).

==============================================  ==============  ==============
TM2.bR markers                                  Commit 03e8df3  Run r33
==============================================  ==============  ==============
Own deck, run alone                             6               0
Own deck, in the sign-off DRC check             not run         0
Kit's deck, table topmetal2, recommended rules  0               0
==============================================  ==============  ==============

The own deck gives two markers at each of the three places, one from each
line of the pair. ``make drc-cases`` runs it on eleven small cases. The
shielded form of the check fails the four cases of two wide lines, and a
deck without the marker for a layout with no TopMetal2 fails that case.
The kit's deck finds only the wide line beside a narrow strap among them.

2 Figures
=========

The sign-off figures of release 2.4 (run r32) and of this run are listed
below.

==================================  ==================  ==================
Figure                              Run r32             Run r33
==================================  ==================  ==================
Cell area                           694,039 um2         693,493 um2
Synthesized cells (sign-off count)  33,886              33,886
Instances                           41,363              41,441
Setup, slow, func and bist          +0.189 ns           +0.397 ns
Hold, fast                          +0.081 ns           +0.073 ns
Port skew of ``clk``, slow          0.435 ns of 0.5     0.452 ns of 0.5
Power at the workload               16.154 mW           16.165 mW
Static drop, worst rail             0.25 %              0.25 %
Bench runs, sign-off                12 of 12            12 of 12
Bench runs, three periods           36 of 36            36 of 36
Coverage, lines and branches        99.17 %, 97.48 %    99.17 %, 97.48 %
Mutants, all and control logic      28 of 30, 18 of 20  28 of 30, 18 of 20
Solve latency, latency run          1,041 cycles        1,041 cycles
Waiting frame, latency run          1,477 cycles        1,477 cycles
Duty latency                        42 cycles           42 cycles
Global route, edges over capacity   0                   1
==================================  ==================  ==================

Synthesis gives the same netlist as at commit 03e8df3. Placement is the
same, and the clock-tree
stage moves four cells, so routing and repair differ from there on. The
worst setup path is now ``op_sel_q[2]`` to ``rperr_q[2]`` in the SPI
register file (+0.397 ns), and ``adc_cnv`` against the forwarded
``adc_sclk`` has +0.552 ns. The worst hold path, +0.073 ns at the fast
corner, is the scan data of ``current[54]`` in the first ADC reader. The
global route leaves one gcell edge a track over its adjusted capacity,
with free tracks left on it, and detailed routing ends with no violation.
The cell area is 546 um2 below that of run r32, so the margin under the goal
of 694,665 um2 is 1,172 um2. Repair buffers fell by 563 um2 and hold
buffers rose by 967 um2. The ring holds no cell, so these moves follow
from the changed clock-tree stage and routing.

3 Not checked
=============

The kit's deck checks the wide-line spacing rules of Metal1 to Metal5
(M1.e, M1.f, Mn.e and Mn.f) in the same shielded form, and the project has
no unshielded check of them. Two wide lines too close together on those
layers would not be reported. The mutation check caught 28 of 30 and 18
of 20, with survivors 10 and 18, and 91 and 100 in control logic, as in
run r32. Coupling noise is not analysed, and the hand-off views rest on
the estimates of the integration notes, section 8.2.
