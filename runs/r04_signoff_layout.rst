.. ===========================================================================
.. r04_signoff_layout.rst  One-lane die: layout, timing and decks
.. ===========================================================================

==========================================================
Run 04: one-lane die through sign-off of layout and timing
==========================================================

Runs r03 and r04 take the one-lane netlist (34,433 cells with pads and
SRAMs, 5,469 registers) from floorplan to GDS in about 4 minutes on 4
threads. r04 carries the gate-enable and reset-bypass fixes of the RTL; r03
differs from it in those two places only. The sign-off command was run on
r04 for the logic, layout and timing groups and on r03 for DRC and LVS.

1 Changes against run 02
========================

* The core box is 1,784.16 x 1,281.42 um, sized for 53% over the L on this
  netlist (53.1% measured by the own floorplan check on the final layout,
  50.8% after placement; sign-off's utilisation_pct over the whole box reads
  49.7%).
* Repair loads func and shift together, so shift-mode input hold is met.
* One antenna diode stands beside each SRAM input and each gate an SRAM
  drives (1,932 diodes).
* The clock paths hold a 0.22 ns slew limit from the constraints.
* The test-mode reset bypass is a library mux, after the crossing check
  found rst_n reaching 2,800 datapath registers around the synchronizers
  through bypass gates that case analysis did not cut.

2 Sign-off figures
==================

The sign-off command's slack figures on r04 (ns) are listed below.

=========  ===============  ===============  ===============
Mode       slow setup/hold  typ setup/hold   fast setup/hold
=========  ===============  ===============  ===============
func       0.217 / 0.181    1.428 / 0.110    1.845 / 0.054
bist       0.217 / 0.181    1.428 / 0.110    1.845 / 0.054
shift      2.715 / 0.181    4.884 / 0.110    6.046 / 0.054
=========  ===============  ===============  ===============

The other figures of r04 are listed below.

=============================  =======================================
Figure                         Value
=============================  =======================================
Power at the workload          33.8 mW (11.4 mW clock)
Static IR drop                 0.43% (5.1 mV), limit 1.6%
Clock skew, latency, slew      0.274 ns, 1.769 ns, 55 ps at typical
Port skew                      0.216 ns
Wire length                    3.15 m, none above Metal5
Router violations, antennas    0, 0
Decap                          4.97% of cell area (own check)
Spare gates                    836 in 44 groups, 1.90%, 160 um reach
=============================  =======================================

Excerpts of the reports are in runs/excerpts/ (r04_layout_timing.txt,
r04_logic.txt, r03_decks.txt, r03_timing.txt).

3 Misses
========

* DRC on the r03 GDS fails on fill: M1Fil.b 1,392,026 and M2Fil.b 3,711,492
  markers (filler space 0.42 um), TM1Fil.a 45,903 and TM2Fil.a 47,419
  (filler width 5 um), TM1Fil.b 82,306 and TM2Fil.b 84,984 (filler space
  3 um). The own tile fill kept the density rules but not the filler
  shape rules. Four M1.e markers lie on one row at y = 1,130.4 um.
* LVS passed (25 of 25 items), with the kit's macros and pads as black
  boxes. The DRC run took 36 minutes.

The fill is rebuilt to the filler rules for the next run.
