.. ===========================================================================
.. integration.rst  Nufenen-SCC integration data for package, board and tester
.. ===========================================================================

=============================
Nufenen-SCC integration notes
=============================

1 Design
========

Nufenen-SCC is the segment current controller of a long-stator conveyor
drive. It is built in IHP SG13G2 as a complete die of 2,484.96 x 2,264.22 um
with 60 pads, bond pads, a seal ring and metal fill. The core runs at
117.5 MHz and holds ``scc_core`` with one MAC lane and seven single-port
SRAMs. The top cell of every view is ``nufenen_chip``. The southeast corner
of the core and six pad sites beside it are kept free for the current-sense
front end of the next revision.

2 Supplies
==========

2.1 Supply pads
---------------

The die has a core supply and an IO supply, listed below with the voltages
of the kit's slow, typical and fast corners. Site names are those of the
pad list (section 7).

=========  ======  =======================  ================  ==========================================
Net        Supply  Voltage (slow/typ/fast)  Pads              Feeds
=========  ======  =======================  ================  ==========================================
``VDD``    core    1.08 / 1.20 / 1.32 V     N8, W8, S5, E12   standard cells, SRAMs (VDD!, VDDARRAY!),
                                                              core side of the pads
``VSS``    core    0 V                      N9, W9, S6, E13   standard cells, SRAMs (VSS!), pads
``IOVDD``  IO      3.0 / 3.3 / 3.6 V        N7, W7            pad drivers and receivers
``IOVSS``  IO      0 V                      N10, W10          pad drivers and receivers
=========  ======  =======================  ================  ==========================================

Each edge carries one VDD and one VSS pad. The four supply rails of the pad
ring run through every pad, corner cell and I/O filler, so the pads of one
net are joined on the die. The core ring is joined to the VDD and VSS rails
of the pad ring, and the core grid reaches every row and SRAM from it.

2.2 Static drop
---------------

The specification bounds the static drop of each supply net at 2% of the
supply under 1.25 times the peak load. Static drop is linear in the current,
so at the peak load itself the bound is 2% / 1.25 = 1.6%, and the drop is
checked against 1.6% at the workload's power. The workload is the bench's
+test=workload run, which is the peak load of the specification: four
movers at full force in two sharing pairs, with both banks driving. The
run asserts that every frame it sends from 160.2 us to 1,000.2 us is such
a scene and that every loop burst in that span uses a new set, and it
prints the span, over which the activity for power is taken. Power and
drop are computed on the final netlist with extracted parasitics, in func
mode at the typical corner, with each net fed at its bond pads and the
pads' own current left out.

The figures of the whole sign-off runs r07, r16 and r22 are given below.
The clock gates of revision 2.1 halve the power, and the drop with it. The
lighter clock tree of release 2.2 takes another 1.1 mW off. The limit of
power is that of release 2.2, and 31.4 mW held for release 2.1.

=========================  ==============  ==============  ==============  ==========
Figure                     r07             r16             r22             Limit
=========================  ==============  ==============  ==============  ==========
Power at the workload      36.75 mW        17.46 mW        16.27 mW        17.8 mW
Static drop, worst rail    0.41% (4.9 mV)  0.24% (2.9 mV)  0.24% (2.9 mV)  1.6%
=========================  ==============  ==============  ==============  ==========

3 Clocks
========

The clocks and their sources are listed below.

============  ================================  =====  ==========================  ==========================
Clock         Source                            Pad    Period                      Domain
============  ================================  =====  ==========================  ==========================
``clk``       board oscillator                  S7     8.5106 ns (40 ns in shift)  core
``link_clk``  host, forwarded with the lanes    S8     20 ns                       lane sampling, FIFO write
``spi_sclk``  SPI host, during a frame only     S1     50 ns or longer             SPI shift registers
``adc_sclk``  clk divided by 4, output          E19    34.043 ns                   ADC serial interface
============  ================================  =====  ==========================  ==========================

