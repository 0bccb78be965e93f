.. ===========================================================================
.. r22_release22_signoff.rst  Clean-checkout sign-off of release 2.2
.. ===========================================================================

===============================================
Run r22: clean-checkout sign-off of release 2.2
===============================================

Run r22 was ``make signoff`` from a clean checkout at commit c5afac5, on
four layout threads and eight sign-off cores (63 minutes). Its routed
design equals that of run r21 (the same DEF), and only the Metal5 fill of
the GDS differs (runs/r21_area_signoff.rst). Every own check passed, and
the sign-off run ended SIGNOFF PASS with 30 checks, the area goal among
them. The lines are in runs/excerpts/r22_signoff.txt and
runs/excerpts/r22_own_checks.txt.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1683 s
   PASS  drc          3 of 3 items passed, 2270 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 312 s
   SIGNOFF PASS nufenen_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

``runs/signoff.csv`` was written again by this run with ``--record``.

1 Area by class
===============

The class table of the final layout (``make area-classes``) against
release 2.1 (run r18, the layout of run r16) is listed below.

================================  ==========  ==========  ==========
Class                             r18 um2     r22 um2     Change
================================  ==========  ==========  ==========
Flip-flops                        349,022     348,731     -291
Logic                             258,750     252,940     -5,810
Clock gates                       524         524         0
Clock tree                        26,166      20,165      -6,001
Repair buffers                    88,522      35,551      -52,971
Trees of scan enable and reset    0           7,709       +7,709
Hold buffers                      3,821       4,019       +198
Spare cells                       16,446      14,530      -1,916
Tie cells                         2,620       4,805       +2,185
Pad buffers and antenna diodes    298         370         +72
Total                             746,168     689,345     -56,823
Decap (not counted)               37,239      34,305      -2,934
================================  ==========  ==========  ==========

The logic of run r22 is that of synthesis at the highest effort, 33,704
cells against 35,245. Without the repair buffers of global placement the
tie cells are no longer behind buffer chains: the repair gives the tied
pins of the registers without reset 662 tie cells of their own, where
release 2.1 had 361 and a tree of 660 buffers behind one of them.

2 Figures
=========

The sign-off figures of both runs are listed below. Overflow is that of the
global route that the detailed router starts from.

================================  ================  ================
Figure                            Run r18 (2.1)     Run r22 (2.2)
================================  ================  ================
Placed instances                  47,241            41,680
Cell area                         746,168 um2       689,345 um2
Utilization over the L            55.4 %            52.8 %
Setup, slow, func and bist        +0.610 ns         +0.401 ns
Setup, slow, shift                +11.666 ns        +14.788 ns
Hold, fast                        +0.037 ns         +0.099 ns
Power at the workload             17.46 mW          16.27 mW
Clock tree and gates              7.52 mW           6.41 mW
Flip-flops                        8.60 mW           8.60 mW
Logic                             0.62 mW           0.54 mW
Static IR drop                    0.24 %            0.24 %
Global route overflow             0                 0
Clock network slew, slow          0.187 ns          0.175 ns
Decap                             5.00 %            4.98 %
Spare cells                       2.14 %            2.11 %, 163 um
================================  ================  ================

The worst setup path runs from ``mover_coil[1][2]`` of the solver through
the write-data parity of u_work into ``A_DIN[47]``, the kind of path that
the 0.50 ns limit of release 2.1 was set for. Timing repair sized it: its
last long net is driven by an inverter pair, and its slowest edge is
0.448 ns.

.. code-block:: text

     1   32.5353    0.4482    0.4403    9.5648 ^ _33425_/Y (sg13g2_xnor2_1)
     1    5.3380    0.1276    0.2581    9.8228 v _33431_/Y (sg13g2_xnor2_1)
     1  109.7965    0.3510    0.3298   10.1526 ^ rebuffer34373/Y (sg13g2_inv_2)
     1    4.8481    0.0909    0.1606   10.3132 v rebuffer34374/Y (sg13g2_inv_1)
                    0.1211    0.0001   10.3133 v u_core.u_work.u_mem/A_DIN[47]
                                        0.4013   slack (MET)

The next is ``adc_cnv`` against the forwarded ``adc_sclk`` at +0.427 ns.
The worst hold is at the inputs of u_table0 (+0.099 ns, fast corner), and
the scan-data links no longer bind.

3 Mutants
=========

The draw and its seed are those of run r18, and so are the survivors (4,
10, 18, 91, 92 and 100, records of runs r07 and r18). The sign-off
testbench alone catches 27 of 30 (90%) and 17 of 20 (85%) in control
logic, with coverage of 98.3% of lines and 95.9% of branches.

Mutant 92 keeps the coil assignment's request for a coil's loss weight
high for the whole of each entry. By a reading of the RTL, not by a
simulation, a read granted in an entry's last cycle returns in the first
cycle of the next entry and is taken as that coil's weight, and it stays
in use if the ADC readers hold u_calib until the tables of the entry are
read. A run with different loss weights on neighbouring coils of one
mover, whose assignment falls in the ADC readout, can therefore show it at
the PWM pins. The bench has no such run.

4 Not run or left open
======================

The area goal is met by 5,320 um2, inside the spread of up to 9,072 um2
between layout trials that differed only after global placement (run
r20, section 4). The flow has no own check of the loads of the SRAM outputs
ahead of the sign-off's electrical check. The other open items are those
of run r18: the port rule's first 1,000 edges, the rule turned off in scan
shift, and the held-bit BIST runs left out on the PDK's own SRAM models.
