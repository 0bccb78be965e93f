.. ===========================================================================
.. floorplan.rst  Die outline, SRAM places, grid, clock tree and routing
.. ===========================================================================

=====================
Nufenen-SCC floorplan
=====================

1 Outline
=========

The core is an L. Its bounding box (the core box) is sized from the placed
cell area of the synthesized netlist, so that cells and SRAMs fill 53 % of
the L, and is rounded up to whole sites (0.48 um) and rows (3.78 um). The
height of the first trial (1,281.42 um) is kept, because the east pad column
and the SRAM stacks fix it, and the width grows to suit the cell area. The
southeast quarter of the box is the keep-out for the current sense front end
of the next revision. It holds no row, cell, wire or via of this design,
supply and fill included: a hard placement blockage and a routing blockage on
every metal and cut layer cover it.

The die is the core box plus a core margin, the pad ring (180 um pads and
180 x 180 um corners), 70 um for the bond pads outside the pads and 70 um for
the seal ring. The core margin is 30.40 um at the west and east edges, which
holds the core ring (22 um) and 8 um of clearance to the pads. At the north
and south edges the margin is set by the pad count of the east edge
(section 2) and is 171.40 um. All coordinates below are in microns from the
die origin unless marked as core-relative.

The outline follows from these values as listed below.

=====================  ======================  ================================
Item                   Value                   Derivation
=====================  ======================  ================================
Placed cell area       722,396 um2             netlist of 40,167 cells, scan
                                               flops and placement repair
SRAMs                  441,116 um2             seven macros
L area                 2,205,249 um2           (cells + SRAMs) / 0.53, rounded
Core box               1,836.00 x 1,281.42     3,825 sites x 339 rows
Core box origin        (350.40, 491.40)        70 + 70 + 180 + core margin
Keep-out               [1,377.12, 1,836.00] x  0.75 W and 0.25 H of the core
                       [0, 321.30]             box, core-relative, on the grid
Ring band at notch     24.00 x 22.68           ring of 22 um plus clearance
Die                    2,536.80 x 2,264.22     core box + 2 x origin
=====================  ======================  ================================

The rows form an L whose inner corner stops one ring band short of the
keep-out, at core-relative (1,353.12, 343.98). The core ring turns around the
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
North  17     111.58     pwm[0..5], IOVDD, VDD, VSS, IOVSS, pwm[6..11],
                         gate_en[0]
West   17     95.54      pwm[12..17], IOVDD, VDD, VSS, IOVSS, pwm[18..23],
                         gate_en[1]
South  18     105.38     spi_sclk, spi_cs_n, spi_mosi, spi_miso, VDD, VSS,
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
u_work      MX      80.16       211.68      west column, pins up into channel
u_calib     R0      80.16       366.04      90 um above u_work, pins down
u_loop1     MX      80.16       737.10      west column upper half, pins up
u_loop0     R0      80.16       891.46      90 um above u_loop1, pins down
u_table2    MX      1,415.04    347.76      one row above the notch ring band
u_table1    R0      1,415.04    639.10      100 um above u_table2, pins down
u_table0    MX      1,415.04    834.22      back to back on u_table1, one row
                                            apart, pins up into the channel
==========  ======  ==========  ==========  ====================================

The west column stands 80 um from the west core edge. Each pair blocks Metal2
and Metal4 over 784 um, so every vertical net of the west half passes the
column at one of its ends. With a 40 um strip the global route overflowed
beside u_calib at both ends, and with 80 um it does not. Both channels open
into that strip, where the west PWM output registers sit. The table island
ends 4.32 um from the east core edge, because a wider strip there only drew
cells that crowded the routes along the macros.

The channels between pin edges carry soft placement blockages from the
floorplan on. The global placer keeps out of them, so that their tracks
stay free for the SRAM nets, while legalization, repair buffers, decap,
spare cells and antenna diodes can still take their sites. A density cap
(a partial blockage) is not used, because the legalizer treats its area as
blocked, and the channels then stay empty of decap and diodes too. The west
channels run 40 um past the east end of the column, which keeps the mouth
free of cells. The soft blockages are listed below as core-relative boxes.

