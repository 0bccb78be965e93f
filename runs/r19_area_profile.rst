.. ===========================================================================
.. r19_area_profile.rst  Where the cell area of release 2.1 goes
.. ===========================================================================

================================================
Run r19: where the cell area of release 2.1 goes
================================================

Run r19 is a reading of the database of run r18 (release 2.1, commit
16b1432), no new layout. ``make area-report`` on that database ran the
class table (flow/area_classes.py) and the repair-tree table
(flow/report_repair_trees.tcl, slow corner, func mode, extracted wires, the
sign-off reading of the constraints). The cell area of release 2.1 is
746,168 um2 against the specification's 694,665 um2, 51,503 um2 over.

1 Area by class
===============

A cell's class comes from its master and from the name that the stage
which inserted it gives it. The stage of a repair buffer is the first stage
database that holds it. Logic is split by unit as in the picture of the
units: registers keep their unit's path, and each gate takes the unit of
most of its neighbours. Run r11 (release 2.0, no data slew limit) is given
from its own record, whose database is gone.

====================================  =======  ===========  ======
Class (run r18)                       Cells    Area um2     Share
====================================  =======  ===========  ======
Flip-flops                            5,487    349,022      46.8 %
Logic, force solver                   7,311    68,886       9.2 %
Logic, ADC readers                    6,274    58,629       7.9 %
Logic, SPI registers                  3,172    30,083       4.0 %
Logic, current loop                   2,954    29,034       3.9 %
Logic, link receiver                  2,207    19,374       2.6 %
Logic, PWM banks                      1,822    15,782       2.1 %
Logic, coil assignment                1,648    15,511       2.1 %
Logic, SRAM wrappers                  1,285    13,272       1.8 %
Logic, control                        715      6,681        0.9 %
Logic, memory BIST                    167      1,499        0.2 %
Clock gates                           17       524          0.1 %
Clock tree buffers                    1,053    26,166       3.5 %
Repair buffers, global placement      8,352    66,492       8.9 %
Repair buffers, detailed placement    2,330    18,311       2.5 %
Repair buffers, clock tree stage      107      907          0.1 %
Repair buffers, global route          272      2,199        0.3 %
Repair buffers, last repair           52       613          0.1 %
Hold buffers                          321      3,821        0.5 %
Pad buffers                           14       298          0.0 %
Spare cells                           1,320    16,446       2.2 %
Tie cells                             361      2,620        0.4 %
Antenna diodes                        0        0            0.0 %
Total                                 47,241   746,168
Decap (not counted)                   2,932    37,239
====================================  =======  ===========  ======

The synthesized logic and the flip-flops, 621,637 um2 after the scan
swap, grew by only 3,650 um2 through sizing up to the final layout. Repair buffers take 88,522 um2, 11.9 % of the cell area, and
75 % of them were inserted during global placement. Run r11 had 5,418
repair buffers and run r12, with the data slew limit, 9,673.

2 Repair buffers of global placement
====================================

Timing-driven global placement runs design repair twice on its way, at an
overflow of about 0.3 and 0.2, and keeps what the repair inserted. In run
r18 the first pass, at iteration 60 of 259, added 81,311 um2 (+13.4 %), the
second one 6,995 um2 (+1.0 %), and the two together 88,305 um2 (+14.5 %).
The layout tool's lines with these figures are in
tools/logs/r19_global_place_repair.txt.

At an overflow of 0.3 the cells still stand in heaps, and the nets that
the repair buffers for the 0.50 ns limit are those of that placement, not
of the final one. The buffers stay and are placed like any cell, and the
detailed placement's repair adds 18,311 um2 more on the final wires.

3 Repair trees
==============

A tree is every repair buffer reached from one driver of the synthesized
netlist through repair buffers alone. Run r18 has 4,419 of them. Their
worst slack is the least setup slack at the outputs of their cells. The
slack without the limit is that at the same driver in trial D of run r20,
which has no data slew limit and the same netlist.

=====================  ======  ======  ========  ==================  ==============
Slack with the limit   Trees   Cells   Area um2  Median sinks, wire  Minimum-size
                                                                     drivers
=====================  ======  ======  ========  ==================  ==============
Under 0.3 ns           11      41      720       1, 812 um           36 %
0.3 to 1 ns            72      206     2,281     5, 249 um           62 %
1 to 2 ns              970     2,022   15,670    3, 228 um           84 %
2 ns and more          3,354   7,235   59,021    2, 323 um           82 %
Not timed              12      1,930   14,655    1, 1,158 um         67 %
=====================  ======  ======  ========  ==================  ==============

The untimed trees are those of scan_en (1,226 cells, 5,504 sinks),
the tie-high net of the registers without reset (660 cells, 2,240 sinks)
and the core reset bypass (608 cells, 3,112 sinks, timed in recovery at
+2.30 ns but untimed at its buffers' outputs in func mode). Two thirds of
the tree area lies on paths with 2 ns or more of slack. The drivers are
flip-flops (18,619 um2 of trees), inv_1 (7,493), a22oi_1 (6,560), the
64x64 SRAM outputs (5,639) and mux2_1 (5,352). By fanout, 1,527 trees
with one sink hold 22,892 um2, and by wire 397 trees over 1 mm hold
23,598 um2.

Read at the same drivers without the limit, the trees of 2 ns and more
keep that slack in 2,030 of 3,354 cases (31,429 um2), and 291 fall to 1 to
2 ns. Trees worth 550 um2 lead to a driver under 0.3 ns without the limit,
318 um2 of them under 0.3 ns with it as well. 1,219 trees (32,023 um2)
lead to drivers that the trial no longer has, mostly because its repair
rebuilt their logic. The limit therefore buys
slack on a few paths with the area of many.

4 Decision
==========

The recovery plan in the floorplan document (section 5.3) takes the
global placement's repair out first and the data slew limit second, and
measures both in run r20 before any other item.
