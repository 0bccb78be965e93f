.. ===========================================================================
.. r13_clock_gates.rst  First layout with the clock gates of 2.1
.. ===========================================================================

=============================================
Run r13: first layout with the gated banks
=============================================

Run r13 took the RTL with the 14 new clock gates (commit 2ddbd92) from
synthesis to GDS in the working build folder, with the floorplan, power
grid and flow of release 2.0 unchanged, and ran the sign-off command's
slack, electrical and power checks and the own layout and netlist checks
on it. It decided that the gating meets the power goal by a wide margin and
that the enable paths of the gates are not critical. The flow changes for
the setup margin (run r12) were not in this build.

1 Power
=======

Power at the workload's peak span fell from 37.01 mW to 17.86 mW, 52% below
release 2.0 against the 15% that the goal asks. The groups and units are
listed below against run r11.

==========================  =========  =========
Group                       r11        r13
==========================  =========  =========
Clock                       13.38 mW   7.97 mW
Sequential                  22.38 mW   8.62 mW
Combinational               0.53 mW    0.55 mW
Macro                       0.11 mW    0.11 mW
Pad                         0.61 mW    0.61 mW
Total                       37.01 mW   17.86 mW
==========================  =========  =========

==================================  =========  =========
Unit                                r11        r13
==================================  =========  =========
Clock tree buffers                  11.88 mW   5.67 mW
ADC readers (3)                     4.88 mW    1.04 mW
Current loop                        3.64 mW    0.53 mW
Link receiver                       3.37 mW    0.79 mW
PWM banks (2)                       3.06 mW    0.50 mW
Loop, calibration, work wrappers    1.88 mW    0.70 mW
Table SRAM wrappers (3)             0.85 mW    0.39 mW
Flow's cells (repair, fill, tie)    2.01 mW    2.81 mW
SPI register file                   1.63 mW    1.63 mW
Solver, MAC lane, coil assignment   1.54 mW    1.55 mW
Other units, pads, spares           2.25 mW    2.25 mW
==================================  =========  =========

The gated units fell by 13.7 mW against the 12.1 mW expected for their
flip-flops (specification, section 15.3), and the clock tree by 6.2 mW
against 3.5 mW expected: the tree below each gate stops with it, not only
its leaf nets. The flow's own cells rose by 0.8 mW, most of it in the
larger number of hold buffers on the gated branches.

2 Timing and layout
===================

The tree builder gave each gate a branch of its own below it and balanced
it with the free branches: 920 clock buffers against 872, and it reports
each gate's clock pin about 1.05 ns ahead of the last register. The enable
paths, which the design review (finding CG-5) expected to lose that time,
keep at least 2.43 ns of setup slack at the slow corner for the new gates
(1.76 ns for the MAC lane's gate of release 2.0). The worst path is the one
of run r11, from the solver into the parity bit of the work SRAM's data,
and hold at the fast corner is thinner, on scan-data paths into gated
registers of the ADC readers and PWM banks.

=====================================  ===========  ===========
Figure                                 r11          r13
=====================================  ===========  ===========
Setup, slow corner, func and bist      +0.060 ns    +0.028 ns
Hold, fast corner                      +0.091 ns    +0.025 ns
Utilization over the L                 53.0%        53.2%
Cells at synthesis                     35,045       35,264
Instances                              42,180       42,598
Overflow before detailed routing       6            2
=====================================  ===========  ===========

The floorplan, decap, spare and clock-slew checks (3 corners by 3 modes),
the soft-reset path check, the four-state reset check, BIST on the
synthesized, placed and final netlists and the scan shift through the
whole chain of 5,487 flip-flops passed, and the equivalence check proved
the synthesized and final netlists equal to the RTL. IR drop, DRC and LVS
were not run on this build. The lines are in runs/excerpts/r13_clock_gates.txt.
