.. ===========================================================================
.. r01_first_placement.rst  First full-size placement at the trial outline
.. ===========================================================================

============================================
Run 01: first placement at the trial outline
============================================

The first whole-die netlist (MAC_LANES = 2) was taken from floorplan to
global route at the trial core box of 1,640 x 1,280 um, on 4 threads, at
the slow corner with the project constraints (0.26 ns uncertainty, 5%
derates, ideal clocks).

1 Result
========

The figures are listed below.

===============================  ====================================
Figure                           Value
===============================  ====================================
Synthesized cells                60,899 (8,710 registers)
Solver group share               36,300 cells
Utilization over the L           77.3% (target 53%)
Setup WNS after placement        0.000 ns (estimated wires)
Setup WNS / TNS at global route  -2.768 / -10.904 ns
Global-route overflow            3,102 tracks on 2,522 gcell edges
Worst congestion                 161% at the lower west channel mouth
Scan chain                       8,710 of 8,710 flops
===============================  ====================================

2 Diagnosis
===========

The netlist held almost twice the planned 32,000 cells. The solver group
alone took 36,300: it kept every operand and intermediate of the solve in
flip-flops (about 3,100 of them), one normalizer and current converter per
MAC lane and datapaths of up to 86 bits, although the solve may take 900
cycles and has only about 200 cycles of work with two lanes. At 77% the
placer filled the SRAM channels, which overflowed at their mouths, and the
legalizer moved cells up to 615 um, which broke the table-address paths on
routed wires.

3 Fix
=====

The solver is reworked for area: operands and intermediates go to the
``u_work`` scratch words, one shared normalizer and reciprocal serve all
lanes, mantissas are cut to about 24 bits and a sequencer replaces the wide
parallel datapaths. The layout is taken up again on the smaller netlist,
with the channel density caps kept from this run.
