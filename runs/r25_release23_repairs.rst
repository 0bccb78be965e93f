.. ===========================================================================
.. r25_release23_repairs.rst  Repairs of release 2.3 and their layout trials
.. ===========================================================================

===========================================================
Run r25: repairs of release 2.3 and their layout trials
===========================================================

Run r25 took five defects of the release 2.2 RTL and the timing edge of the
SPI inputs through the testbench and the layout. Three new bench runs were
written from the specification first and seen to fail on the release 2.2
RTL. The RTL was then repaired, and the repaired design was laid out in
ten trials on four layout threads until it met the cell-area goal again.
The three runs later moved into existing runs, since sign-off takes twelve
runs at most (run r26).

1 Defects and repairs
=====================

Each defect is listed below with the bench run that finds it and the repair.

=====================================  ===========  ===========================================================
Defect                                 Bench run    Repair
=====================================  ===========  ===========================================================
Currents of a mover beside one far     ``solver``   each mover's part of a coil current keeps its own
past saturation lost (the normalizer                multiplier's exponent unless the two lie within 16 bits
shifted both multipliers to the                     (specification, section 6.5)
larger exponent)
SPI access to a loop-state bank        ``burst``    the SPI request to a loop-state bank waits from the burst's
served inside the burst                             first issue cycle to its last loop-state write
A shared weight or table entry read    ``solver``   SPI writes to ``u_calib`` and the tables wait from the
twice by coil assignment, with an                   solver taking a frame to its first ``u_work`` read
SPI write between the reads
``SOLVE_CYCLES`` of a waiting frame    ``held``     the count of the wait takes no datapath clear and loads
wrapped at 65,535 and restarted                     the latency without wrapping
after a soft reset or BIST
The rest of an SPI frame cut by        ``held``     two flops that only ``spi_cs_n`` high clears mark a frame
``rst_n`` decoded as a new frame                    clocked before ``rst_n`` rose, which then takes no command
SPI inputs timed from the rising       (timing)     ``set_input_delay -clock_fall`` on ``spi_mosi`` and
edge                                                ``spi_cs_n``
=====================================  ===========  ===========================================================

The bench of this run on the release 2.2 RTL (commit 1952432) and on the
repaired RTL gave the results below, at 8.5106 ns.

=========  ====================================  ===========
Run        Release 2.2 RTL                       Repaired
=========  ====================================  ===========
solver     46 failed checks                      pass
burst      18 failed checks                      pass
held       8 failed checks                       pass
others     12 of 12 pass                         12 of 12
=========  ====================================  ===========

Some of the failing lines on the release 2.2 RTL are quoted below.

.. code-block:: text

   BENCH FAIL 271.591 us solver: far mover kF -1 -1 -1, near mover 6000 7000 8000, weight of coil 10 0, forces 32767 and 1500: coil 11 staged 0, exact 1522.4
   BENCH FAIL 1592.559 us solver: weight of coil 5 written 6000 to 26000 24 cycles after the frame: coils 4 to 7 staged -4585 1923 -208 5896, old weight -5374.2 -2617.1 595.2 7566.5, new -3282.0 -5216.5 2685.5 6432.9
   BENCH FAIL 281.357 us burst: u_loop0 word 20 written 0 cycles into burst 13: integrator 2500 written, 0 read back
   BENCH FAIL 9.504 us held: write frame of KP cut by rst_n from edge 2 to edge 9: KP 0x0000 KI 0x4123, reset value 0 expected (KI sent as 0x4123 from edge 9)
   BENCH FAIL 1124.821 us held: frame held 68149 cycles by CFG_VALID: SOLVE_CYCLES 282, the latency from the arrival is 68432, saturated 65535

The old host rule of the bench, that ``spi_sclk`` stays still from the rise
of ``rst_n`` to the next fall of ``spi_cs_n``, gave way to the two rules
that the port now needs (specification, section 11.2, and interface,
section 2.1). Each new monitor was seen to fail once on a frame started
during the reset with its first edge 2 ns after the release and on a
20 ns high time of ``spi_cs_n``.

The repairs keep every cycle of the schedule. The solve alone takes 822,
932 and 1,042 cycles as before, the latency run measures 1,045 cycles
under contention and the duty latency stays at 42 cycles. An SPI access
to a loop-state bank now waits at most 35 cycles, and an SPI write to
``u_calib`` or a table at most 139 cycles measured (160 by count).

2 Layout trials
===============

