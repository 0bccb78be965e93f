.. ===========================================================================
.. r23_bench_periods.rst  Testbench at both clk periods, mutant 92
.. ===========================================================================

=====================================================
Run r23: the testbench at both clk periods, mutant 92
=====================================================

Run r23 brought the sign-off testbench and the internal checks to any clk
period, so that the 125 MHz grade (8.0 ns) can be judged by the same
bench, and put the case of mutant 92 into the run ``test=latency``. The
RTL, the constraints, the layout stages and the database of run r22 are
unchanged. All 12 runs pass at 8.0, 8.25 and 8.5106 ns
(``make bench-periods``), and every internal check at 8.0 and 8.5106 ns
(``make probe``).

1 Runs at 8.0 and 8.25 ns before the change
===========================================

The bench of release 2.2, run on the RTL with ``+period_ns`` of 8.0 and
8.25 ns, failed the runs below.

==============  ==========  ======================================================
Run             Periods     First failing line
==============  ==========  ======================================================
drift           8.0, 8.25   completion moved from 487 to 1645 and did not cross
                            ADC_WAIT 480 at -100 ppm
copy            8.0         frame landed at 2012, not near 2000
resets          8.0         core soft reset began 152 samples after its frame
                            started, the write is taken after 141
overcurrent     8.0         the same line as resets
workload        8.0         burst 39 runs without a new set inside the
                            peak-load span
==============  ==========  ======================================================

None of them is a fault of the design. Each came from an interval of the
bench that was still tied to 117.5 MHz, as listed in section 2.

2 Changes of the testbench
==========================

Each change and its reason are listed below. No run, check or tolerance
was removed or widened, and at 8.5106 ns every figure of the bench is that
of run r22.

=========================================  ==========================================================
Change                                     Reason
=========================================  ==========================================================
``test=drift`` sends one frame each PWM    The frames came 1,000 link cycles (20,000 ns) apart, one
period of the applied clock (2,350 clk     PWM period only at 8.5106 ns. At 8.0 ns each frame landed
periods), divided by 1 + ppm               150 cycles later than the one before. At 8.5106 ns the
                                           spacing is 0.09 ns shorter than before
A host frame is started ``frame_lead()``   A frame lasts 72 link cycles (1,440 ns) and lands 6
cycles ahead of its landing, 72 link       cycles after its last nibble. The fixed 175 cycles put
cycles in clk cycles plus 6 (175, 181,     the frame of ``test=copy`` 12 cycles late at 8.0 ns
186 at 8.5106, 8.25, 8.0 ns)
SPI times in clk cycles follow the         An SPI write is taken at the 24th spi_sclk rise (1,200
period: the write edge (141 to 150),       ns) and an access takes 16 spi_sclk periods (800 ns).
the command landing (144 to 153) and the   The soft reset window of 141 to 150 samples, the command
spacing of accesses (94 to 100)            placements and the sweep of ``test=latency`` were counts
                                           of 117.5 MHz
Watchdogs count PWM periods (3,000 us      Time-outs stand for cycles
became 150 periods)
The pacer's three figure reads hold the    Interleaved with the staging reads of ``test=workload``
SPI port together                          they ended 65 cycles before the pacer's next frame at
                                           8.5106 ns and 16 cycles after it at 8.0 ns, so one
                                           period went without a frame
The internal checks take ``+period_ns``,   The functional period was a constant of 8.5106 ns
with the watchdog in PWM periods
``test=latency`` gains a sweep of 64       Mutant 92 (section 4)
frames over the ADC readers'
calibration fetches
=========================================  ==========================================================

``make bench-periods`` runs every run at 8.0, 8.25 and 8.5106 ns on the
simulator from zeros with the project's SRAM models, six side by side.
It takes 74 s on an idle machine, and CI and ``make signoff`` run it. ``make probe``
runs the seven internal checks at 8.0 and 8.5106 ns in 76 s.

3 Figures at three periods
==========================

The figures that the runs print are listed below at each period
(``build/periods/figures.txt``).

