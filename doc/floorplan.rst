.. ===========================================================================
.. floorplan.rst  Die outline, pad ring, SRAM places and grid
.. ===========================================================================

=====================
Nufenen-SCC floorplan
=====================

1 Outline
=========

The core is an L. Its bounding box (the core box) is the first trial of the
architecture, 1,640 x 1,280 um, rounded up to whole sites (0.48 um) and rows
(3.78 um). The southeast quarter of the box is the keep-out for the current
sense front end of the next revision. It holds no row, cell, wire or via of
this design, supply included: a hard placement blockage and a routing
blockage on every metal and cut layer cover it.

The die is the core box plus a core margin, the pad ring (180 um pads and
180 x 180 um corners), 70 um for the bond pads outside the pads and 70 um for
the seal ring, as the pad flow of the PDK places them. The core margin is
30.40 um at the west and east edges, which holds the core ring (22 um) and
8 um of clearance to the pads. At the north and south edges the margin is
set by the pad count of the east edge (section 2) and is 171.40 um. All
coordinates below are in microns from the die origin unless marked as
core-relative.

The outline follows from these values as listed below.

=====================  ======================  ================================
Item                   Value                   Derivation
=====================  ======================  ================================
Core box               1,640.16 x 1,281.42     3,417 sites x 339 rows
Core box origin        (350.40, 491.40)        70 + 70 + 180 + core margin
Keep-out               [1,230.24, 1,640.16] x  0.75 W and 0.25 H of the core
                       [0, 321.30]             box, core-relative, on the grid
Ring band at notch     24.00 x 22.68           ring of 22 um plus clearance
Die                    2,340.96 x 2,264.22     core box + 2 x origin
L area                 1,970,027 um2           15/16 of the core box
=====================  ======================  ================================

The rows form an L whose inner corner stops one ring band short of the
keep-out, at core-relative (1,206.24, 343.98). The core ring turns around the
notch inside that band (section 4).

2 Pad ring
==========

Every edge is cut into equal sites between its corner cells, and each pad sits
in the middle of its site. Sites that face the keep-out hold I/O filler. On
the south edge these are the five sites nearest the southeast corner, and on
the east edge the six nearest it, which include the three reserved sites of
each edge. The gaps between pads are filled with the I/O filler cells, so two
supply pads never abut.

The east edge sets the die height. It carries 13 pads, and the sites in front
of the notch span the keep-out (321.30 um) plus the south margin. With 19
sites, six of them in front of the notch, the pitch stays above 85 um only
with a pad row of at least 1,615 um, which gives the north and south margins
of 171.40 um.

The sites of each edge are listed below. The pad order of each edge is given
from west to east (north, south) or from south to north (west, east).

=====  =====  =========  ==================================================
Edge   Sites  Pitch      Pads in site order
=====  =====  =========  ==================================================
North  17     100.06     pwm[0..5], IOVDD, VDD, VSS, IOVSS, pwm[6..11],
                         gate_en[0]
West   17     95.54      pwm[12..17], IOVDD, VDD, VSS, IOVSS, pwm[18..23],
                         gate_en[1]
South  18     94.50      spi_sclk, spi_cs_n, spi_mosi, spi_miso, VDD, VSS,
                         clk, link_clk, link_frame, link_data[0..3],
                         5 filler sites
East   19     85.49      6 filler sites, rst_n, test_mode, scan_en, scan_in,
                         scan_out, VDD, VSS, fault_n, adc_sdo[0..2],
                         adc_cnv, adc_sclk
=====  =====  =========  ==================================================

Each signal pad that drives or is driven by core logic, except the three
clock inputs, gets one buffer (sg13g2_buf_4) at the core edge in front of it.

3 SRAM placement
================

The SRAMs keep R0 or MX. All their signal pins lie on one long edge, which
faces south in R0 and north in MX, so every pair faces its channel with its
pin edges. Places are derived from the LEF sizes (784.48 x 64.36 um and
416.64 x 191.34 um) and a halo of one row (3.78 um), inside which the rows
are cut.

The places below are core-relative lower-left corners of the placed outline.

