.. ===========================================================================
.. r12_setup_margin.rst  Setup margin and a clean global route
.. ===========================================================================

==============================================
Run 12: setup margin and a clean global route
==============================================

Run r12 took the sources of release 2.0 through the layout seven times in
the working build folder, from synthesis to GDS, and measured passes 1, 5, 6
and 7 with the sign-off timing (``--only slack,electrical`` and
``--only clocks``). From pass 2 on the synthesized netlist equals that of
run r11. It
decided the data slew limit of the layout, the place of the adc_sclk
divider, the global-route shares and the advance of the output registers.
The sign-off lines of these passes are in runs/excerpts/r12_signoff.txt.

1 Cause
=======

Setup at the slow corner fell from +0.358 ns in run r07 to +0.060 ns in run
r11. The worst path ran from the solver's ``turn`` register through the
write-data parity of u_work's wrapper into ``A_DIN[47]``. Its last gates were
minimum-size and drove long wires.

.. code-block:: text

     3   47.2177    1.0062    0.8645    7.9140 ^ _31217_/Y (sg13g2_a221oi_1)
     1   40.1810    0.5429    0.5229    9.0175 ^ _31268_/Y (sg13g2_xnor2_1)
     1   78.7965    1.0449    1.0797   10.0972 ^ _31269_/Y (sg13g2_xnor2_1)
                              0.0603   slack (MET)

The constraints set no slew limit on data nets, so no repair stage sized or
buffered these gates while the path met. Read against a limit of 0.50 ns,
the final layout of run r11 had 2,156 drivers over it at the slow corner in
the flow's own timing. The next paths of run r11 were of the same kind
(``A_DIN`` of u_loop0 and u_loop1, +0.184 and +0.203 ns), and the output
adc_cnv followed at +0.111 ns.

2 Fixes
=======

The layout holds every data net to 0.50 ns at every corner, derived in the
floorplan document (section 5.2). Design repair runs with it after placement,
after the clock tree, on the global routes and in every session of the last
repair. The sign-off timing reads each set_max_transition of the
constraints and holds every pin to it, the board side of the pads too. With
the limit in its reading (pass 1) the electrical check failed on 125 pins at
the slow corner, the bond pads and output ports at up to 1.56 ns and the
tie-off nets of the registers without reset, so the constraints set the
limit for the layout alone. The register search behind the output pads of
the tree stage counts no buffers or inverters any more, because slew repair
put six cells between ``pwm[12]`` and its register and the stage stopped.
In pass 6 a hold cell sized down by the fast session of the last repair
left ``A_BIST_ADDR[4]`` of u_table1 at 0.615 ns, above its Liberty limit.
The last slow session of the repair had not seen it, because the flow's
count of pins over the limit left macro pins out. With them counted it
repaired the net in pass 7.

With the parity fixed, adc_cnv bound. Its hold against the forwarded
adc_sclk is padded at the fast corner by delay cells that cost about 2.5
times their delay in setup at the slow corner. adc_sclk had no pad buffer,
since the buffer loop skipped every clock source, and its divider register
drove the pad through six repair inverters (1.0 ns). The pad buffer is in,
and the register stands in front of its pad. Setup of adc_cnv at global
route rose from +0.08 to +0.58 ns.

Global routing left one to four gcell edges over in passes 1 to 4, vertical
beside the ends of u_calib and u_loop0 and horizontal at the corners of the
pairs, and in the lane of the TopMetal1 strap at x = 439.6 um, whose
via stacks leave it 16 or 17 vertical tracks. Metal2 and Metal4 each give
the router one more track per gcell (shares 0.33 and 0.06, five and one of
15 held back), the router routes without timing weights, the corridors
reach two gcells past the back edges and over the ends of the pairs, the
west strip beside u_calib and u_loop0 is a soft blockage like the channels,
and the die is routed afresh after the repair at global route, because the
incremental route left one or two edges over. The floorplan document gives
the figures (sections 3 and 7). The global route that the detailed router
starts from had no edge over in passes 5 to 7.

.. code-block:: text

   global route: no congestion left

In pass 5 one pwm register stood 0.507 ns ahead of the mean register clock
against the sign-off's 0.5 ns, from a tap 0.351 ns ahead at the tree. The
advance of the output registers is 0.25 ns (floorplan document, section 6),
and the earliest now stands 0.462 ns ahead. The SRAM clock advance stays at
0.6 ns, since the write paths into the SRAMs keep 1.14 ns and the read paths
1.03 ns in the flow's timing.

3 Results against run r11
=========================

The figures of the last pass and of run r11 are compared below. Setup and
hold are those of the sign-off timing, the others come from the own
checks and the layout logs.

=====================================  ====================  ====================
Figure                                 r11 (release 2.0)     r12, pass 7
=====================================  ====================  ====================
Setup, slow, func and bist             +0.060 ns             +0.629 ns (adc_cnv),
                                                             +0.824 ns registers
Setup, slow, shift                     +12.748 ns            +15.707 ns
Hold, slow, every mode                 +0.211 ns             +0.219 ns
Hold, fast, every mode                 +0.091 ns             +0.064 ns
Electrical check                       pass                  pass
Clocks check, port skew at slow        pass, 0.453 ns        pass, 0.462 ns
Global-route overflow before detailed  5 tracks on 4 edges   0
route
Detailed-route violations              0                     0
Cells at synthesis                     35,045                35,045
Instances at final                     42,180                46,708
Cell area without decap                694,150 um2           740,482 um2
Utilization over the L                 53.0 %                55.1 %
Repair buffers, hold cells             5,418, 197            9,673, 435
Clock-pin slew, slow                   0.187 ns              0.193 ns
Decap                                  5.00 %                4.99 %
Spare cells                            2.19 %, 160 um        2.07 %, 161.5 um
=====================================  ====================  ====================

The parity path of run r11 now meets by 1.49 ns in the flow's timing. Its
XNOR gates drive 3 to 6 fF at under 0.14 ns, and a buffer and an inverter
pair drive the wire to the SRAM pin. The clock slew, decap, spare,
floorplan and soft-reset path checks passed on the last pass.

4 Not checked
=============

Only the slack, electrical and clocks groups of the sign-off ran. Power was
not measured: the layout holds 4,528 more instances, mostly buffers, and
the power goal of release 2.1 (31.4 mW against 37.01 mW in run r11) is
further off until a run measures it. Hold at the fast corner fell from
+0.091 to +0.064 ns. The netlist simulations, the equivalence of the final
netlist and the decks were not run on this layout. The congestion check of
the placed die (before the clock tree) still shows one edge over by one
track just east of the lower corridor, which the route after the clock tree
no longer has.