===============  ============================================
Channel          Box
===============  ============================================
West, lower      [0, 904.64] x [276.04, 366.04]
West, upper      [0, 904.64] x [801.46, 891.46]
Table, lower     [1,355.84, 1,836.00] x [539.10, 639.10]
Table, upper     [1,355.84, 1,836.00] x [1,025.56, 1,100.00]
===============  ============================================

4 Power grid
============

The grid is built of Metal1 rails on every row, Metal5 straps (horizontal),
TopMetal1 straps (vertical) and TopMetal2 straps (horizontal), and a core
ring of 8 um wires with 2 um spacing, 4 um off the rows, on TopMetal1 and
TopMetal2. VDD! and VDDARRAY! of the SRAMs connect to VDD, and VSS! to VSS.

Its layers are listed below.

=========  ==========  ======  ======  ============================================
Layer      Direction   Width   Pitch   Placement and vias
=========  ==========  ======  ======  ============================================
Metal1     horizontal  0.44    3.78    rails on every row, via stacks to TopMetal1
Metal5     horizontal  1.2     75.6    VDD over the middle of row 5 and VSS over
                                       the middle of row 14 of each 20 rows,
                                       vias to TopMetal1 only
Metal5     horizontal  2.2     20.0    over each SRAM, crossing its Metal4 supply
(SRAM)                                 pins, vias to Metal4 and TopMetal1
TopMetal1  vertical    2.2     75.6    offset 13.6, vias to TopMetal2
TopMetal2  horizontal  2.2     75.6    offset 13.6
=========  ==========  ======  ======  ============================================

Metal5 runs in the direction of the rails, so a core strap can never cross a
rail. A strap laid over a rail of its own net would need a via array along
the whole row, which closes Metal2 to Metal4 there, and it takes the place
of that rail's via stack to TopMetal1, which left those rows unconnected.
The straps therefore lie in the middle of a row and join the grid through
TopMetal1 alone. Their width is 1.2 um, because the via stacks of the rails
on both sides need the Metal5 room beside them: at 1.6 um and 2.2 um the
grid generator could not place them and rows lost their connection.

The ring is generated around the bounding box of the L and then cut back at
the notch. Every supply shape between the notch corner of the rows and the
pad ring is removed, Metal5 straps included, and each ring is closed inside
the ring band along the two notch edges, with its own offset, so the rings
stay nested. The keep-out and the reserved pad sites therefore see no supply
wire. The ring is joined to the supply rails of the pad ring, which the four
VDD and four VSS pads feed (one pair on each edge).

5 Placement
===========

Every flop is replaced by its scan twin (sg13g2_sdfrbp_1 or sg13g2_sdfrbpq_1
and their double-drive versions) after the floorplan and before the grid.
After the first global placement one chain is stitched from scan_in through
every flop, in horizontal bands of 60 um taken in turn from south to north,
into the gate that drives scan_out. A synchronizer's first stage never ends
the chain. Global placement aims at a density of 0.50, a little above the
share of the free rows that the cells need, so that no region packs much
tighter than the rest.

6 Clock trees
=============