``clk``, ``link_clk`` and ``spi_sclk`` are mutually asynchronous. Single bits
cross between them through two-stage synchronizers, link words through a
Gray-pointer FIFO and SPI accesses through a toggle handshake with held
data. Every crossing is bounded to 8.5 ns. ``adc_sclk`` runs two clk cycles
high and two low, and the ADC data on ``adc_sdo`` are timed from its pad.
The constraints hold 0.26 ns of setup and 0.05 ns of hold uncertainty on
every clock. In test mode the link and SPI registers run on ``clk``.

4 Reset
=======

``rst_n`` asserts asynchronously and is released through two-stage
synchronizers in the clk and link_clk domains, so each domain leaves reset
at the second rising edge of its own clock after ``rst_n`` rises. The resets
and their minimum lengths are given below.

================  ================================  ============  ====================================
Reset             Clears                            Minimum       Ports while held
================  ================================  ============  ====================================
``rst_n`` low     all but two SPI frame flags       100 ns        outputs low, ``fault_n`` low
Link soft reset   link FIFO and frame assembler     16 cycles     lanes ignored
Core soft reset   datapath units, init pass after   16 cycles     gate enables and PWM low
================  ================================  ============  ====================================

A soft reset is requested over SPI in ``SOFT_RESET`` (bit 0 link, bit 1
core) and is a pulse of exactly 16 clk cycles. A core soft reset keeps the
register file, the sticky faults and the link counters. It clears the
datapath synchronously from one clk register, so every path from it is timed
like any other clk path, and a fault cause raised up to the second edge of
the pulse is recorded (specification, section 11.2).

An SPI frame in which ``spi_sclk`` has risen before ``rst_n`` rises is
ignored, so the host must raise ``spi_cs_n`` before its next frame
(specification, section 11.2).

The start-up sequence is listed below.

====  ==========================================  ==============================================
Step  Action                                      Result
====  ==========================================  ==============================================
1     Hold ``rst_n`` low for at least 100 ns      every output low, ``fault_n`` low
      with both supplies up
2     Release ``rst_n`` with ``clk`` and          the first PWM period starts at cycle 0, one
      ``link_clk`` running                        clk cycle after the reset ends
3     Wait for ``STATUS.INIT_DONE``               u_loop0, u_loop1 and u_work hold zero fields
                                                  with good parity
4     Write the tables and the calibration        the SRAMs hold random data after power-up.
      over SPI                                    No unit reads them before ``CFG_VALID``
5     Write the gains, ``ADC_WAIT`` and           the ADC readers, solver and loop start, and the
      ``CTRL`` (``CFG_VALID``, then the drive     gate enables turn on while no fault is set, BIST
      enables)                                    is idle and ``test_mode`` is low
====  ==========================================  ==============================================

5 Test
======

5.1 Test mode and scan
----------------------

``test_mode`` is static and is held high for a whole test. While it is high,
the link and SPI registers run on ``clk``, the internal resets follow
``rst_n`` directly, and every ``pwm`` and ``gate_en`` pin is held low, so the
power stage stays off. ``scan_out`` is low while ``test_mode`` is low.

The scan chain is given below.

=====================  =============================================================
Item                   Value
=====================  =============================================================
Chains                 one, from ``scan_in`` to ``scan_out``
Length                 5,487 flip-flops, every register of the die but the spares (layout of r15)
Shift clock            ``clk`` at 40 ns (25 MHz), shift mode of the constraints
Shift and capture      ``scan_en`` high shifts, low captures, both at 40 ns
Port timing            inputs and outputs within 16 ns of the 40 ns cycle, from the
                       ``clk`` pin
Clock gates            17 sg13g2_slgcp_1 with SCE on ``scan_en``, open during shift,
                       and in capture only with their functional enable high
=====================  =============================================================

In test mode ``rst_n`` clears the registers directly, so it stays high
during shift and capture and may change only while ``clk`` is stopped. To
leave test mode, ``test_mode`` is driven low and ``rst_n`` is held low for at
least 100 ns, because the registers hold scan data. A shift of every bit
through the chain passed on the placed and on the final netlist of run
r22, with the ``pwm`` and ``gate_en`` pins low throughout and ``rst_n``
asserted high at every ``clk`` edge in test mode.

