.. ===========================================================================
.. floorplan.rst  Die outline, SRAM places, grid, clock tree and routing
.. ===========================================================================

=====================
Nufenen-SCC floorplan
=====================

1 Outline
=========

The core is an L. Its bounding box (the core box) is sized so that cells
(without fill and decap) and SRAMs fill 53 % of the L on the final layout,
and is rounded up to whole sites (0.48 um) and rows (3.78 um). The L is
15/16 of the box. The height of the first trial (1,281.42 um) is kept,
because the east pad column and the SRAM stacks fix it, and the width
follows from the cell area, so the box stays wider than tall. The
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

The cell area is that of the final layout of a first run on a core box of
1,760.16 um (run A in section 10), in which the L was 51.4 % full at
placement and 53.7 % at the end. The L of a box of width W is
W x 1,201.10 um2 once the keep-out is taken off.

The outline follows from these values as listed below.

=====================  ======================  ================================
Item                   Value                   Derivation
=====================  ======================  ================================
Final cell area        694,402 um2             run A, netlist of 34,269 cells
SRAMs                  441,116 um2             seven macros
L area                 2,142,487 um2           (cells + SRAMs) / 0.53
Core box               1,784.16 x 1,281.42     3,717 sites x 339 rows
L area, rounded        2,142,984 um2           box less the keep-out
Core box origin        (350.40, 491.40)        70 + 70 + 180 + core margin
Keep-out               [1,338.24, 1,784.16] x  0.75 W and 0.25 H of the core
                       [0, 321.30]             box, core-relative, on the grid
Ring band at notch     24.00 x 22.68           ring of 22 um plus clearance
Die                    2,484.96 x 2,264.22     core box + 2 x origin
=====================  ======================  ================================

The rows form an L whose inner corner stops one ring band short of the
keep-out, at core-relative (1,314.24, 343.98). The core ring turns around the
notch inside that band (section 4). In die coordinates the keep-out is
[1,688.64, 2,134.56] x [491.40, 812.70]. The layout settings hold it in
core-relative form, and the GDS stream takes its die box from them.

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
North  17     108.53     pwm[0..5], IOVDD, VDD, VSS, IOVSS, pwm[6..11],
                         gate_en[0]
West   17     95.54      pwm[12..17], IOVDD, VDD, VSS, IOVSS, pwm[18..23],
                         gate_en[1]
South  18     102.50     spi_sclk, spi_cs_n, spi_mosi, spi_miso, VDD, VSS,
                         clk, link_clk, link_frame, link_data[0..3],
                         5 filler sites
East   19     85.49      6 filler sites, rst_n, test_mode, scan_en, scan_in,
                         scan_out, VDD, VSS, fault_n, adc_sdo[0..2],
                         adc_cnv, adc_sclk
=====  =====  =========  ==================================================

Each signal pad that drives or is driven by core logic, except the three
clock inputs, gets one buffer (sg13g2_buf_4) at the core edge in front of it.
The output adc_sclk is a clock source too, because the divided clock is
forwarded there, and has had its buffer since run r12.

The pin of each signal port lies on Metal5 inside its bond pad, whose metal
stack joins Metal2 to TopMetal2 over its whole area, because no signal may
end above Metal5. The supply ports keep their pins on TopMetal2.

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
u_work      MX      117.92      208.24      west column, pins up into channel
u_calib     R0      117.92      364.60      92 um above u_work, pins down
u_loop1     MX      117.92      733.84      west column upper half, pins up
u_loop0     R0      117.92      890.20      92 um above u_loop1, pins down
u_table2    MX      1,363.20    347.76      one row above the notch ring band
u_table1    R0      1,363.20    638.20      99 um above u_table2, pins down
u_table0    MX      1,363.20    837.26      back to back on u_table1, 7.7 um
                                            apart, pins up into the channel
==========  ======  ==========  ==========  ====================================

The west column stands 118 um from the west core edge. Each pair blocks
Metal2 and Metal4 over 784 um, so every vertical net of the west half passes
the column at one of its ends. The calibration data run north to the ADC
readers and the solver's nets south, and with the column at 80 um these
nets overflowed the global route by 37 tracks on 30 gcell edges at the
corners of u_calib and u_loop1 (run r05), where the gcells that a macro
covers in part leave three vertical tracks. Three changes give those nets
their tracks back. The west strip is 118 um wide. Beside the east end of
each pair, rows stop short of a corridor (x from 888.00 to 960.00 um, y from
192.60 to 444.60 um and from 718.20 to 970.20 um), so that no cell and no
local net takes its tracks. Each corridor reaches two gcells past the back
edges of its pair and two gcells over the end of the SRAMs, because in run
r12 the last overflowing gcell edges lay at its four corners, where the
nets that pass the column turn into the rows behind the SRAMs. The east end
of the column and every pin edge lie on the
global-route grid of 7.2 um from the die origin, so that no gcell is
covered by a macro in part along the ends or the pins. An edge with pins
lies 0.8 um inside a gcell on the pin side (0.9 um for u_table2), which
leaves the pins' own gcell almost free. Both channels open into the west
strip, where the west PWM output registers sit. The table island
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
Holding the read registers and input drivers at the pins in the channels
was tried as well, but the calibration and work data then left the lower
channel at its west mouth and overflowed there by 76 tracks.

