.. ===========================================================================
.. r07_closing_signoff.rst  Closing sign-off run from a clean checkout
.. ===========================================================================

==============================================
Run 07: closing sign-off from a clean checkout
==============================================

Run r07 is ``make signoff`` in a fresh clone at commit e260c37, with an
empty build folder, beside the locked limits. It ran synthesis, the layout
to filled GDS with seal ring (four router threads), the own layout checks
at every corner and mode, the hand-off views, the netlist simulations on
the synthesized, placed and final netlists (four simulator threads), the
equivalence of the final netlist, the sampling proof and the whole sign-off
run on eight cores. It took 58 minutes, 52 of them in the sign-off run,
whose DRC with density and the extra rules ended last.

1 Verdict
=========

The run ended SIGNOFF PASS: 29 checks passed, lock included, and frozen,
rebuilt, levels, faults and record had nothing to judge. Every own check
passed, and ``make signoff`` exited 0. The report lines are in
runs/excerpts/r07_signoff.txt, the own checks' lines in
runs/excerpts/r07_own_checks.txt and the figures in runs/signoff.csv.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3118 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS nufenen_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Against run r05
=================

The main figures of r07 against the whole run r05 are listed below. Slack
is the sign-off command's own, each corner read alone.

=====================================  ====================  ====================
Figure                                 Run r05               Run r07
=====================================  ====================  ====================
Verdict                                SIGNOFF OPEN          SIGNOFF PASS
Setup slack, slow corner               +0.176 ns             +0.358 ns
Hold slack, worst                      +0.055 ns             +0.090 ns
Global-route overflow                  37 tracks, 30 edges   0
Router violations, antenna faults      0, 0                  0, 0
Antenna diodes                         1,932                 3
Instances (spares, tree, repair)       43,830                41,617
Standard-cell area                     695,870 um2           686,266 um2
Wire length                            3,138,801 um          3,045,700 um
Utilization over the L (own check)     53.1 %                52.6 %
Power at the workload                  33.9 mW (whole run)   36.75 mW (peak span)
Static drop, worst net                 0.43 %                0.41 %
Largest clock slew, slow corner        0.170 ns              0.188 ns
Excepted endpoints                     10,780                4,248
Coverage, lines and branches           97.2 %, 93.4 %        97.6 %, 95.1 %
Mutants caught (all, control)          21 of 30, bar met     26 of 30, 17 of 20
Worst solve in the bench               823 cycles            1,045 cycles
Bench, gate-level bench                12, 24 of 24          12, 24 of 24
DRC, LVS                               pass, pass            pass, pass
=====================================  ====================  ====================

Power rose because it is now taken over the span in which the workload
holds the peak load (160.2 us to 1,000.2 us), where r05 averaged the whole
run, bring-up included. The worst solve rose because the bench now times
four lone movers under SPI, reader, burst and copy contention, the longest
case of the one-lane solver; the derived worst case is 1,102 cycles
(specification, section Latency budgets).

3 Weaknesses of r05, cause and result
=====================================

3.1 Global-route overflow
-------------------------

r05 overflowed by 37 tracks on 30 gcell edges at the corners of u_calib and
u_loop1. Every vertical net of the west half passes the SRAM column at one
of its ends, where gcells that a macro covers in part leave three vertical
tracks, and the calibration data run north to the ADC readers while the
solver's nets run south. The column moved 38 um east, rows stop short of a
corridor of 57.6 um beside the east end of each pair, and the column end and
every pin edge lie on the 7.2 um global-route grid. Two other fixes were
tried and dropped: read registers held at the SRAM pins (76 tracks at the
west mouth of the lower channel) and no channel blockage at all (706
tracks). In r07 the global route cleared all its congestion and the
incremental route after repair left none (Nufenen-SCC floorplan, sections
3 and 10).

3.2 Exceptions
--------------

runs/exceptions.rst gives every exception with its endpoints in each mode.
The rst_n bound now ends at the asynchronous pins and covers the release
only, and in shift rst_n is a port of clk with the 16 ns budget of every
shift port, so the shift mode carries no exception. The excepted endpoints
fell from 10,780 to 4,248.

3.3 Crossings listed but not verified
-------------------------------------

Each stated condition has an assertion, and each was seen to fail once on
a broken input.

=================================  ======================================  ================================================
Condition                          Assertion                               Broken input and its failure
=================================  ======================================  ================================================
spi_sclk quiet while rst_n rises   bench, every run                        ``+break_sclk_reset``: "spi_sclk moved after
and until spi_cs_n falls                                                   rst_n rose and before spi_cs_n fell"
read data stable from the          bench, every read frame: 20 clk edges   ``+break_turnaround``: "read data loaded 4 clk
turnaround until it is loaded      and no reset between take and load      edges after the read was taken"
rst_n steady while clk runs in     scan shift simulation, every clk edge   ``--mutant pulse``: "rst_n 0 in test mode",
test mode                          and every rst_n change                  SCAN FAIL with 1 reset error
=================================  ======================================  ================================================