5.2 Memory BIST
---------------

BIST runs March C- at speed on all seven SRAMs through their BIST ports, in
the bist mode of the constraints. It is started by writing 1 to bit 0 of
``BIST`` over SPI, and it starts only while both gate enables are off. A
start with a gate enable on, or in the cycle in which one turns on, is
refused and sets bit 2. While it runs, it holds both gate enables off,
clears ``CFG_VALID`` and the drive enables, stops the loop, the reference
copy and the solver, and destroys the SRAM contents. The fields of ``BIST`` are listed below.

======  ========  ============================================================
Bit     Name      Meaning
======  ========  ============================================================
0       start     write 1 to start, reads 1 while BIST runs
1       done      the last run has ended
2       refused   the last start came with a gate enable on
9:3     fail      one flag per SRAM, bit 3 + select code (u_loop0 to u_table2)
======  ========  ============================================================

A failed run also sets ``FAULT`` bit 10, which drives ``fault_n`` low. When
BIST ends, the init pass clears u_loop0, u_loop1 and u_work again, and the
tables and the calibration are written again before ``CFG_VALID`` is set.
No unit reads an SRAM before it has been written again, so a passing run
leaves no parity fault in ``FAULT``.

6 Keep-out and reserved sites
=============================

The keep-out is the southeast corner of the core box, a quarter of its
width and of its height. It holds no row, cell, wire or via of this design,
supply and fill included. A hard placement blockage and a routing blockage
on every metal and cut layer cover it, and the GDS fill leaves it empty. The core ring turns around the notch inside a
band of 24.00 x 22.68 um, and every supply shape between the notch and the
pad ring is removed, so neither the keep-out nor the reserved sites see a
supply wire. Its box is given below.

========  ====================================  ========================================
Box       Core-relative (um)                    Die (um)
========  ====================================  ========================================
Keep-out  [1,338.24, 1,784.16] x [0, 321.30]    [1,688.64, 2,134.56] x [491.40, 812.70]
Core box  [0, 1,784.16] x [0, 1,281.42]         [350.40, 2,134.56] x [491.40, 1,772.82]
========  ====================================  ========================================

Five sites of the south edge and six of the east edge face the keep-out
and hold I/O filler. The three of each edge nearest the southeast corner
are reserved for the current-sense front end (section 7).

7 Pad list
==========

.. pad-list begin

.. Generated by make pad-list from the final DEF. Do not edit by hand.

The pad list of this section is generated from the final DEF by
``make pad-list``. The ring holds 60 pads of the cells below. The core
supply is VDD and VSS, the IO supply IOVDD and IOVSS, and every signal
pad switches on the IO supply.

===================  ====  =========  =====  ======
Pad cell             Pads  Direction  Drive  Supply
===================  ====  =========  =====  ======
sg13g2_IOPadIOVdd    2     power             IO
sg13g2_IOPadIOVss    2     ground            IO
sg13g2_IOPadIn       17    input             IO
sg13g2_IOPadOut16mA  31    output     16 mA  IO
sg13g2_IOPadVdd      4     power             core
sg13g2_IOPadVss      4     ground            core
===================  ====  =========  =====  ======

Each edge is listed below. Coordinates are the bond-pad centre in
microns from the die origin. For an empty site they are the centre of
the site at the depth of that edge's bond pads.

The north edge has 17 sites at a pitch of 108.53 um, listed west to east.