The west strip beside the upper SRAM of each pair carries a soft blockage
as well. In run r12 the cells placed there made 127 of the 277 vertical
routes that crossed the strip at the height of u_calib, while the nets that
leave the lower channel at its west mouth and pass the column needed the
rest and overflowed by one track.

===============  ============================================
Channel          Box
===============  ============================================
West, lower      [0, 960.00] x [272.60, 364.60]
West, upper      [0, 960.00] x [798.20, 890.20]
Table, lower     [1,304.00, 1,784.16] x [539.10, 638.20]
Table, upper     [1,304.00, 1,784.16] x [1,028.60, 1,100.00]
Strip, lower     [0, 117.92] x [364.60, 432.74]
Strip, upper     [0, 117.92] x [890.20, 958.34]
===============  ============================================

4 Power grid
============

The grid is built of Metal1 rails on every row, Metal5 straps (horizontal),
TopMetal1 straps (vertical) and TopMetal2 straps (horizontal), and a core
ring 4 um off the rows. The vertical sides of the ring are TopMetal1 wires
8 um wide and 2 um apart. The horizontal sides are TopMetal2 wires 6.5 um
wide and 5 um apart, because the kit asks for 5 um of space beside a
TopMetal2 line wider than 5 um along a run of more than 50 um (rule TM2.bR,
section 5.25 of the kit's SG13G2 Layout Rules). Either pair takes 22 um,
and a TopMetal2 side has the lower resistance of the two (2.2 against
2.6 mOhm per um), since TopMetal2 is the thicker layer. VDD! and VDDARRAY!
of the SRAMs connect to VDD, and VSS! to VSS.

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
tighter than the rest. It is timing driven, and the design repair that it
runs on its way only weights the nets: none of its buffers is kept, since
they were chosen for a placement still in heaps (section 5.3).

Each SRAM output drives its read register alone. Before the first
legalization every read register is put in front of its pin, in the first
row outside the macro's halo on the pin side, because the placer pulled
some of them to the back side of their SRAM, where the wire round the
macro broke the 64 fF load limit of ``A_DOUT``. The nets with more than 512
loads that are neither clocks nor ties, the scan enable and the core reset,
then get balanced buffer trees of eight loads a group, found by halving
the set of loads along its longer side, before design repair.

Synthesis ties every constant SRAM input to one tie cell: the 352 BIST
mask pins (``A_BIST_BM``) and ``A_DLY`` of each macro. Design repair would
give each of those pins a tie cell of its own. The tied pins of each SRAM
are instead taken in groups of eight along the pin edge, and each group
gets a sg13g2_tiehi in front of its middle pin, 51 in all. The group nets
are dont_touch, so that repair keeps them. In run r29 this took the tie
cells from 4,826 to 2,068 um2.

Once the pad buffers are in, the two test clock selects and the register
that divides adc_sclk from clk are moved to the core edge in front of their
pads. adc_cnv is timed against adc_sclk at the pins, and its hold at the
fast corner is padded with delay cells, whose delay at the slow corner is
about 2.5 times as long, derates included, and comes off the setup of
adc_cnv there. The divider register placed among its reader drove its pad
through six repair inverters (1.0 ns at the slow corner), whose delay
scales less between the corners than that of the delay cells. With the pad
buffer and the register at its pad, the setup of adc_cnv at global route
rose from +0.08 to +0.58 ns (run r12).

5.1 Spare cells
---------------

Once placement is legal, and before the clock trees are built, spare cells
are placed in 44 groups on a grid of 223.0 x 213.6 um over the L. The
share of 2 % of the instances sets the number of gates in a group from
the cell count at that point. A grid anchor that falls on an SRAM moves
past its nearer long edge, and on past any SRAM stacked beyond it, so
that every point of the rows lies within 200 um of a group.

The contents of one group are listed below.

==================  =====  =============================================
Cells               Count  Pins
==================  =====  =============================================
Gates               18     inverters, buffers, NAND, NOR, AND-OR and
                           OR-AND gates, muxes and XOR, every input held
                           low by sg13g2_tielo, outputs open
sg13g2_dfrbp_1      2      D held low by sg13g2_tielo, RESET_B held high
                           by sg13g2_tiehi, CLK on clk, Q and Q_N open
sg13g2_tielo        5      at most eight loads each
sg13g2_tiehi        1      both RESET_B pins of the group
==================  =====  =============================================

The clock pin of each spare flip-flop is joined to the clk net before the
tree is built, so the tree builder takes it as a sink like any register
and balances it with them. An ECO that uses a spare flip-flop therefore
changes no clock net and needs no new tree branch. A clock pin held by a
tie cell was not chosen, because every spare flip-flop would then be an
unclocked register with an unconstrained D pin in the sign-off timing,
and an ECO would have to move the pin onto a leaf net and rebalance that
leaf. With D low and RESET_B high a spare flip-flop adds no timing path,
while its clock pin is held to the same slew limit as every other
register. For this the spares must be inserted ahead of the clock tree.

The gates and tie cells are dont_touch, so repair leaves them until an
ECO takes one. The flip-flops are not, because the tree builder refuses
a sink with dont_touch. Spare flip-flops hold no function, so they are
plain flip-flops and stay outside the scan chain. The chain check and
the scan-shift simulation leave out a flip-flop only when it is named as
a spare cell and drives nothing, and any other flip-flop without scan
fails both.

5.2 Slew limit of data nets
---------------------------

Data nets are held to Liberty's limits: 2.507 ns on the cells and 0.595 ns
on the SRAM inputs, the last index points of their delay and constraint
tables, so every register and SRAM pin is read inside its tables. Design
repair keeps 10 % of each limit in hand for the wires still to come. The
specification sets no slew limit of its own, and the sign-off timing
holds every pin to Liberty's limits.

Release 2.1 held every data net to 0.50 ns in the layout's repair,
because the repair left minimum-size gates on long wires wherever their
path met timing. The setup margin of release 2.0 (run r11, +0.060 ns) was
that of such a path, two sg13g2_xnor2_1 of the write-data parity of u_work
at 0.54 and 1.04 ns of slew. The limit cured that path, but it buffered
every slow net whatever its slack, and two thirds of the repair buffers of
run r18 lay on paths with 2 ns of slack or more (run r19). The cause is
met on the paths themselves instead. Timing repair aims at a setup slack
of 0.35 ns from the clock tree on, the release's goal of +0.30 ns at the
slow corner and 0.05 ns for the wires that routing and extraction still
change, and it sizes or buffers the drivers of the paths below that. The
derivation is listed below.

==========================================  ===============  =========================================
Figure                                      Value            Bearing on the margin
==========================================  ===============  =========================================
Release goal of setup, slow corner          +0.30 ns         half the margin of release 2.1
Worst setup, repair aimed at +0.05 ns       +0.125 ns        trial N of run r20: the parity path of
                                                             run r11 again, an a22oi_1 at 1.12 ns of
                                                             slew into 84 fF
Worst setup, repair aimed at +0.35 ns       +0.40 to         trials R, X and Z of run r20
                                            +0.59 ns
Allowance for routing and extraction        0.05 ns          wires change after the last repair on
                                                             global routes
Repair margin                               0.35 ns          goal plus the allowance
==========================================  ===============  =========================================

From the tree on, repair changes only the cells of paths under the
margin. The last repair ends with a second session at the slow corner,
because the hold repair of the fast session sizes cells down and left
nets into the SRAMs over their limit at the slow corner in run r12.

The slew of the data nets of run r22, at the slow corner in func with the
routed parasitics and without the clock nets (``make slew-report``), is
summarized below.

=============================================  ==============================
Figure (run r22, slow corner, func)            Value
=============================================  ==============================
Data nets                                      39,991
Worst slew                                     1.975 ns, nand3_1, one load,
                                               809 um of wire
Nets over 1.0 ns                               399, 373 of them behind a
                                               size-1 cell
Nets over 1.5 ns                               20
Least setup slack through a net over 1.0 ns    +0.367 ns
Worst slew at an SRAM input                    0.466 ns (limit 0.595 ns)
Worst slew at a pad input                      0.616 ns
Worst slew at a clock gate enable              1.328 ns, 3 nets over 1.0 ns
=============================================  ==============================

The release needs no tighter limit on any data net. The slowest nets are
single loads at the end of 650 to 1,040 um of wire behind minimum-size
gates (an a22oi_1 on eight of the worst ten), and they lie on paths with
slack. The worst ten have +1.0 to +3.3 ns of setup slack, and no net over
1.0 ns has less than +0.367 ns, above the repair margin. No net over
1.0 ns ends at an SRAM input or a pad. The SRAM inputs keep their own
limit of 0.595 ns, and the slowest net ends at a repair buffer that drives
A_ADDR[2] of u_loop1 with 0.178 ns. The three clock gate enables over
1.0 ns are timed at the gate's latch like any register pin, and their
setup slack is at least +1.58 ns.

A slow edge lengthens the delay of the cell that it drives, and the
sign-off timing already holds that delay, through the same tables. Every
pin stays below 2.507 ns, the last index of the cell tables, so no value is
read beyond a table. Above 1.263 ns the tables have no further index until
2.507 ns, so every net above 1.263 ns, the 20 over 1.5 ns among them, is
read by interpolation across that one step. A tighter limit would buffer
these nets whatever their slack, which is what the 0.50 ns limit of release
2.1 cost (section 5.3). Coupling noise on the long slow wires is not
covered by these figures.

5.3 Area recovery
-----------------

The specification's utilization of 53 % over the L allows 694,665 um2 of
standard cells (cells without fill, decap and taps, which is the sign-off's
``cell_area_um2``) beside the 441,116 um2 of the SRAMs. Release 2.1 had
746,168 um2, 51,503 um2 over (run r19). The recovery plan and its figures,
each measured in run r20 on one change against its base, are listed below.
Decap is not counted in the cell area, so its share of 5 % stays.

========================================  ==================  ==============  ==========================================
Item                                      Cause (run r19)     Saving um2      Measured (run r20)
========================================  ==================  ==============  ==========================================
No repair kept in global placement,       66,492 um2 of       about 41,800    trial D against r18: 704,394 against
data nets at Liberty's limits             kept buffers,       net of the      746,168 um2, repair buffers from 88,522
(section 5.2)                             0.50 ns on every    repair that     to 38,182 um2
                                          net                 replaces it
SRAM read registers at their pins         placer's places     none, needed    trial J: electrical check passes
                                                              for the 64 fF
                                                              limit
buf_4 at the clock tree's leaves          buf_8 leaves of     about 6,900     trial K to L: tree from 26,096 to
                                          eight pins                          19,204 um2
Synthesis at the highest effort           medium effort       about 11,100    synthesis estimate, 1,846,893 to
                                                                              1,835,759 um2 with pads and SRAMs
Scan chain by clock leaf (section 6)      hold cells on       about 5,900     trial X to Z, same tree: hold cells
                                          links between                       from 9,925 to 4,019 um2
                                          leaf nets
Balanced trees of the scan enable and     repair chains       about 2,200     trial Z2 to Z, same placement: 39,111
core reset                                up to 20 deep                       to 36,885 um2 with the repair
Total                                                         about 68,000    trial Z: 689,345 um2, 56,823 less
========================================  ==================  ==============  ==========================================

The savings do not add exactly, because every change moves the placement
and the tree. Trials that differ only after global placement ended up to
9,072 um2 apart, most of it in the clock tree and the hold cells, so the
margin of trial Z under the goal lies inside that spread (run r20,
section 4).

With the RTL of release 2.4 the layout without the SRAM tie groups of
section 5 came to 697,172 um2, 2,507 um2 over the goal. The groups took
the tie cells down by 2,758 um2, and the whole layout to 694,039 um2
(run r29).

6 Clock trees
=============

Each clock gets a buffer tree from the core side of its pad. The tree of clk
is built of sg13g2_buf_8 and sg13g2_buf_16 cells with a sg13g2_buf_16 at the
root and sg13g2_buf_4 at the leaves, since weaker cells and a bound on the
buffer distance gave trees of up to 29 levels over this core. A leaf of
eight clock pins stays inside the clock slew limit with a buf_4, and the
buf_8 leaves of release 2.1 took about 6,900 um2 more (run r20). Every net of the tree drives at most eight
pins (Liberty's fanout limit), and the skew is bounded at 0.15 ns in the
build. The 17 clock gates (specification, section 15) are placed by the
placer among the registers of their banks, and each gate is the root of a
branch of its own: the tree builder buffers the gated net below the gate
and balances the branch with the free ones, so a closed gate stops its
branch as well as its registers. In run r13 this took the tree from 872 to
920 buffers, with each gate's clock pin about 1.05 ns ahead of the last
register. The gate samples its enable at the rising edge of that early
clock, so each enable path loses the delay of its branch. The worst enable
path of a new gate still kept 2.43 ns of setup slack at the slow corner.
The link_clk and spi_sclk trees start at their own pads and pass the clock
muxes, which put their registers on clk in test mode.

The SRAM inputs need up to 0.9 ns of hold at the slow corner, so the clock
pins of the seven SRAMs (A_CLK and A_BIST_CLK) run 0.6 ns ahead of the mean
register clock pin. They are left off the register tree, and once that tree
stands each SRAM is hung on the tap whose arrival, plus its own buffer and
wire, comes nearest to that target. The buffer (sg13g2_buf_8) sits at the
tap, and the wire to the SRAM is repeated every 250 um with the same cell.
At 350 um the BIST clock pin of u_calib reached 0.155 ns at the typical
corner, above the 0.15 ns that the clock pins are held to there. The
advance costs the write paths into the SRAMs what it gives their read
paths. In the flow's own timing of run r12 the write paths kept at least
1.14 ns of setup at the slow corner and the read paths at least 1.03 ns,
so the advance stays as it is.

The output pins of clk (pwm, gate_en and fault_n) are timed from the clk pin
over the whole tree, the register, its test-mode gate and a pad of about
4 ns into 5 pF, against 7.5 ns of the two cycles. That leaves about 1 ns for
the register and its wire, and in trial runs these pins missed by up to
0.26 ns. The register in front of each such pad (found back from the pad
through at most six gates, not counting buffers and inverters) is
therefore hung on an earlier tap in the same way, 0.25 ns ahead of the
mean. A larger advance of 0.5 ns made the hold repair put its buffers on
the register outputs, which are the output paths themselves. The sign-off
holds these registers within 0.5 ns of the mean. The tap lands within
0.08 ns of its target when the tree is built, and routing and the last
repair moved the earliest register by up to 0.16 ns more, so with an
advance of 0.3 ns one pwm register of run r12 stood 0.507 ns ahead. At
0.25 ns the earliest stands 0.462 ns ahead, and every output of clk still
meets setup by 0.63 ns or more at sign-off. The net from the clk pad to the root buffer takes
no tap, because the pad drives it weakly.

scan_en is held at 0 by case analysis in operation, so only fanout and slew
bind it. Its buffer tree is built in placement (section 5) and completed by
design repair, and the clock tree stage fails if any of its nets drives
more than eight pins.

Once the trees stand, the scan chain is taken again. Within each band of
60 um the flops of one leaf net follow each other, and the groups follow
in the band's direction by their mean x. The first and the last flop keep
their places. A link between flops of two leaf nets sees the skew between
them, and at the fast corner such links took most of the hold cells: in
trial X of run r20, 763 hold cells (9,925 um2), and 348 (4,019 um2) on the
same placement and tree with the chain taken by leaf (trial Z), where 4,247
of the 5,486 links stay on one leaf net.

Once the trees stand, the constraints are read again with propagated clocks,
and setup, then hold, is repaired with a hold margin of 0.1 ns. From here on
every repair session loads the func constraints and the shift constraints
as two modes, each with a scene at every corner of the session, so that
hold repair also pads the tester inputs (adc_sdo, link_data, link_frame,
scan_in, scan_en). Their minimum input delay of 0 ns counts from the clk
pin, while their registers are clocked about 3.8 ns later at the slow
corner. bist times the same paths as func and needs no mode of its own.

The SDC holds the clock network to 0.22 ns at every corner
(set_max_transition -clock_path). The clock slew check reads the routed
layout on the sign-off's extraction (``extract_routed`` in
``flow/load.tcl``), since the layout tool's own extraction gives the same
capacitance but far less resistance. On that extraction the layout of
commit b2a9d31 (run r34) reaches 0.194 ns at the slow corner and 0.148 ns
at typical. The slow and fast figures are read with the wire capacitance
of their corner (section 7).

Each SRAM's clock pins are driven by a repeater chain from a tap on the
clk tree. Only taps whose box to the point in front of the pins holds no
macro are taken, so that the chain reaches the pin edge without going
round a macro: u_loop0 and u_loop1 face their pins into the channel
between them, and a chain from below u_loop1 ends in several hundred
microns of wire round its west end. The tree stage stops if no tap faces
the pins.

The clock tree of the routed die (run r07) is given below at
each corner, from extracted wires, with one corner loaded at a time.

==================================  ========  ========  ========
Figure                              slow      typ       fast
==================================  ========  ========  ========
Mean register clock arrival (ns)    4.191     2.515     1.534
Register arrival range (ns)         0.983     0.640     0.448
SRAM clock pin advance (ns)         0.41 to   0.26 to   0.17 to
                                    0.71      0.46      0.31
Largest clock network slew (ns)     0.188     0.131     0.098
==================================  ========  ========  ========

About 2.1 ns of the slow-corner arrival lies ahead of the clk pad, where the
constraints drive the pad's own input capacitance (1.9 pF) from a
sg13g2_buf_4. The range of arrivals takes in the 27 early output
registers (about 0.24 to 0.31 ns ahead when the tree is built). The trees hold 871
buffers, and the early clock pins 34 tap buffers and 201 repeaters.

7 Routing
=========

Signals are routed on Metal1 to Metal5, clocks on Metal2 to Metal5. The
global router holds back a share of the tracks of each layer, so that the
detailed router finds room at the pins. The shares are listed below.

=======  =====  ===============================
Layer    Share  Tracks held back of each gcell
=======  =====  ===============================
Metal2   0.33   5 of 15
Metal3   0.30   6 of 17
Metal4   0.06   1 of 15
Metal5   0.10   2 of 17
=======  =====  ===============================

Heavier shares (0.65 on Metal2 and 0.50 on Metal3) overflowed by 240 tracks
at both ends of the west SRAM column. The router rounds a share down to
whole tracks, so the shares of 0.40 and 0.10 of run r11 held back six and
two of the 15 vertical tracks on Metal2 and Metal4. With them, and with the
larger netlist of the data slew limit, the global route of run r12 left one
or two gcell edges over on every pass, all vertical or at the corners of
the SRAM pairs: beside the ends of u_calib and u_loop0, in the corridors,
and in the west strip in the lane of the TopMetal1 strap at x = 439.6 um,
whose via stacks leave it 16 or 17 vertical tracks where the lanes beside
it have 22 to 24. Each vertical layer
now gives one track more, Metal4 because it carries no pins, and Metal2
down to five held back of 15.

The router also routes without timing weights. Weighted, the nets of least
slack kept their shortest routes round the ends of the pairs. With the
shares above, the first route after the clock tree left one edge over with
the weights and none without them, and setup at global route showed no
negative slack either way.

After the global route, setup and then hold are repaired on its wires in an
incremental session. The incremental route spreads only the nets that the
repair touched round the others and left one or two edges over in run r12,
so the whole die is then routed afresh, which left none, and the detailed
router starts from that route. Antenna violations are repaired with
sg13g2_antennanp diodes at a ratio margin of 20 %.

The SRAM LEFs give a gate area on every input pin and a diffusion area on
every output pin, so the antenna check and its repair see the nets into and
out of the macros like any other. Up to run r05 every SRAM input and every
gate that an SRAM output drives got a diode by rule, 1,932 in all
(1,580 SRAM inputs and 352 loads of SRAM outputs, along the pin edges in
the channels), while the repair found a single net that needed one. The
rule is dropped, and only the repair places diodes. In run r07 the global
route left no net over its ratio. The detailed router found 126 nets over
it on its own routes and mended them with 129 jumpers, each of which moves
a span of a lower layer up, and 3 diodes, and a second pass one more net
with a jumper. The die holds 3 diodes in all. The router does not log
which nets these were. Decap (sg13g2_decap_8)
then takes 5 % of the standard-cell area in free sites only, spread evenly
over the rows, so that no placed cell moves and the global routes stand.
After detailed routing the rows are closed with plain fill cells
(sg13g2_fill_1 to sg13g2_fill_8), never decap, because decap placed after
routing can break the Metal1 spacing to wires.

The last timing repair runs on the routed design with extracted wires, one
corner a session: slow, fast and slow again. Each session starts from the
sign-off's extraction of the routed layout (section 6), so that its slack,
its slew misses and the clock pins over its aim of 0.20 ns are those that
the sign-off reads; after its own edits, whose nets have no wires yet, it
takes the layout tool's extraction. The fast session catches hold
misses that only it sees, such as adc_cnv against the forwarded adc_sclk,
and the second slow session mends the nets that the fast one left over
their slew limit (section 5.2).
Only nets whose pins were added, removed or moved lose their wires and are
routed again. Setup repair runs only where the slack is under 0.05 ns,
because it also resizes paths that meet, and then aims at 0.05 ns. The plain fill cells are taken
out before the repair and put back after it, while the decap stays.

The extraction rules are nominal. The sessions of the last repair and the
timing reports therefore scale the extracted wire capacitance by 1.12 at
the slow corner and by 0.88 at the fast corner. Read at nominal wires, a
solver path (``sub[0]`` to ``st_value[7]``), whose weak gates drive wires
of 0.2 pF, met setup by 0.63 ns while it missed by 0.02 ns with the
slow corner's capacitance.

8 GDS
=====

The GDS is streamed from the final DEF with the cells' own layouts (standard
cells, I/O cells, bond pads and SRAMs) in place of their LEF views. Fill is
added to the top cell only, in square tiles, in passes on shifted grids until
no more tiles fit. The keep-out, the seal ring band (70 um) and the outlines
of the SRAMs, pads and bond pads get no metal fill. Activ and GatPoly fill
stay 1.2 um off every cell outline, because no device layer may lie over a
cell, and cover the core margins, the band between core ring and pads and
the bond pad band. They share one tile, a GatPoly square over an Activ
square with 0.3 um of overhang on every side, as in the kit's own fill. The
kit's rules ask for at least 0.18 um of GatPoly end cap over Activ fill and
set no spacing between the two fill layers. The kit's seal ring is drawn
last, over the whole die.

