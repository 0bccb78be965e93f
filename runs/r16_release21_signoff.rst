.. ===========================================================================
.. r16_release21_signoff.rst  Clean-checkout sign-off of revision 2.1
.. ===========================================================================

==================================================
Run r16: clean-checkout sign-off of revision 2.1
==================================================

Run r16 was ``make signoff`` from a clean checkout at commit af593ab, with
the clock-gated RTL, the closing flow of run r14 and the Metal3 fill of run
r15, on four layout threads and eight sign-off cores (81 minutes). Every own
check passed, and the sign-off run ended SIGNOFF PASS with 30 checks, the
power goal among them. The lines are in runs/excerpts/r16_signoff.txt and
runs/excerpts/r16_own_checks.txt.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3470 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 594 s
   SIGNOFF PASS nufenen_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

1 Figures against release 2.0
=============================

The figures below come from the sign-off command, except where an own
check is named.

=====================================  ==================  ==================
Figure                                 r11 (release 2.0)   r16
=====================================  ==================  ==================
Power at the workload's peak span      37.01 mW            17.46 mW
Setup, slow corner, func and bist      +0.060 ns           +0.610 ns
Hold, fast corner                      +0.091 ns           +0.037 ns
Static drop, VDD and VSS               0.43% and 0.36%     0.24% and 0.24%
Utilization over the L (own check)     53.0%               55.4%
Cells at synthesis                     35,045              35,245
Instances                              42,180              47,241
Cell area                              694,150 um2         746,168 um2
Decap (own check)                      5.00%               5.00%
Spares (own check)                     2.19%, 160 um       2.14%, 162 um
Clock-path slew (own check)            0.187 ns            0.187 ns
Overflow before detailed routing       6 tracks            0
Coverage, lines and branches           98.0% and 95.5%     98.0% and 95.6%
Mutants, all and control               26/30 and 17/20     26/30 and 17/20
Solve, duty latency (bench)            822 and 42 cycles   822 and 42 cycles
=====================================  ==================  ==================

The power by group below comes from the release run on the database of
this run, which repeats the power check, and equals that of run r14, whose
netlist the layout of this run repeats with the new fill. The power by
unit is in the record of run r14.

==============  =========  =========
Group           r11        r16
==============  =========  =========
Clock           13.38 mW   7.52 mW
Sequential      22.38 mW   8.60 mW
Combinational   0.53 mW    0.62 mW
Macro           0.11 mW    0.11 mW
Pad             0.61 mW    0.61 mW
Total           37.01 mW   17.46 mW
==============  =========  =========

The worst setup path is the output adc_cnv at +0.610 ns, and the worst
register path runs from the solver's program counter into the MAC lane's
register file at +0.817 ns. The worst hold paths are scan-data paths inside
the reference copy at the fast corner, at +0.037 ns. The worst enable path
of a new clock gate keeps more than 2 ns.

2 Mutants
=========

The draw on the revision 2.1 RTL is new, since the gated always blocks
changed the text of the RTL. The two benches together catch 26 of 30 and
17 of 20 in control logic. The sign-off testbench alone catches 24 of 30,
since two mutants show only in the BIST fault testbench: mutant 2 (the BIST
fail flags never set, which needs a failing SRAM) and mutant 6 (a wrapper's
clear selecting the BIST port of its macro, which the macro ignores without
``A_BIST_EN`` and which the port monitor of that bench catches). A release
run counts the sign-off testbench alone, which is locked, and a monitor
bound into the macro models of that testbench is refused as reaching into
the design. The survivors of both benches are listed below.

======  =======  ==============================================================
Mutant  Draw     Reason it survives
======  =======  ==============================================================
4       all      MAC lane register bit stuck, solve within the tolerance
7       all      ADC reader 0 partial product bit stuck, one LSB in rare samples
10      all      reciprocal seed bit stuck, the Newton steps still converge
18      all      decode of an unused state code, reached by the internal checks
91      control  lost reset of a MAC lane operand select, zero at every start
92      control  a coil-assignment weight condition that no run tells apart
100     control  lost reset of the duty broadcast valid bits, zero at every start
======  =======  ==============================================================

3 Not run or left open
======================

The release run on the same database failed the mutation check, which at
a release counts the sign-off testbench alone, and is recorded in
runs/release_2_1.rst.
The hold margin at the fast corner is smaller than in release 2.0. The
utilization is 2.4 points above the specification's 53%, inside the band
of the floorplan check, because of the buffers of the data-path slew limit.