====  ==========  ===================  =========  =====  ======  =======  =======
Site  Signal      Pad cell             Direction  Drive  Supply  x (um)   y (um)
====  ==========  ===================  =========  =====  ======  =======  =======
N1    pwm[0]      sg13g2_IOPadOut16mA  output     16 mA  IO      374.00   2159.00
N2    pwm[1]      sg13g2_IOPadOut16mA  output     16 mA  IO      483.00   2159.00
N3    pwm[2]      sg13g2_IOPadOut16mA  output     16 mA  IO      591.00   2159.00
N4    pwm[3]      sg13g2_IOPadOut16mA  output     16 mA  IO      700.00   2159.00
N5    pwm[4]      sg13g2_IOPadOut16mA  output     16 mA  IO      808.00   2159.00
N6    pwm[5]      sg13g2_IOPadOut16mA  output     16 mA  IO      917.00   2159.00
N7    IOVDD       sg13g2_IOPadIOVdd    power             IO      1025.00  2159.00
N8    VDD         sg13g2_IOPadVdd      power             core    1134.00  2159.00
N9    VSS         sg13g2_IOPadVss      ground            core    1242.00  2159.00
N10   IOVSS       sg13g2_IOPadIOVss    ground            IO      1351.00  2159.00
N11   pwm[6]      sg13g2_IOPadOut16mA  output     16 mA  IO      1460.00  2159.00
N12   pwm[7]      sg13g2_IOPadOut16mA  output     16 mA  IO      1568.00  2159.00
N13   pwm[8]      sg13g2_IOPadOut16mA  output     16 mA  IO      1677.00  2159.00
N14   pwm[9]      sg13g2_IOPadOut16mA  output     16 mA  IO      1785.00  2159.00
N15   pwm[10]     sg13g2_IOPadOut16mA  output     16 mA  IO      1894.00  2159.00
N16   pwm[11]     sg13g2_IOPadOut16mA  output     16 mA  IO      2002.00  2159.00
N17   gate_en[0]  sg13g2_IOPadOut16mA  output     16 mA  IO      2111.00  2159.00
====  ==========  ===================  =========  =====  ======  =======  =======

The west edge has 17 sites at a pitch of 95.54 um, listed south to north.

====  ==========  ===================  =========  =====  ======  ======  =======
Site  Signal      Pad cell             Direction  Drive  Supply  x (um)  y (um)
====  ==========  ===================  =========  =====  ======  ======  =======
W1    pwm[12]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  368.00
W2    pwm[13]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  463.00
W3    pwm[14]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  559.00
W4    pwm[15]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  654.00
W5    pwm[16]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  750.00
W6    pwm[17]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  845.00
W7    IOVDD       sg13g2_IOPadIOVdd    power             IO      105.00  941.00
W8    VDD         sg13g2_IOPadVdd      power             core    105.00  1037.00
W9    VSS         sg13g2_IOPadVss      ground            core    105.00  1132.00
W10   IOVSS       sg13g2_IOPadIOVss    ground            IO      105.00  1228.00
W11   pwm[18]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  1323.00
W12   pwm[19]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  1419.00
W13   pwm[20]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  1514.00
W14   pwm[21]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  1610.00
W15   pwm[22]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  1705.00
W16   pwm[23]     sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  1801.00
W17   gate_en[1]  sg13g2_IOPadOut16mA  output     16 mA  IO      105.00  1896.00
====  ==========  ===================  =========  =====  ======  ======  =======

The south edge has 18 sites at a pitch of 102.50 um, listed west to east.

====  ============  ===================  =========  =====  ======  =======  ======
Site  Signal        Pad cell             Direction  Drive  Supply  x (um)   y (um)
====  ============  ===================  =========  =====  ======  =======  ======
S1    spi_sclk      sg13g2_IOPadIn       input             IO      371.00   105.00
S2    spi_cs_n      sg13g2_IOPadIn       input             IO      474.00   105.00
S3    spi_mosi      sg13g2_IOPadIn       input             IO      576.00   105.00
S4    spi_miso      sg13g2_IOPadOut16mA  output     16 mA  IO      679.00   105.00
S5    VDD           sg13g2_IOPadVdd      power             core    781.00   105.00
S6    VSS           sg13g2_IOPadVss      ground            core    884.00   105.00
S7    clk           sg13g2_IOPadIn       input             IO      986.00   105.00
S8    link_clk      sg13g2_IOPadIn       input             IO      1089.00  105.00
S9    link_frame    sg13g2_IOPadIn       input             IO      1191.00  105.00
S10   link_data[0]  sg13g2_IOPadIn       input             IO      1294.00  105.00
S11   link_data[1]  sg13g2_IOPadIn       input             IO      1396.00  105.00
S12   link_data[2]  sg13g2_IOPadIn       input             IO      1499.00  105.00
S13   link_data[3]  sg13g2_IOPadIn       input             IO      1601.00  105.00
S14   (empty)       I/O filler                                     1703.72  105.00
S15   (empty)       I/O filler                                     1806.22  105.00
S16   (reserved)    I/O filler                                     1908.72  105.00
S17   (reserved)    I/O filler                                     2011.21  105.00
S18   (reserved)    I/O filler                                     2113.71  105.00
====  ============  ===================  =========  =====  ======  =======  ======