Metal3 and Metal5 are filled more densely than Metal4, because with the
tile of Metal4 two 800 um windows over SRAMs, one of them over the
keep-out as well, stayed at 24.1 % and 22.9 % of Metal3, and in run r06
two windows over the west column and the table island fell short of the
kit's 25 % on Metal5. Both take a 1.6 um tile first where it fits and a
1 um tile in the gaps. In run r21 the window from (400, 800) to (1200,
1600) over u_calib and u_loop1 reached 24.986 % of Metal5 with 1 um tiles
alone, and 27.584 % with both on the same routed design. The fill tiles
are listed below (microns).

=================  =====  =====  =========
Layer              Tile   Pitch  Clearance
=================  =====  =====  =========
Metal1             1.0    1.3    0.45
Metal2             1.1    1.35   0.45
Metal3, Metal5     1.6    2.04   0.45
                   1.0    1.44   0.45
Metal4             1.0    1.6    0.5
TopMetal1, 2       4.0    6.5    2.5
Activ              3.6    5.0    1.2
GatPoly            4.2    5.0    1.2
=================  =====  =====  =========

9 Checks
========

The project's own checks of the layout are listed below. Each reads the
layout, or the abstract of the hand-off, in a fresh session and fails when
its target is missed or when it finds nothing to check.