Each clock gets a buffer tree from the core side of its pad. The tree of clk
is built of sg13g2_buf_8 and sg13g2_buf_16 cells with a sg13g2_buf_16 at the
root, since weaker cells and a bound on the buffer distance gave trees of
up to 29 levels over this core. Every net of the tree drives at most eight
pins (Liberty's fanout limit), and the skew is bounded at 0.15 ns in the
build. Clock gates are sinks of the tree and their branches are balanced
with the rest. The link_clk and spi_sclk trees start at their own pads and
pass the clock muxes, which put their registers on clk in test mode.

The SRAM inputs need up to 0.9 ns of hold at the slow corner, so the clock
pins of the seven SRAMs (A_CLK and A_BIST_CLK) run 0.6 ns ahead of the mean
register clock pin. They are left off the register tree, and once that tree
stands each SRAM is hung on the tap whose arrival, plus its own buffer and
wire, comes nearest to that target. The buffer (sg13g2_buf_8) sits at the
tap, and the wire to the SRAM is repeated every 350 um with the same cell,
which keeps the clock slew at the SRAM pins under 0.2 ns at the slow corner.

scan_en is held at 0 by case analysis in operation, so only fanout and slew
bind it. Its buffer tree comes from design repair in placement, and the
clock tree stage fails if any of its nets drives more than eight pins.

Once the trees stand, the constraints are read again with propagated clocks,
and setup, then hold, is repaired with a hold margin of 0.1 ns.

The clock tree of the routed die is given below at each corner, from
extracted wires, with one corner loaded at a time.

==================================  ========  ========  ========
Figure                              slow      typ       fast
==================================  ========  ========  ========
Mean register clock arrival (ns)    3.827     2.462     1.614
Register arrival range (ns)         0.776     0.522     0.365
SRAM clock pin advance (ns)         0.56 to   0.37 to   0.25 to
                                    0.68      0.44      0.31
Largest clock network slew (ns)     0.185     0.135     0.107
==================================  ========  ========  ========

About 2.1 ns of the slow-corner arrival lies ahead of the clk pad, where the
constraints drive the pad's own input capacitance (1.9 pF) from a
sg13g2_buf_4. The tree of clk has 931 buffers and ten levels.

7 Routing
=========

Before global routing, spare cells are placed in 44 groups on a grid of
229.5 x 213.6 um over the L, each of 21 gates (inverters, buffers, NAND, NOR,
AND-OR and OR-AND gates, muxes and XOR), about 2 % of the instances. Every
input of a group is tied low by sg13g2_tielo cells of at most eight loads,
every output is left open, and the gates are dont_touch, so repair leaves
them until an ECO takes one. A grid anchor that falls on an SRAM moves past
its nearer long edge, and on past any SRAM stacked beyond it, so that every
point of the rows lies within 200 um of a group.

Signals are routed on Metal1 to Metal5, clocks on Metal2 to Metal5. The
global router holds back a share of the tracks of each layer, so that the
detailed router finds room at the pins. The shares are listed below.

=======  =====
Layer    Share
=======  =====
Metal2   0.40
Metal3   0.30
Metal4   0.10
Metal5   0.10
=======  =====

Heavier shares (0.65 on Metal2 and 0.50 on Metal3) overflowed by 240 tracks
at both ends of the west SRAM column. After the global route, setup and then
hold are repaired on its wires, and antenna violations are repaired with
sg13g2_antennanp diodes at a ratio margin of 20 %. Decap (sg13g2_decap_8)
then takes 5 % of the standard-cell area in free sites only, spread evenly
over the rows, so that no placed cell moves and the global routes stand.
After detailed routing the rows are closed with plain fill cells
(sg13g2_fill_1 to sg13g2_fill_8), never decap, because decap placed after
routing can break the Metal1 spacing to wires.

The last timing repair runs on the routed design with extracted wires, one
corner a session. Only nets whose pins were added, removed or moved lose
their wires and are routed again. Setup repair runs only on a miss, because
it also resizes paths that meet.

8 GDS
=====

The GDS is streamed from the final DEF with the cells' own layouts (standard
cells, I/O cells, bond pads and SRAMs) in place of their LEF views. Fill is
added to the top cell only, in square tiles, in passes on shifted grids until
no more tiles fit. The keep-out, the seal ring band (70 um) and the outlines
of the SRAMs, pads and bond pads get no metal fill. Activ and GatPoly fill
stay 1.2 um off every cell outline, because no device layer may lie over a
cell. The two take turns in 20 um blocks like a checkerboard, so that each
keeps its 1.1 um clearance to the other. The kit's seal ring is drawn last,
over the whole die.