The east edge has 19 sites at a pitch of 85.49 um, listed south to north.

====  ==========  ===================  =========  =====  ======  =======  =======
Site  Signal      Pad cell             Direction  Drive  Supply  x (um)   y (um)
====  ==========  ===================  =========  =====  ======  =======  =======
E1    (reserved)  I/O filler                                     2379.00  362.74
E2    (reserved)  I/O filler                                     2379.00  448.23
E3    (reserved)  I/O filler                                     2379.00  533.71
E4    (empty)     I/O filler                                     2379.00  619.20
E5    (empty)     I/O filler                                     2379.00  704.68
E6    (empty)     I/O filler                                     2379.00  790.17
E7    rst_n       sg13g2_IOPadIn       input             IO      2379.00  876.00
E8    test_mode   sg13g2_IOPadIn       input             IO      2379.00  961.00
E9    scan_en     sg13g2_IOPadIn       input             IO      2379.00  1047.00
E10   scan_in     sg13g2_IOPadIn       input             IO      2379.00  1132.00
E11   scan_out    sg13g2_IOPadOut16mA  output     16 mA  IO      2379.00  1218.00
E12   VDD         sg13g2_IOPadVdd      power             core    2379.00  1303.00
E13   VSS         sg13g2_IOPadVss      ground            core    2379.00  1389.00
E14   fault_n     sg13g2_IOPadOut16mA  output     16 mA  IO      2379.00  1474.00
E15   adc_sdo[0]  sg13g2_IOPadIn       input             IO      2379.00  1560.00
E16   adc_sdo[1]  sg13g2_IOPadIn       input             IO      2379.00  1645.00
E17   adc_sdo[2]  sg13g2_IOPadIn       input             IO      2379.00  1731.00
E18   adc_cnv     sg13g2_IOPadOut16mA  output     16 mA  IO      2379.00  1816.00
E19   adc_sclk    sg13g2_IOPadOut16mA  output     16 mA  IO      2379.00  1901.00
====  ==========  ===================  =========  =====  ======  =======  =======

The six sites kept for the current-sense front end of the next
revision are listed below. They face the keep-out and hold I/O filler.

====  =====  =======  ======
Site  Edge   x (um)   y (um)
====  =====  =======  ======
S16   south  1908.72  105.00
S17   south  2011.21  105.00
S18   south  2113.71  105.00
E1    east   2379.00  362.74
E2    east   2379.00  448.23
E3    east   2379.00  533.71
====  =====  =======  ======

.. pad-list end

8 Hand-off views
================

8.1 Views
---------

``make handoff`` writes the views below from the final database into
build/nufenen_chip/handoff, checks the abstract's pins and fails if any
view is missing or empty. Each corner's timing view and
parasitics are written in a session that loads that corner alone, so that
no view carries the delays of another corner.

====================  ==============================  ================  =========================================
View                  File                            Corners           Content
====================  ==============================  ================  =========================================
GDS                   nufenen_chip.gds                (none)            die with pad ring, bond pads, seal ring
                                                                        and fill
LEF abstract          nufenen_chip.lef                (none)            outline, 52 pins at the bond pads (48
                                                                        signals on Metal5, 4 supplies on
                                                                        TopMetal2), used layers blocked over the
                                                                        die, Metal5 left free one spacing
                                                                        around each signal pin