==============================  ====================================================
Check                           Target
==============================  ====================================================
``check_floorplan.tcl``         Core box, utilization over the L within 53 +- 5 %,
                                keep-out empty, pad sides, macro orientation,
                                signals on Metal1 to Metal5, scan chain complete
                                apart from the spare flip-flops
``check_decap.tcl``             Decap at least 4 % of the standard-cell area
``check_spares.tcl``            Spare cells 2 +- 0.5 % of the instances, two
                                flip-flops in each group, every input tied, every
                                spare clock pin on the clk tree, every output
                                open, every point of the rows within 200 um of a
                                group
``check_clock_slew.tcl``        Slew at every pin of the clock network, at one
                                corner and one mode, on the sign-off's
                                extraction, within the constraints'
                                set_max_transition -clock_path
``check_soft_reset_path.tcl``   Core soft reset, at one corner and one mode
                                (section 9.1)
``check_sram_load.tcl``         Load on every SRAM output at the slow corner
                                within its Liberty limit (section 9.2)
``check_lef_pins.py``           Every signal pin of the abstract on Metal5 keeps a
                                lane of at least the wire width (0.2 um) free of
                                obstruction up to the die edge
``topmetal2_space.drc``         No TopMetal2 space below 5 um beside a line wider
                                than 5 um along a run of more than 50 um, drawn
                                metal and fill together (rule TM2.bR), run by the
                                sign-off DRC check on the final GDS
