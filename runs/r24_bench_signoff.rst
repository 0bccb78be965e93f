.. ===========================================================================
.. r24_bench_signoff.rst  Clean-checkout sign-off with the bench at two periods
.. ===========================================================================

================================================================
Run r24: clean-checkout sign-off with the bench at either period
================================================================

Run r24 was ``make signoff`` from a clean checkout at commit b537a89, on
four layout threads and eight sign-off cores (83 minutes, the first 16 of
them beside a CI run). It is the first whole sign-off with the testbench
that runs at either clk period (run r23). Every own check passed, the bench
at 8.0, 8.25 and 8.5106 ns and the SRAM output load check among them, and
the sign-off run ended SIGNOFF PASS with 30 checks. The lines are in
runs/excerpts/r24_signoff.txt and runs/excerpts/r24_own_checks.txt.

.. code-block:: text

   BENCH RUNS PASS 36 runs
   probe: 14 passed, 0 failed
   sram load final: 7 SRAMs, 352 output pins (0 open), worst 51.34 fF at u_core.g_table[1].u_table.u_mem/A_DOUT[9], limit 64.00 fF, margin +12.66 fF (19.8 %)
   PASS  mutants      2 of 2 items passed, 1743 s
   SIGNOFF PASS nufenen_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

1 Database
==========

The RTL, the constraints and the layout stages are those of run r22, and
the layout repeats exactly at four threads. The synthesized netlist and
the final DEF of run r24 are byte for byte those of run r22, and the GDS
differs only in the date records of its library and cells.

2 Figures
=========

The sign-off figures of both runs are listed below.

================================  ================  ================
Figure                            Run r22           Run r24
================================  ================  ================
Cell area                         689,345 um2       689,345 um2
Setup, slow, func and bist        +0.401 ns         +0.401 ns
Hold, fast                        +0.099 ns         +0.099 ns
Power at the workload             16.2703 mW        16.2701 mW
Bench runs, sign-off              12 of 12          12 of 12
Bench runs, three periods         not run           36 of 36
Internal checks                   7 at 8.5106 ns    14, at 8.0 and 8.5106 ns
Coverage, lines and branches      98.33 %, 95.92 %  98.33 %, 95.92 %
Mutants, all and control logic    27 of 30, 17      27 of 30, 18
                                  of 20             of 20
Worst SRAM output load            not checked       51.34 fF of 64 fF
================================  ================  ================

The power differs in the fifth digit because the workload's SPI reads of
the pacer now hold the port together, which moves a few SPI frames of the
run (run r23, section 2). The 12 sign-off runs took 18.5 s together in the
sign-off command's simulator, against the bar of 40 s.

3 Release run
=============

After run r24 the sign-off command ran again on its database with the
release bars (``signoff run signoff/nufenen_chip.toml --release``, eight
cores, 34 minutes) and ended SIGNOFF PASS with 31 checks and nothing open.
The mutation check at the release counts the sign-off testbench alone and
caught 27 of 30 (90 %, at least 85) and 18 of 20 in control logic (90 %, at
least 70). Coverage is 98.33 % of lines and 95.92 % of branches, and the
record check passed its 24 items against runs/signoff.csv as run r24 wrote
it. The lines are in runs/excerpts/release_2_2_r24.txt.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1625 s
   PASS  drc          3 of 3 items passed, 1431 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nufenen_chip: 31 passed; not applicable: frozen, rebuilt, levels

4 Not run or left open
======================

The open items are those of run r22 less mutant 92: the area margin of
5,320 um2 inside the spread of the layout trials, the port rule's first
1,000 edges, the rule turned off in scan shift, and the held-bit BIST runs
left out on the PDK's own SRAM models. The flow's 64x64 SRAM Liberty gives
the output load limit in farads (floorplan document, section 9.2), so
design repair cannot hold those loads, and only the layout check stands
guard on them. The data-net slew was reported on run r22's database
(floorplan document, section 5.2) and, that database being the same, not
again on this one. The 125 MHz grade was not signed off.