==========  ======  ==========  ==========  ====================================
Instance    Orient  x           y           Reason
==========  ======  ==========  ==========  ====================================
u_work      MX      40.32       211.68      west column, pins up into channel
u_calib     R0      40.32       366.04      90 um above u_work, pins down
u_loop1     MX      40.32       737.10      west column upper half, pins up
u_loop0     R0      40.32       891.46      90 um above u_loop1, pins down
u_table2    MX      1,219.20    347.76      one row above the notch ring band
u_table1    R0      1,219.20    639.10      100 um above u_table2, pins down
u_table0    MX      1,219.20    834.22      back to back on u_table1, one row
                                            apart, pins up into the channel
==========  ======  ==========  ==========  ====================================

The west column starts 40 um from the west core edge, so that both channels
open into the strip of the west PWM output registers. The table island ends
4.32 um from the east core edge, because a wider strip there only drew cells
that crowded the routes along the macros. The channels between pin edges are
capped in placement density from the first placement, so that decap, spare
cells and antenna diodes still find sites along the pins later.

The density caps are listed below, as core-relative boxes.

===============  ============================================  =====
Channel          Box                                           Cap
===============  ============================================  =====
West, lower      [0, 824.80] x [276.04, 366.04]                45 %
West, upper      [0, 824.80] x [801.46, 891.46]                45 %
Table, lower     [1,160.00, 1,640.16] x [539.10, 639.10]       45 %
Table, upper     [1,160.00, 1,640.16] x [1,025.56, 1,100.00]   55 %
===============  ============================================  =====

4 Power grid
============

The grid is built of Metal1 rails on every row, TopMetal1 straps (vertical)
and TopMetal2 straps (horizontal) of 2.2 um at a pitch of 75.6 um, and a core
ring of 8 um wires with 2 um spacing, 4 um off the rows, on TopMetal1 and
TopMetal2. Each SRAM has a macro grid of Metal5 straps (2.2 um at a pitch of
20 um) that crosses its upright Metal4 supply pins (VDD!, VDDARRAY! and VSS!)
and joins TopMetal1 above. VDD! and VDDARRAY! connect to VDD, and VSS! to
VSS. Metal5 carries no core straps outside the SRAMs, because such straps
block the rail vias of the other net and leave rows unconnected.

The ring is generated around the bounding box of the L and then cut back at
the notch. Every supply shape between the notch corner of the rows and the
pad ring is removed, and each ring is closed inside the ring band along the
two notch edges, with its own offset, so the rings stay nested. The keep-out
and the reserved pad sites therefore see no supply wire. The ring is joined
to the supply rails of the pad ring, which the four VDD and four VSS pads feed
(one pair on each edge).

5 Placement
===========

Every flop is replaced by its scan twin (sg13g2_sdfrbp_1 or sg13g2_sdfrbpq_1
and their double-drive versions) after the floorplan and before the grid.
After the first global placement one chain is stitched from scan_in through
every flop, in horizontal bands of 60 um taken in turn from south to north,
into the gate that drives scan_out. A synchronizer's first stage never ends
the chain. Signals are routed on Metal1 to Metal5.

6 Results
=========

The figures below come from the synthesized netlist of the full design at the
first trial outline, with the slow corner, the constraints of the
specification, ideal clocks and estimated wires.

===================================  ====================================
Figure                               Value
===================================  ====================================
Standard cells (no fill or decap)    1,081,170 um2
SRAMs                                441,116 um2
Utilization over the L               77.3 % (target 53 %)
Scan flops on the chain              8,710 of 8,710
Placed WNS / TNS                     0.000 / 0.000 ns
WNS / TNS on global routes           -2.768 / -10.904 ns
Global route overflow                3,102 tracks on 2,522 gcell edges
===================================  ====================================

The netlist holds about 1.9 times the planned cell count, so the utilization
misses its target by far and the floorplan check fails on it. Holding 53 %
with this netlist needs an L of about 2.87 mm2, or a core box of about
3.06 mm2. The worst congestion lies at the mouth of the lower west channel.