==============================  ====================================================

The kit's deck holds TM2.bR among its recommended rules, and it checks the
layer against the wide parts of the layer itself, so a pair of lines that
are both wide shields itself and gives no marker. The own rule makes the
same check with no shielding and counts fill as well, and it marks a
layout with no TopMetal2 at all. ``make drc-cases`` runs it on eleven small
cases and expects exactly the markers of each, a marker from each side
where both lines are wide. On the same layouts the kit's deck finds only
the wide line beside a narrow strap.

The hand-off abstract blocks every layer that the die uses over its whole
area. Each signal pin lies on Metal5 in its bond pad, whose own metal the
abstract writer counts as obstruction, so the Metal5 obstruction is cut
back by one spacing around every signal pin. The pins then open onto the
seal ring band, which holds no Metal5 in the abstract. The abstract of
release 1.0 fails the pin check on all 48 signal pins.

9.1 Soft-reset paths
--------------------

A core soft reset starts at the pulse register
``u_core.u_spi_regs.core_soft_rst`` and reaches the datapath through the
clear register ``u_core.dp_clear_q``. Only these two names are given to the
check. It finds the rest by query and runs once for each corner (slow,
fast) and mode (func, bist), with the clear arcs of the timer enabled.
``make soft-reset-path-check`` runs the four sessions, and SOFT_RESET_ODB
names the database of another run.

