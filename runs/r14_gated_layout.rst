.. ===========================================================================
.. r14_gated_layout.rst  Gated banks with the flow of run r12
.. ===========================================================================

===============================================
Run r14: gated banks with the closing flow
===============================================

Run r14 took the clock-gated RTL of release 2.1 through the layout flow of
run r12 (data-path slew limit, adc_sclk pad buffer, route adjustments and a
fresh global route before detailed routing) in the working build folder,
twice. It decided the last flow change of release 2.1.

1 Global route
==============

On the first pass the fresh global route left two horizontal gcell edges
north of the centre of the core one track over (usage 25 of 24). The cells
there are mostly repair buffers of the data-path slew limit on the nets
between the west SRAM column and the east arm, a crossing that the gated
banks did not change in kind but made denser. Metal3 held back five of its
17 horizontal tracks. Holding back four leaves one more horizontal track
in every gcell, and on the second pass the route before detailed routing
had no edge over capacity. The detailed router ended with no violation.

2 Figures
=========

The second pass gave the figures below, from the sign-off command's
slack, electrical, clock, routing, antenna, power and IR checks and the own
layout checks.

=====================================  ===========  ===========  ===========
Figure                                 r11          r13          r14
=====================================  ===========  ===========  ===========
Power at the workload                  37.01 mW     17.86 mW     17.46 mW
Setup, slow corner, func and bist      +0.060 ns    +0.028 ns    +0.610 ns
Setup of register paths, slow          +0.060 ns    +0.028 ns    +0.817 ns
Hold, fast corner                      +0.091 ns    +0.025 ns    +0.037 ns
Static drop, VDD and VSS               0.43/0.36%   (not run)    0.24/0.24%
Utilization over the L                 53.0%        53.2%        55.4%
Instances                              42,180       42,598       47,241
Overflow before detailed routing       6            2            0
=====================================  ===========  ===========  ===========

The worst setup path is the output adc_cnv, and the worst register path
runs from the solver's program counter into the MAC lane's register file.
The worst hold paths at the fast corner are scan-data paths inside the
reference copy. The utilization rose by 2.2 points with the buffers that
the data-path slew limit adds (4,600 instances), and stays inside the 5
points that the floorplan check allows about the specification's 53%. The
clock tree ends at 939 buffers. The enable paths of the new gates keep more
than 2 ns of setup slack.

The decap, spare, clock-slew, floorplan and soft-reset path checks passed.
The lines are in runs/excerpts/r14_gated_layout.txt. DRC and LVS were
left to the clean-checkout run.