Netlist               nufenen_chip.v                  (none)            final netlist with the scan chain
                                                                        stitched, without supply pins
Liberty               nufenen_chip_slow.lib,          slow, typ, fast   one cell: clock-to-output, port setup
                      nufenen_chip_typ.lib,                             and hold, clock tree delays and pin
                      nufenen_chip_fast.lib                             loads, func mode
SPEF                  nufenen_chip_slow.spef,         slow, typ, fast   extracted parasitics of the routed die
                      nufenen_chip_typ.spef,
                      nufenen_chip_fast.spef
SDC                   nufenen_chip_func.sdc,          every corner      constraints of each mode, with the clock
                      nufenen_chip_bist.sdc,                            trees built (propagated clocks)
                      nufenen_chip_shift.sdc
====================  ==============================  ================  =========================================

The corners of the views are listed below.

======  ================  =====================  ================  ==================
Corner  Standard cells    Pads (core / IO)       SRAMs             Wire capacitance
======  ================  =====================  ================  ==================
slow    1.08 V, 125 C     1.08 V / 3.0 V, 125 C  1.08 V, 125 C     1.12 x nominal
typ     1.20 V, 25 C      1.2 V / 3.3 V, 25 C    1.20 V, 25 C      nominal
fast    1.32 V, -40 C     1.32 V / 3.6 V, -40 C  1.32 V, -55 C     0.88 x nominal
======  ================  =====================  ================  ==================

8.2 Models and estimates
------------------------

No view rests on a typical-only model. The standard cells, pads and SRAMs
have slow, typical and fast Liberty views in the kit. The parts of the
views that rest on the kit's own views or on estimates are listed below.

=========================  ==============================================================  ========
Item                       Basis                                                           Estimate
=========================  ==============================================================  ========
SRAMs                      the kit's GDS, LEF abstract and Liberty. The LEF gives the      no
                           pins' antenna areas, which the router's antenna repair uses.
                           LVS compares them as black boxes.
Pad cells and corners      the kit's GDS, LEF and Liberty. LVS compares them as black      no
                           boxes.
Bond pads                  the kit's GDS and LEF, and a timing view of the project's own   yes
                           with no arc and no pin capacitance. The extraction counts the
                           port pin inside each bond pad as 1.62 pF of wire (Nufenen-SCC
                           floorplan, section 10).
Wire capacitance           nominal extraction rules, scaled by 1.12 at slow and 0.88 at    yes
                           fast for the corners' RC
Fast SRAM timing           the kit's fast SRAM view is at -55 C, the other views at        no
                           -40 C
Timing model ports         no driving cell on the inputs, so the reader's own driver       no
                           counts once
Timing model exceptions    path exceptions that name an end or a through point are not     no
                           in the model, for example the two-cycle paths to pwm,
                           gate_en, fault_n and adc_cnv. The reader's constraints carry
                           them, as the die's SDC does.
Timing model voltages      the voltage map gives IOVDD the core voltage of the corner.     no
                           The IO supply is 3.0, 3.3 and 3.6 V.
=========================  ==============================================================  ========

9 Known limitations and open items
==================================

Release 2.5 has the RTL, pins and register map of release 2.4 and a core
ring whose TopMetal2 sides meet the kit's rule TM2.bR. It rests on run
r33, ``make signoff`` from a clean checkout at the commit named in the
README, and on the release run on its database. The GDS of release 2.4
breaks TM2.bR at the three horizontal sides of its core ring, which its
sign-off did not show. The README lists the earlier releases and the
commits that rebuild them. The limitations below remain.

* The sign-off testbench alone catches 28 of the 30 mutants drawn on the
  RTL of releases 2.4 and 2.5 and 18 of the 20 in control logic (run
  r33). Mutant 10 (a reciprocal seed bit) changes the solver's result by less than its
  tolerance, and the reference model gives the solution to that
  tolerance, not bit for bit. Mutant 18 changes only the decode of an
  unused state code of the reference copy, which no input reaches. The two
  control survivors (91 and 100) are listed in the record of run r18.
  Mutant 92, which holds the request for a coil's loss weight high between
  its grants, is caught by the sweep of the ADC readout in the run
  ``test=latency`` (record of run r23, section 4).

