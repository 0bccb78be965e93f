.. ===========================================================================
.. r02_first_full_pass.rst  Reworked solver taken from floorplan to GDS
.. ===========================================================================

=============================================
Run 02: first pass from floorplan to GDS
=============================================

The netlist with the area-reworked solver (40,167 cells with two MAC lanes,
pads and SRAMs included) was taken from floorplan to a filled GDS with seal
ring, on 4 threads. Timing was read on extracted wires in sessions of one
corner and mode each.

1 Changes against run 01
========================

* The core box widened from 1,640.16 to 1,836.00 um to hold 53% over the L
  (measured 52.8% placed, 54.4% final), and the west SRAM column moved to
  80 um from the west edge.
* Metal5 straps in the core join TopMetal1 only, because a strap over a
  Metal1 rail had taken that rail's via stack and left rows unconnected.
* Soft blockages replaced the density caps in the SRAM channels, which the
  legalizer had treated as blocked. Global-route track reserve 0.40, 0.30,
  0.10 and 0.10 on Metal2 to Metal5.
* The SRAM clock pins hang on an earlier tap of the clk tree.

2 Result
========

The figures per mode and corner (setup / hold WNS in ns) are listed below.

=========  ===============  ===============  ===============
Mode       slow             typical          fast
=========  ===============  ===============  ===============
func       +0.036 / +0.347  +1.302 / +0.205  +1.758 / +0.109
bist       +0.036 / +0.347  +1.302 / +0.205  +1.758 / +0.109
shift      +0.691 / -1.574  +3.546 / -1.058  +5.269 / -0.738
=========  ===============  ===============  ===============

The other figures are listed below.

===================================  ===================================
Figure                               Value
===================================  ===================================
Global-route overflow                3 tracks on 3 gcell edges
Router violations after routing      0
Antenna violations                   0 (two diodes inserted)
Decap                                5.00% of cell area
Spare gates                          924 in 44 groups, 1.95% of cells
SRAM clock advance                   0.56 to 0.68 ns slow, 0.25 to 0.31 fast
Register clock arrival spread        0.776 ns slow, 0.365 ns fast
Hold buffers                         102
Cell area                            759,524 um2 plus 441,116 um2 of SRAM
===================================  ===================================

3 Misses
========

* Shift-mode hold fails at adc_sdo, link_data, link_frame and scan_in: the
  shift budget counts from the clk pin, while the registers are clocked
  about 3.8 ns later, and the flow repaired hold in func only.
* Activ (32.7% against 35%) and GatPoly (13.9% against 15%) fall short after
  fill, since fill was laid outside the cells only.
* The kit's DRC and LVS decks were not run, and neither was the sign-off
  command on this database.

The next pass takes the final one-lane netlist, repairs hold in shift mode
too and adds Activ and GatPoly fill outside the core.