The endpoint classes are listed below. Each but the clock gates must be
found in the design, or the check fails.

================  ================================================
Class             Pins
================  ================================================
register          D, SCD and SCE of every register
async             RESET_B and SET_B of every register
gate              GATE and SCE of every clock gate
select            SRAM A_MEN
write             SRAM A_WEN
read              SRAM A_REN
address           SRAM A_ADDR
data              SRAM A_DIN
mask              SRAM A_BM
bist              SRAM A_BIST_* inputs with a check
================  ================================================

From each of the two registers the timer's fanout walk, which honours case
analysis, gives the endpoints reached. Where it meets an asynchronous pin,
the walk goes on through that register's clear or set arc, and the register
counts as held by the reset. A path to the data pin of a held register is
blocked and is not timed. Every other endpoint reached must meet setup and
hold. A crossing into link_clk or spi_sclk keeps only its bound on the latest
arrival, because the constraints take its hold check away.

The check fails on either register missing, on an empty endpoint class, on
a register that reaches no timed register pin, on an endpoint reached
without a setup or hold check (an asynchronous pin cleared through a clear
arc is one), and on negative slack. It prints, for each class, the pins
found and reached and the worst setup and hold slack, the number of
endpoints reached through clear arcs, and the worst paths in full.

On the databases of release 1.0 and 1.1 the soft reset drives the
asynchronous clear of the datapath, and the check fails in every session.
The results at the slow corner in func are given below.