* The solve latency is bounded by 1,400 cycles for frames one PWM period
  apart. A frame that the host sends less than 796 cycles after the
  previous one waits for its solve and can take up to 2,018 cycles (1,477
  measured in run r29).
* Two SPI accesses are at least 94 clk cycles apart, so no access from the
  pins can fall inside a core soft-reset pulse or within two cycles of a
  BIST start. The outcomes of those cases (specification, section 11.2) are
  checked by forcing the clk-side request of the register file in the
  internal checks (``make probe``), not from the pins.
* The views rest on the estimates of section 8.2. The timing model leaves
  out exceptions that name an end or a through point.
* The kit's bond pads carry 723 Pad.fR DRC markers where a bond pad meets
  its I/O cell (rules Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1
  and Pad.fR_TM2). Pad.fR sets a minimum exit length for the metal that
  leaves a pad. It is a recommended rule, marked as such in the pad table of
  section 6.9 (Pad Dimensions) of the kit's SG13G2 Layout Rules, revision
  0.4, and section 4.1 (Design Rule Terminology) of the same document makes
  recommended rules non-mandatory. The count is the one that the sign-off
  DRC check prints, first in run r05 and the same in run r11. The check
  reads the kit's bond pad and I/O cells as black boxes, so the markers
  inside them are noted and not counted.
* The kit's deck checks the space beside wide lines (TM2.bR on TopMetal2,
  M1.e and M1.f on Metal1, Mn.e and Mn.f on Metal2 to Metal5) against the
  wide parts of the same layer, so two wide lines side by side shield each
  other and give no marker. For TM2.bR the sign-off DRC check also runs
  the own deck ``flow/rules/topmetal2_space.drc``, which has no such
  shielding (floorplan document, section 9). Metal1 to Metal5 have no
  such own check.

* The GDS of release 2.5 breaks the constraints' 0.22 ns limit on clock
  paths at the slow corner in every mode, at three pins:
  ``nufenen_chip:electrical:slew/func/slow_1p08V_125C``,
  ``slew/bist/slow_1p08V_125C`` and ``slew/shift/slow_1p08V_125C``, with
  the CLK pin of ``u_core.u_force_solver.g_lane[0].u_lane.u_gate.u_icg`` at
  0.238 ns and ``A_CLK`` and ``A_BIST_CLK`` of ``u_core.u_loop0.u_mem`` at
  0.235 ns. The flow's clock slew check read that layout on the layout
  tool's extraction, which gives the sign-off's capacitance but far less
  resistance, and passed it at 0.193 ns. From commit b2a9d31 on, the check
  and the start of each session of the last repair read the routed layout
  on the sign-off's extraction, and the repeater chain of an SRAM clock
  starts from a tap in front of the pins (floorplan document, sections 6
  and 7). Run r34 measures 0.194 ns worst at the slow corner on the layout
  of that commit; no release is declared on it yet.
* The sign-off command's slew item prints no pin at the slow and typical
  corners ("0 pins over; worst" with no name). Its slew report lists the
  31 board-facing pad pins first, which the command then sets aside, and
  it reads no further. The own clock slew check stands in for the clock
  network. Data pins are held to Liberty's limits by the last repair,
  which reads them on the sign-off's extraction at the start of each
  session (one pin over in the last session of run r34, at
  ``A_BIST_ADDR[1]`` of ``u_core.g_table[2].u_table.u_mem``, 0.016 ns,
  repaired), but no own check reads them after its routing.
* The hand-off SPEF and timing views, the soft reset path check, the
  SRAM load check, the data slew report (``make slew-report``) and the
  flow's timing reports take the layout tool's own extraction, whose
  resistance lies under the sign-off's (a median of four times less over
  all nets of the layout of commit 2471f14). Their capacitance agrees
  with the sign-off's, so the SRAM load check is not affected, but their
  delays and slews on long wires are optimistic.

