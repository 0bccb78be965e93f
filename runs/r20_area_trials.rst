.. ===========================================================================
.. r20_area_trials.rst  Layout trials of the area recovery
.. ===========================================================================

===========================================
Run r20: layout trials of the area recovery
===========================================

Run r20 took the sources of release 2.1 (commit 25e9e62, RTL unchanged)
through the layout 25 times, each trial in a build folder of its own, from
synthesis or from the floorplan to the last repair, on four layout threads.
Each trial changed one thing against the trial it names as its base, with
the reason given in section 2. The cell area is that of the class table
(``make area-classes``) on the last repair's database, which equals the
sign-off's ``cell_area_um2`` on run r18. Setup and hold are the sign-off
timing's (``signoff run --only slack,electrical`` on the trial's final
database), slow corner for setup, all corners for hold. Overflow counts the
gcell edges left over at global route.

1 Trials
========

The trials and their figures are listed below, with run r18 (release 2.1)
first.

=====  =====  ==========================================  ==========  ======  ======  ==========  ========
Trial  Base   Change                                      Cell area   Setup   Hold    Electrical  Overflow
                                                          um2         ns      ns
=====  =====  ==========================================  ==========  ======  ======  ==========  ========
r18           release 2.1                                 746,168     +0.610  +0.037  pass        0
A      r18    global placement keeps no repair            754,729     (none)  (none)  (none)      26
B      A      data nets at Liberty's limits, repair       708,108     +0.534  +0.105  (none)      1
              margin 0.35 ns
C      r18    data nets at Liberty's limits               707,745     +0.509  +0.105  (none)      1
D      B      repair margin 0.05 ns, no wire length       704,394     +0.385  +0.094  fail        0
              bound
E      D      buf_4 in the clock tree                     702,479     +0.103  +0.095  (none)      0
F      D      power recovery after the tree               712,431     +0.184  +0.092  (none)      0
G      D      repair spends slack beyond its margin       710,385     +0.282  +0.086  (none)      0
H      D      lower price of area in repair               706,299     +0.112  +0.038  (none)      1
I      D      placement keeps its second repair           706,921     +0.588  +0.102  pass        0
J      D      SRAM read registers at their pins           707,320     +0.172  +0.089  pass        0
K      J      later repairs change only failing paths     709,877     +0.394  +0.093  pass        1
L      K      buf_4 in the clock tree                     699,956     +0.399  +0.106  pass        0
M      L      buf_2 in the clock tree                     709,022     +0.330  +0.083  pass        1
N      L      hold margin 0.07 ns                         700,333     +0.125  +0.098  pass        0
P      L      placement without timing weights            699,137     +0.297  +0.078  pass        1
Q      L      placement density 0.60                      702,068     +0.110  +0.046  pass        3
R      L      fanout trees, margin 0.35 ns, no layout     711,482     +0.593  +0.102  pass        0
              slew limit
S      R      buf_4 fixed at the tree's leaves            707,039     +0.097  +0.081  pass        2
T      R      margin 0.05 ns                              709,389     +0.467  +0.102  pass        1
V      L      synthesis at high effort                    702,440     +0.728  +0.072  pass        1
W      S      synthesis at high effort                    699,259     +0.558  +0.083  pass        1
X      S      synthesis at the highest effort             695,289     +0.496  +0.083  pass        0
Y      X      leaf clusters of at most 60 um              698,640     +0.088  +0.070  pass        1
Z      X      scan chain taken again by clock leaf        689,345     +0.401  +0.099  pass        0
Z2     Z      without the fanout trees                    698,417     +0.276  +0.109  fail        0
=====  =====  ==========================================  ==========  ======  ======  ==========  ========

Trial Z is the flow of commit 33b47c3. Beside the checks above it passed
``make layout-checks`` (utilization 52.8 % over the L, decap 4.98 %, 880
spare cells or 2.11 % of the instances, every clock pin within 0.22 ns),
the soft-reset path check, the netlist simulations (scan chain of 5,487
flops, BIST, four-state), the equivalence of the final netlist and the
sign-off checks placement, grid, antenna, macros, parasitics, corners,
constrained, clocks, sdc, exceptions and routing.

2 Causes and fixes
==================