The repaired RTL, laid out with the flow of release 2.2, met timing but
missed the area goal by 4,632 um2. Against the release 2.2 layout, rebuilt
on this machine from commit 1952432 with the same 689,345 um2, the logic of
the solver grew by 3,092 um2, the clock tree by 2,537 um2 (13 levels
instead of 11) and the repair buffers by 2,510 um2. Synthesis alone
accounts for 4,327 um2 (1,840,086 against 1,835,759 um2 with pads and
SRAMs), of which the SPI input edge and the frame flags, synthesized
without the solver and SRAM repairs, already gave 3,144 um2, and each of
the two alone about 900 um2. One synthesis of a changed text therefore
moves the area by as much as the repairs cost.

The trials below each changed one thing against the trial named as base,
on the same synthesized netlist unless the change is in synthesis. Setup
and hold are the sign-off timing's (``signoff run --only
slack,electrical``), slow corner for setup and all corners for hold.

=====  ======  =============================================  ==========  ======  ======
Trial  Base    Change                                         Cell area   Setup   Hold
                                                              um2         ns      ns
=====  ======  =============================================  ==========  ======  ======
0              repaired RTL, flow of release 2.2              699,297     +0.056  +0.101
A      0       clock skew bound 0.20 ns                       698,838     (none)  (none)
B      0       repair margin 0.30 ns                          698,188     +0.123  +0.076
C      0       placement without timing weights               697,397     +0.431  +0.101
D      0       best of four syntheses                         696,956     (none)  (none)
E      C       repair margin 0.30 ns                          697,247     (none)  (none)
F      C       shared ties of SRAM pins, split again          694,672     (none)  (none)
G      0       shared ties of SRAM pins, split again          698,863     (none)  (none)
H      I       shared ties of SRAM pins, kept                 693,901     +0.394  +0.070
I      D       placement without timing weights               693,021     +0.228  +0.085
=====  ======  =============================================  ==========  ======  ======

Trial 0's worst path ran from the BIST controller's state into the data
pins of u_loop0, through an a22oi_1 driving 107 fF at 1.12 ns of slew, the
class of path that the repair margin was set for. Without timing weights
(trial C) the worst setup slack was +0.43 ns and the cell area 1,900 um2
less.

Design repair gives every tied pin of a macro a tie cell of its own, 352
for the BIST mask pins of the seven SRAMs. Trials F and G grouped them by
eight, but repair split the groups again. With the group nets kept from
repair (trial H) the tie cells fell by 2,765 um2, but the clock tree of
that trial grew by 2,460 um2 and the hold buffers by 1,141 um2 against
trial I, so the groups were not taken into the flow. The clock tree came
out with 9 to 13 levels and 19,735 to 22,831 um2 in these trials, for the
same sinks, and is the largest part of the spread between them.

Trial I is the flow of commit 25fde50: synthesis keeps the best of four
builds from different seeds (``tools/synth.tcl``), and global placement
runs without timing weights (``flow/settings.tcl``). It passed ``make
layout-checks`` (utilization 52.9 % over the L) and the sign-off timing
checks, and its margin under the goal is 1,644 um2.

3 Latencies for the specification
=================================

The clk-edge counts of section 4.2 of the specification (SPI write, link
frame, fault, overcurrent bit, init pass) were measured on the release 2.2
RTL with the SPI frame repair, by a monitor bound into the bench that
counted clk edges between the internal events, in the runs
``registers``, ``link``, ``errors``, ``overcurrent``, ``resets`` and
``bist``. The monitor is not kept in the repository. It gave the counts
below over every event of those runs.

=============================================  ======================================
Event pair                                     clk edges (occurrences)
=============================================  ======================================
SPI write taken to register loaded             3 (1,264), 4 (1)
last link nibble to the CRC word out           7 (68), 8 (121)
cause register to ``FAULT`` bit                1 (37)
``FAULT`` bit to ``fault_n`` low at the pin    1 (37), 2 (7)
last channel bit sampled to ``OVERCURRENT``    5 (31 trips, 4 to the trip and 1 more)
reset or soft-reset clear to ``INIT_DONE``     64
end of BIST to ``INIT_DONE``                   66
=============================================  ======================================

The solve figures of the two- and three-lane builds in the same section
came from the run ``test=latency`` with the lane count set by a parameter
file beside the bench, which the sign-off bench does not use.

4 Not checked here
==================

The trials were judged by the class table, the layout checks and the
sign-off timing alone. The whole sign-off of the flow of trial I is run
r26.