The fill tiles are listed below (microns).

=================  =====  =====  =========
Layer              Tile   Pitch  Clearance
=================  =====  =====  =========
Metal1             1.0    1.3    0.45
Metal2             1.1    1.35   0.45
Metal3 to Metal5   1.0    1.6    0.5
TopMetal1, 2       4.0    6.5    2.5
Activ              3.0    3.5    1.2
GatPoly            2.0    2.5    1.2
=================  =====  =====  =========

9 Checks
========

The project's own checks of the layout are listed below. Each reads a DEF in
a fresh session and fails when its target is missed or when it finds nothing
to check.

========================  ====================================================
Check                     Target
========================  ====================================================
``check_floorplan.tcl``   Core box, utilization over the L within 53 +- 5 %,
                          keep-out empty, pad sides, macro orientation,
                          signals on Metal1 to Metal5, scan chain complete
``check_decap.tcl``       Decap at least 4 % of the standard-cell area
``check_spares.tcl``      Spare gates 2 +- 0.5 % of the instances, every
                          input tied, every output open, every point of the
                          rows within 200 um of a group
``check_clock_slew.tcl``  Slew at every pin of the clock network, at one
                          corner and one mode, within the constraints'
                          set_max_transition -clock_path
========================  ====================================================

The constraints set no clock-path transition limit, so the clock slew check
fails at every corner and mode for want of a limit. The largest slews it
measures are given in section 6.

10 Results
==========

The figures below come from the netlist of 40,167 cells, with the slow
corner for setup, the fast corner for hold where not marked otherwise, and
the constraints of the specification in func mode.

================================  ========================================
Figure                            Value
================================  ========================================
Placed cells, SRAMs               722,396 um2, 441,116 um2
Utilization over the L, placed    52.8 %
Utilization over the L, final     54.4 % (cells 759,524 um2)
Placed WNS (estimated wires)      0.000 ns
WNS on global routes, placed      -0.802 ns (three endpoints, ideal clocks)
Global route overflow, placed     0 tracks
WNS / hold after clock tree and   0.000 / 0.000 ns (slow and fast corner
repair on global routes           in one session)
Global route overflow, routed     3 tracks on 3 gcell edges
Detailed route violations         0
Antenna violations                0 (two diodes)
Hold buffers                      102 (clock tree stage 18, global route
                                  stage 84)
Decap                             2,989 cells, 5.00 % of the cell area
Spare gates                       924 in 44 groups, 1.95 % of 47,314
                                  instances, farthest row point 179 um
Routed setup WNS slow/typ/fast    +0.036 / +1.302 / +1.758 ns
Routed hold WNS slow/typ/fast     +0.347 / +0.205 / +0.109 ns
Routed, shift mode, hold          -1.574 ns slow, -0.738 ns fast, at inputs
                                  timed against the clk pin
Density after fill, over the die  Metal1 39.2 %, Metal2 35.3 %, Metal3
                                  41.9 %, Metal4 43.9 %, Metal5 42.6 %,
                                  TopMetal1 41.1 %, TopMetal2 36.0 %
Front-end density after fill      Activ 32.7 % (35 % required), GatPoly
                                  13.9 % (15 % required)
================================  ========================================

The three endpoints that miss on the placed global routes are operand
registers of the second MAC lane (``g_lane[1].u_lane.op_b``), reached from
the solver's program counter (``pc[2]``) through 27 cells. About 4.6 ns of
that path is logic, and a weak AND-OR gate of the operand select drives a
long wire to the lane. Repair after the clock tree closes it. The hold
misses in shift mode are input ports (``adc_sdo``, ``link_data``,
``link_frame``, ``scan_in``) whose minimum input delay of 0 ns counts from
the clk pin, while their registers are clocked 3.8 ns later.

Activ and GatPoly stay short of their global minimum, because the fill can
only use the area outside the cell outlines (the core margins and the bond
pad band) and the rows already carry the fill cells' own Activ and GatPoly.