* The clock-gate check (``make gate-check``) checks the data registers of
  the pipelines (current loop, ADC readers' partial products, MAC lane)
  only at the edges where the valid bit that enters with their data is set
  (specification, section 15.2). A load behind a closed gate at another
  edge is not reported, since its value is never read.
* The checks of a failing SRAM in BIST and of the BIST port selects rest
  on the project's simulation models of the SRAM macros (specification,
  section 16.1), which wrap the PDK's behavioural core. With the PDK's own
  models (``make bench-kit``) every run passes, and the held-bit BIST runs
  are left out, since those models cannot fail. The scan shift simulation
  turns the port rule off, because the BIST port registers then hold scan
  data. The check of the unused state codes runs in the internal checks,
  which the mutation check does not count.
* The utilization over the L of 52.95 % (693,493 um2 of cells, run r33)
  meets the specification's 53 % by 1,172 um2. One synthesis of a changed
  RTL moves the area by about 2%, and the clock tree alone came out
  between 19,735 and 22,831 um2 in the layout trials of run r25, so any
  change of the RTL or of the flow ahead of the tree can take that margin
  away. Synthesis keeps the best of four builds for this reason, and the
  tied SRAM inputs share a tie cell by eight (floorplan document, section
  5).
* An SPI write to ``u_calib`` or a table taken while coil assignment reads
  waits until the solver's first ``u_work`` read, up to 139 cycles measured
  and 160 by count, and an SPI access to a loop-state bank during the burst
  waits up to 35 cycles (interface, section 4). Writes made while
  ``CFG_VALID`` is clear are not held. A solve that loses ``CFG_VALID``
  during coil assignment stops and solves its frame again once
  ``CFG_VALID`` is set, which adds the time ``CFG_VALID`` was clear and the
  assignment done so far to that frame's ``SOLVE_CYCLES``.
* An SPI frame whose ``spi_cs_n`` falls while ``rst_n`` is low must have its
  first ``spi_sclk`` rise at least 10 ns after ``rst_n`` rises, or its first
  bits can meet the release of the frame logic (specification, section
  11.2). The testbench holds its host to this rule.
* Each SRAM read register is placed in front of its pin so that the
  routed ``A_DOUT`` net stays under its 64 fF limit. The flow's copy of the
  64x64 SRAM's Liberty gives that limit in farads in a library whose unit
  is the pF, so design repair sees all 256 outputs of the four 64x64
  macros as over their limit and cannot tell which really are. Their loads
  rest on the placement of the read registers, and ``make layout-checks``
  checks every SRAM output against the PDK's limit ahead of sign-off
  (floorplan document, section 9.2). In run r33 the worst is 55.07 fF,
  and layout trial Z2 of run r20 fails the check at 74.32 fF.
* Data nets are held to Liberty's slew limits alone. In run r33 the worst
  is 1.964 ns at the slow corner, 383 nets are over 1.0 ns and 22 over
  1.5 ns, none at an SRAM input or a pad, and the 344 of them driven by a
  cell of size 1 have setup slack of +0.462 ns or more (``make slew-report``, floorplan document, section 5.2). Coupling noise on
  these long, slow wires is not analysed.

10 Next revision
================

The southeast corner of the core and the six reserved pad sites are kept
free for the current-sense front end of the next revision (section 6).
No other change of the base layers is planned.

The 125 MHz grade (8.0 ns) is signed off on the same database beside the
117.5 MHz limits. Its testbench is the one of this release, which runs
at either period (specification, section 16). At 8.0 ns an SPI access
and a host frame take more clk cycles than at 117.5 MHz (100 and 180
instead of 94 and 169), because their times are fixed in ns, and a
PWM period leaves the host 18.8 us instead of 20 us for its SPI traffic.
The flow's 64x64 SRAM Liberty must be read with its output limit in pF
before design repair can hold the SRAM outputs at the grade's timing.