===================================  ================  ================
Figure                               1.0               1.1 (ECO 1)
===================================  ================  ================
``dp_clear_q``                       missing           missing
Endpoints reached                    9,350             9,230
Reached through clear arcs           9,298             9,154
Registers held asynchronously        2,385             2,337
Endpoints without a check            2,383             2,335
Setup, worst (ns)                    -5.868            -5.950
Hold, worst (ns)                     +0.778            +0.841
===================================  ================  ================

The core soft reset of revision 2.0 is a synchronous clear, launched by
``dp_clear_q`` and loaded into each datapath register at the clock edge,
rather than an asynchronous clear launched by a register. With the clear
arcs the reset reached 9,300 endpoints across the die within one cycle,
through a tree that timing left unchecked, and 1,500 of them missed setup
by up to 5.9 ns. As data, the clear is one timed net from a register that
the repair buffers like any other, and it costs 919 cells. On the layout of
run r11 no path from the soft reset passes a clear arc, and the worst
slack from ``dp_clear_q`` is +0.344 ns for setup (slow, to the data pins of
u_work) and +0.195 ns for hold (fast).

9.2 SRAM output loads
---------------------

The read-data outputs (A_DOUT) of both SRAM types have a load limit of
64 fF in the PDK's Liberty. The check finds the SRAMs by their master name
(RM_IHPSG13_1P_*), extracts the final layout at the slow corner like the
other checks, and compares the load on every output pin with the
max_capacitance of that pin. The pass bar is the limit itself, which
sign-off judges, and not the limit less the repair margin. The check
prints the worst pin of each SRAM and the margin of the worst pin. It
fails on any pin over its limit, when no SRAM or no output pin is found,
and when a limit or a load cannot be read. ``make sram-load-check`` runs
it, and ``make layout-checks`` includes it.

The limits are read from the PDK's own SRAM views. The flow's copy of the
64x64 view gives the limit as "6.4e-14", a value in farads in a library
whose unit is the pF, which the timer takes as almost nothing. Repair
therefore reports all 256 outputs of the four 64x64 macros as over their
limit at every stage (run r22) and cannot tell those that are really over,
so their loads rest on the placement of the read registers (section 5)
and of the repair buffers behind them.

The results on run r22 and on trial Z2 of run r20 (trial Z without the
fanout trees) are given below.

==============================  ======================  ======================
Figure                          Run r22                 Trial Z2 (run r20)
==============================  ======================  ======================
SRAMs, output pins              7, 352                  7, 352
Worst pin                       A_DOUT[9] of u_table1   A_DOUT[28] of u_calib
Load at the slow corner         51.34 fF                74.32 fF
Margin to 64 fF                 +12.66 fF               -10.32 fF
Worst pin of a 64x64 SRAM       A_DOUT[12] of u_calib,  A_DOUT[28] of u_calib,
                                41.98 fF                74.32 fF