3.4 Equivalence
---------------

The sign-off command's rtl check still rests 225 of 18,003 compare points
on random cycles. They are the products of every multiplier (the ADC
readers' part_high and part_low, the current loop's gain products and the
MAC lane's partial products): synthesis builds them as radix-4 Booth
multipliers, which share almost no inner node with the plain multipliers
of the check's own reading. The team's equivalence tool proves the whole
final netlist equal to the RTL, every compare point included, in 15
seconds (``make equiv-final``, run by ``make signoff``). A copy of the
final netlist with one part_high bit wired to its neighbour ended with no
answer after 20 minutes, which fails the target.

3.5 Surviving mutants
---------------------

In the draw of the sign-off run 26 of 30 mutants are caught (85 % needed).
Mutants 97 and 109 are killed by new checks, and the four survivors of the
whole run r05 (0, 1, 19 and 27) are caught. Mutant 16 differs only in a
state code that the copy sequencer never reaches, 91 only in an operand
that every enabled clock reloads before use, and 110 rewrites an exponent
with the value it holds; these are equivalent. Mutants 4 and 10 change a
MAC register bit and a reciprocal seed bit by less than 0.1 count, inside
the specification's tolerance (144 staged words identical over 6 frames).
Mutant 2 only hides a failing March C-, which the kit's SRAM model never
gives, and 92 needs the solver to wait on coil assignment while u_calib is
denied four cycles in a row, which the bench could not arrange. Both stand
without a test.

A second draw (``--seed 2``) catches 24 of 30, short of 26. Its survivors
3 and 13 look equivalent but were not proved, 23 (normalizer values under
16 units) is not reachable from the pins, 7, 19 and 105 change only frames within about two link cycles of
a link reset release, which the specification does not define, and 98
hides nothing on a fault-free BIST. Survivor 18 holds the scan enable of the
solver's clock gate at 0. This record first called it unreachable from the
pins, which is wrong, since ``scan_en`` and ``test_mode`` are pins. It
shows only while ``scan_en`` is high, which the specification defines only
in test mode (section 11.3), and the testbench holds ``scan_en`` low in every
run. With ``scan_en`` held at 1 in all 12
runs, the logs with and without the mutant were identical to each other and
to those with ``scan_en`` at 0, since the registers that the extra clocks
load are reloaded before use or already settled when the solver is idle. In
test mode the RTL has no scan chain and the pwm and gate pins are forced
low, and that case was not simulated. The gate's scan enable is exercised
on the netlists by the scan-shift simulation, which shifts through the
registers behind it. The mutant stands without a test.

3.6 Antenna diodes
------------------

The 1,932 diodes of r05 were set by rule, one at each of the 1,580 SRAM
inputs and at each of the 352 gates that SRAM outputs drive, along the pin
edges in the channels, on the premise that the SRAM LEFs carry no antenna
areas. They do, and the antenna repair of r05 had found a single net that
needed a diode. The rule is dropped. In r07 the global route left no net
over its ratio, and the detailed router found 126 over it on its own
routes and mended them with 129 jumpers, each of which moves a span of a
lower layer up, and 3 diodes. The kit's antenna deck, run on the final GDS
in a stricter variant that credits a net only with a drawn diode, reported
no violation (19 minutes, run by hand).

4 Further work in the run
=========================

* The adc_sdo multicycle path lacked its check. A formal proof on the ADC
  reader (``make formal``) shows that every bit is taken from the sample at
  the clk edge that launches the next adc_sclk edge, and fails with the
  sample strobe moved by one step.
* Three layout fixes came from clean-checkout runs of the layout: the
  reset bound in shift (section 3.2), a slow clock pin of 0.231 ns that the
  last repair now mends with a stronger driver or a buffer, and the output
  registers of pwm, gate_en and fault_n hung 0.3 ns early on the clock
  tree, since their pins missed the output budget by up to 0.26 ns in
  trial runs.
* Run r06 failed DRC on Metal5 fill coverage alone; Metal5 is now filled at
  the pitch of Metal3 (runs/r06_clean_signoff.rst).
* ``make ci`` took 575 s in a fresh clone with an empty home folder, with
  the function checks and the layout to placement side by side.

5 Open and unchecked
====================

* Frames that follow each other by less than 804 cycles can exceed the
  1,400-cycle solve bound (1,465 cycles measured, 2,026 derived).
* The second mutation draw misses its bar (24 of 30), with mutants 2 and
  92 of the first draw also without a test.
* Every BIST run leaves parity faults from the burst and reader reads of
  the destroyed contents, and the netlist simulations read ``FAULT`` as
  partly unknown before the init pass, from the unknown SRAM contents.
* The bench gives false failures under the four-state simulator with a
  random start; the sign-off bench runs in Verilator.
* The hand-off views carry the estimates listed in the integration notes,
  section Models and estimates.