==========  ===========================  ==========  ==========  ==========
Run         Figure                       8.0 ns      8.25 ns     8.5106 ns
==========  ===========================  ==========  ==========  ==========
workload    solve_cycles                 823         822         822
workload    duty_latency_cycles          42          42          42
workload    pwm_period_cycles            2,350       2,350       2,350
workload    cycles                       124,580     122,229     119,878
workload    peak_from_ns                 169,444     174,731     180,229
workload    peak_to_ns                   996,644     1,008,393   1,020,166
latency     solve_cycles                 1,045       1,045       1,045
latency     duty_latency_cycles          42          42          42
latency     waited_solve_cycles          1,453       1,460       1,465
copy        copy_close_positions         20          26          23
==========  ===========================  ==========  ==========  ==========

The solve time, the duty latency and the PWM period in cycles do not
depend on the period. The workload's largest solve is one cycle longer
at 8.0 ns because two of its 44 frames met an SPI read of ``u_work`` from
the staging check, which is ranked above the solver. The solve alone is
822 cycles at every period, and the worst case of the specification
(section 4.2) allows one cycle for each SPI access.

The figures below depend on the period, because they count host link or
SPI time, which is fixed in ns:

* ``waited_solve_cycles``: the second frame follows the first by a fixed
  number of link cycles, 193, 187 and 181 clk cycles at 8.0, 8.25 and
  8.5106 ns, and waits for the rest of the first solve.
* ``copy_close_positions``: the frames land on link_clk edges, whose phase
  to clk differs at each period. It must reach 15.
* ``cycles``, ``peak_from_ns`` and ``peak_to_ns``: the run's SPI set-up
  and its staging reads take a fixed time in ns.

4 Mutant 92
===========

Mutant 92 holds the coil assignment's request for a coil's loss weight
(``weight_left`` in the coil assignment) high between its grants. A
weight read granted in the last cycle of an entry then returns in the
first cycle of the next entry and is taken as the next coil's weight. It
stands if the ADC readers hold ``u_calib`` for the next three cycles and
the tables of the entry return first. Neighbouring coils of every mover
carry different loss weights (14,000 + 650 x (k mod 7)), so the staged
currents of that mover move.

The run ``test=latency`` now sends 64 frames of four lone movers, one a
period, each landing one cycle later in the ADC readout (ADC_WAIT + 60 to
ADC_WAIT + 123), so that the 12 entries of the assignment meet the
readers' fetches at every offset of their 64-cycle spacing. The host runs
100 ppm fast during the sweep, since at 8.0 ns link_clk keeps a fixed
phase to clk (20 ns against 2.5 cycles) and the frames would land on only
two of every five cycles. The burst checker compares the duties at the
pins with the model's set for every burst.

With the mutant applied by hand to a copy of the RTL, the simulator showed
the wrong weight taken 2 times at 8.5106 ns, once at 8.25 ns and once at
8.0 ns, each time by coil 1 after the five-cycle entry of coil 0, and
the run failed at every period, at 8.5106 ns with the line below. Without
the mutant the run passes at all three.

.. code-block:: text

   BENCH FAIL 3939.939 us latency: burst 194 matches no complete set
   (frames pending 4): frame 182: coil 0 duty 672, model 531..645 for reference 1659..1715

``make function`` then ran the sign-off command's bench, coverage and
mutation checks on the same draw as runs r18 and r22. Mutant 92 is now
caught by ``test=latency``, so the bench alone catches 27 of 30 mutants
(90 %) and 18 of 20 in control logic (90 %, against 17 before). Coverage is
that of release 2.2, 98.33 % of lines and 95.92 % of branches. The
survivors are 4, 10 and 18 of the whole draw and 91 and 100 of control
logic, as in the records of runs r07 and r18.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 387 s
   PASS  mutants      2 of 2 items passed, 471 s
   92,control,caught,test=latency,"rtl/coil_assign.sv:207: ... weight_left stuck at 1 ..."


5 Not run
=========

The layout was not rebuilt for this record, and no sign-off run was made
on it. The clean-checkout sign-off at the final commit is run r24.