Global placement kept the repair that it runs at an overflow of 0.3, when
the cells still stand in heaps (run r19). Trial A keeps none of it, but
with the 0.50 ns limit on every data net the repair of detailed placement
then put 73,133 um2 of buffers on the final wires, and global route was
left 26 edges over. The limit itself is the larger cost. Trials B and C
hold data nets to Liberty's limits alone (2.507 ns on cells, 0.595 ns on
the SRAM inputs), with and without the kept repair, and both land near
708,000 um2 with setup above +0.5 ns.

Trial D failed the electrical check on 102 SRAM outputs, up to 174.7 fF on
``A_DOUT[35]`` of u_calib against 64 fF. The read register of that pin
stood 85 um from it, but on the back side of the SRAM, and the routed wire
ran 1,126 um round the macro. In run r18 a repair buffer of global
placement sat at every such pin and hid this. Trial J puts each of the 352
read registers in front of its pin before legalization, and the check
passes.

Trial D's slow paths were those that the limit was set for. Trial N ended
at +0.125 ns on the write-data parity into ``A_DIN[63]`` of u_work, where an
a22oi_1 drove 84 fF at 1.12 ns of slew, the path of run r11. Timing repair
now aims at +0.35 ns from the tree on, the release's goal of +0.30 ns and
0.05 ns for the wires still to change, so that it sizes the drivers of
such paths (trials B, R and later). From the tree on it changes only the
cells of paths under that margin, since sizing all cells together grew
1,216 cells of trial D at a worst slack of +0.83 ns.

The clock tree was built of buf_8 and buf_16, and its 744 leaves drive
eight clock pins each. With buf_4 allowed, the tree fell from 26,096 to
19,204 um2 (trial K to L), every clock pin stayed within 0.22 ns, and the
power fell from 17.46 mW in run r18 to 16.08 mW in trial L (``--only
power``).

Synthesis at the highest effort (trial X) gave 11,134 um2 less logic than
at medium effort, at the same period, and its netlist proved equivalent to
the RTL in 13 s.

With the tree standing, 300 of the 444 hold cells of trial D stood before
SCD pins, on links between flops of different leaf nets. Trial Z takes the
chain again once the tree stands, so that the flops of one leaf net follow
each other within each band: 4,247 of the 5,486 links stay on one leaf
net, and the hold cells fell from 763 (9,925 um2) to 348 (4,019 um2) on the
same placement and tree as trial X.

Design repair meets the fanout limit of the scan enable (5,504 loads) and
of the core reset (3,112 loads) with chains of buffers up to 20 deep.
Balanced trees of eight loads a group (trial R on) did not make the nets
much cheaper, since repair still buffers the long nets of their upper
levels, but the trees and the repair of detailed placement together came
to 36,885 um2 against 39,111 um2 for the repair alone, on the same global
placement (trial Z against Z2).

3 Trials that did not help
==========================

Power recovery after the tree (F), spending slack beyond the margin (G), a
lower price of area in repair (H), the second kept repair of placement (I),
buf_2 in the tree (M), a lower hold margin (N), placement without timing
weights (P), a higher placement density (Q) and a bound on the leaf
clusters (Y) each gained nothing beyond the spread of section 4, or lost
area or setup, and none of them is in the flow.

4 Spread and what was left unchecked
====================================

Trials that differ only after global placement still end up to 9,072 um2
apart (Z against Z2), and setup moved between +0.09 and +0.73 ns among
trials of one flow. Most of the spread lies in the clock tree (19,204 to
26,759 um2) and the hold cells (4,019 to 9,925 um2). The flow repeats
exactly at four threads, so the clean-checkout run rebuilds trial Z, but
the 5,320 um2 by which trial Z meets the area goal lies inside that spread,
and a change anywhere ahead of the tree can take it away.

Trial Z2 also shows that the read registers do not hold every SRAM output
under its load limit: one of them ended at 73.35 fF on ``A_DOUT[28]`` of
u_calib against 64 fF. The design repair of the flow cannot meet that limit
less its margin at 256 SRAM outputs in run r18 and in the trials looked
at, and the flow has no check of its own on it ahead of sign-off. The
layout tool's message code for these outputs is in
tools/logs/r20_sram_output_repair.txt.

Power, IR drop, DRC, LVS and the bench were not run on the trials, the
power of trial L and trial D (17.745 mW, IR drop check passed) apart.