Pins over the limit             0                       5, all of u_calib
Result                          pass                    FAIL
==============================  ======================  ======================

In trial Z2, A_DOUT[28] of u_calib drives a buffer of timing repair about
340 um to the west, over 386 um of wire. The flow's extraction reads about
1 fF more on that pin than the sign-off extraction (74.32 against
73.35 fF), so four further pins of u_calib, from 64.39 to 66.52 fF, fail
the check although sign-off passed them.

10 Results
==========

Release 2.2 keeps the floorplan, power grid and clock structure, and
changes the flow as section 5.3 lists. Its figures are given in the record
of run r22: setup +0.401 ns and hold +0.099 ns in the sign-off timing,
52.8 % utilization over the L (689,345 um2 of cells), 41,680 instances and
16.27 mW at the workload.

The figures of this section are those of release 1.0. The layout of
revision 2.0 keeps the floorplan, power grid, clock structure and flow, and
its figures are given in the records of runs r10 and r11: setup +0.060 ns
and hold +0.091 ns in the sign-off timing, 53.0 % utilization over the L
and 42,180 instances. Run r12 added the data slew limit (section 5.2) and
the placement and routing changes of sections 3, 5 and 7: setup +0.629 ns
and hold +0.064 ns in the sign-off timing, 55.1 % utilization and 46,708
instances.

Run A took a netlist of 34,269 cells (5,443 registers) through the whole
flow on a core box of 1,760.16 um and sized the box (section 1). The
figures below come from run r07, the closing ``make signoff`` from a clean
checkout, which took the netlist of 34,376 cells (5,469 registers, 60 pads
and seven SRAMs) through the whole flow on the box of section 1. Setup is
read at the slow corner and hold at the fast corner unless marked
otherwise, in func mode, each corner in a session of its own.

The stages of run r07 are listed below. The placed figures use estimated
wires and ideal clocks, the later ones propagated clocks. The routed
figures use extracted wires with the corner's capacitance and are taken
before the last repair.

=================  ========  ========  ========  ==========  =====
Stage              WNS (ns)  TNS (ns)  Hold      Overflow    DRC
                                       (ns)      (tracks)
=================  ========  ========  ========  ==========  =====
Placed             0.000     0.000     n/a       n/a         n/a
Clock tree         0.000     0.000     0.000     n/a         n/a
Global route       0.000     0.000     0.000     0           n/a
Detailed route     -0.568    n/a       +0.038    n/a         0
Final              +0.091    0.000     +0.094    n/a         0
=================  ========  ========  ========  ==========  =====

The global route first overflowed on 7,240 gcell edges and cleared them
all in seven of its extra passes, and the incremental route after repair
left no congestion either. The setup misses after detailed routing lie on
the output pins and on the reset release to the SPI flops. The last
repair closes them. A zero under Clock tree and Global route is the
timer's report of no negative slack.

The final timing of run r07 is given below for every mode and corner.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
======  ======  ==========  ==========  ==========  ==========
func    slow    +0.091      0.000       +0.309      0.000
func    typ     +1.219      0.000       +0.179      0.000
func    fast    +1.664      0.000       +0.094      0.000
bist    slow    +0.091      0.000       +0.309      0.000
bist    typ     +1.219      0.000       +0.179      0.000
bist    fast    +1.664      0.000       +0.094      0.000
shift   slow    +11.430     0.000       +0.309      0.000
shift   typ     +16.302     0.000       +0.179      0.000
shift   fast    +18.875     0.000       +0.094      0.000
======  ======  ==========  ==========  ==========  ==========

Other figures of run r07 are listed below.

================================  ========================================
Figure                            Value
================================  ========================================
Utilization over the L, final     52.6 % (cells 686,266 um2, SRAMs
                                  441,116 um2)
Detailed route violations         0 (routed and after the last repair)
Antenna diodes                    3
Hold buffers                      233 in the final layout (clock tree
                                  stage 108, global route stage 108, last
                                  repair 17)
Decap                             2,700 cells, 5.00 % of the cell area
Spare gates                       836 in 44 groups, 2.01 % of 41,617
                                  instances, farthest row point 161 um
Clock network slew, worst         0.188 ns slow, 0.131 ns typ, 0.098 ns
                                  fast (limit 0.22 ns)
================================  ========================================

The slack that the sign-off timing reads on run r07, with its own
extraction, is +0.358 ns for setup and +0.090 ns for hold. The figures of section 6 come from run r07.
All of them rest on the slow, typical and fast Liberty views of the cells,
pads and SRAMs, so none is an estimate from typical models alone.

The extraction of the flow counts the port pin inside each bond pad as
1.62 pF of wire, so an input port carries 1.86 pF where sign-off counts
0.24 pF. The flow therefore starts every input, clk included, about 1.8 ns
later at the slow corner than sign-off does. Paths between registers don't
see the difference, while paths from input ports are read more
pessimistically in the flow.

The routed die of release 2.5 (run r33) is shown below (Metal1 to Metal5
and the pads).

.. image:: ../runs/routed.png
   :width: 600
