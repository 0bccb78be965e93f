.. ===========================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ===========================================================================

=============================
Nufenen-SCC design review
=============================

1 Method
========

The plan was reviewed against the requirements before design work by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the area, pin, timing and power budgets. A second review of the
plan and the requirements added the cases of section 3, and the plans of
ECO 1, of revision 2.0 and of the clock gating of release 2.1 were
reviewed in the same way (sections 4 to 6).
Each finding below gives the failing case, its severity, the fix or the
reason for none, and the testbench run (``+test=NAME``) or flow run that
covers it. The state of each cover is kept in the README and under runs/.

2 First review
==============

The findings of the first review are listed below.

=====  ========  ============================================================  ================================================================  ===========================================
ID     Severity  Failing case                                                  Fix                                                               Cover
=====  ========  ============================================================  ================================================================  ===========================================
DR-1   high      A reset synchronizer on ``spi_sclk`` needs two edges, so the  SPI frame logic is cleared asynchronously while ``spi_cs_n`` is   ``resets``: ``rst_n`` released with the
                 first frame after ``rst_n`` is decoded two bits late          high or ``rst_n`` low and needs no clock edge to leave reset      bus idle, frame in the first clk cycle
DR-2   high      A core soft reset clears the clk end of the SPI handshake,    ``SOFT_RESET``, its pulse counter and the clk end of the          ``resets``: each soft reset in mid-traffic,
                 so the pending toggle replays the ``SOFT_RESET`` write        handshake are reset by ``rst_n`` alone, and the write is taken    length measured, access right after
                                                                               before the pulse starts
DR-3   high      An SPI read of a busy SRAM waits longer than the 8-bit        SRAM access is posted through ``MEM_*`` registers with a ready    ``sram``: SPI reads and writes of every
                 turnaround and shifts out stale data                          bit, and SPI ranks above the solver                               SRAM during a solve and a burst
DR-4   high      A solver write-back that straddles the burst mixes two        Sets are staged in two halves of ``u_work`` and copied whole      ``copy``: solve closing in each of the
                 frames' references in one burst                               into both banks inside the copy window                            24 cycles before and during the burst
DR-5   high      Too narrow a core leaves no slack for the 784 um and 417 um   Macro positions in microns from LEF sizes plus halos, core        Floorplan run, own floorplan check,
                 macros                                                        1,640 x 1,280 um for the first trial                              picture, global-route overflow
DR-6   high      ``spi_miso`` launched on the falling edge misses the 20 ns    ``spi_miso`` is launched on the rising edge that samples the      Slow-corner timing of ``spi_miso`` in func
                 budget by 0.5 to 1 ns                                         previous bit                                                      and bist, testbench SPI master
DR-7   medium    A link soft reset mid-frame moves only the write pointer      The FIFO is reset as one unit and words are dropped up to the     ``link``: link soft reset at every word
                 and breaks the Gray sequence                                  next rising ``link_frame``                                        position, core soft reset mid-frame
DR-8   medium    Per-mover feed-forward writes overwrite each other on a       The solver sums kE v over every mover above a coil and writes     ``workload``, ``errors``: pairs with
                 shared coil                                                   it once                                                           different velocities against the model
DR-9   medium    A host clock 100 ppm off drifts the frame across the burst,   ``FRAME_PHASE``, ``OVERWRITES`` and ``REUSES`` report it          ``drift``: link clock at +100 and -100 ppm
                 so frames are lost or sets reused unseen
DR-10  medium    SRAM inputs need up to 0.9 ns of hold at the slow corner      SRAM clock pins advanced by about 0.6 ns against the registers    Clock-tree run: arrivals at each corner,
                                                                                                                                                 hold-buffer count (first full pass)
DR-11  medium    A 40 um loop channel has 95 tracks a layer for 240 nets       Channels sized from their nets at 60% use, backgrounds expanded   Global-route congestion at the channel
                                                                               in each wrapper                                                   mouths
DR-12  medium    The fourth south site from the corner faces the notch         ``rst_n`` moved east, every site in front of the notch is filler  Own floorplan check
DR-13  medium    Scan shift toggles the ``pwm`` and ``gate_en`` pads           The pads are held low while ``test_mode`` is high                 Scan-shift simulation (first full pass)
DR-14  medium    The 64-cycle loop budget left out correction and transport    Budget of 4 + 2 + 24 + 24 + 3 = 57 cycles                         ``latency``: ``DUTY_LATENCY`` at default
                                                                                                                                                 and latest ADC timing
=====  ========  ============================================================  ================================================================  ===========================================

3 Second review
===============

The cases of the second review are listed below, with the state of the plan
that they were found in.

=====  ========  ============================================================  ================================================================  ==========================================
ID     Severity  Failing case                                                  Fix                                                               Cover
=====  ========  ============================================================  ================================================================  ==========================================
R2-1   high      Integrators wind up while the gate enables are off, so the    The loop writes a zero integrator for every coil of a bank whose  ``overcurrent``: first burst after the
                 first duties after enabling sit at the clamp                  gate enable is off                                                re-enable against the model
R2-2   high      With ``ADC_WAIT`` 640 and a late frame, the set completes     The copy window runs from the end of the burst to the next        ``copy``: ``ADC_WAIT`` 640, last host word
                 after a window that closes at cycle 400, every period         ``ADC_WAIT`` cycle, and staging is double-buffered                at cycle 2,000
R2-3   high      The drive can be enabled while BIST runs and would read       BIST holds both gate enables off, clears ``CFG_VALID`` and the    ``bist``: enable written during BIST
                 March data as references                                      drive enables, and the init pass runs after it
R2-4   high      ``spi_cs_n`` rising clears the request toggle before the      The toggle and its held address, data and command are in          Every bench write raises ``spi_cs_n``
                 core has taken it, so a write is lost or repeated             ``spi_sclk`` registers that only ``rst_n`` clears                 25 ns after the last rising edge
R2-5   medium    Scan capture is timed in no mode, so former crossings have    Settled in the constraints, see the constraints' shift mode       Slow and fast timing in shift mode
                 no hold check under test
R2-6   medium    ``adc_sdo`` is timed from the internal divider, not from the  A generated clock on the ``adc_sclk`` pad, with the ``adc_sdo``    Slow and fast timing of ``adc_sdo``
                 pad that the ADC sees                                         input delays referred to it
=====  ========  ============================================================  ================================================================  ==========================================

4 ECO 1 review
==============

The plan of ECO 1 and its RTL patch were reviewed in the same way, against
the requirements and the specification, by working each soft-reset offset
against a pin edge, a trip in the same cycle, BIST, the link soft reset,
``rst_n`` during the pulse and scan entry and exit through the patched RTL,
and by timing the patched layout with the clear arcs enabled. The review
found the first version of the patch, which moved the output registers
alone, unsound (ECO-1), and the mask was added before the layout change was
made. Its findings are listed below.

=====  ========  ============================================================  ================================================================  ==========================================
ID     Severity  Failing case                                                  Fix                                                               Cover
=====  ========  ============================================================  ================================================================  ==========================================
ECO-1  high      Without a mask the clear of the carrier and duty registers    The pulse register masks the gate copy (``gate_open``) through a  Soft-reset path check, with the masks left
                 reaches the pwm output registers 1.96 ns after the next       spare mux in each bank, so no cleared value reaches the output    out as the failing input
                 edge's setup time at the slow corner, so a pwm register on    registers while the pulse is high
                 rst_core_n could capture a changing value or go metastable
                 at edge 1
ECO-2  medium    An overcurrent trip raised at edge 0 is cleared with its      None in ECO 1: the causes are merged into the next-state gates    None, open item
                 reader and never recorded, and a parity error of a read in    of ``FAULT``, so a mask for each needs ten rebuilt cones. The
                 flight at edge 0 reaches the ``FAULT`` register 0.40 ns       specification states the loss, and the next revision masks the
                 after its setup time at the slow corner                       causes with the pulse
ECO-3  medium    The 1.0 testbench drives its core soft resets at fixed        The ECO testbench places a core soft reset at each offset 0 to 3  ``resets`` and the fault
                 carrier phases, and the 1.0 connection cuts a level at only   after a pwm, ``gate_en`` and ``fault_n`` edge and fails when an   ``soft_reset_clears_pins``
                 14 of 2,350 start cycles, so the fault would be found by      offset is not reached
                 chance
ECO-4  low       The ``gate_en`` and ``fault_n`` registers are kept from       The soft-reset path check covers the six output registers of      Soft-reset path check, 54 registers
                 cleared BIST state only by the way synthesis built their      ``fault_ctrl`` as well
                 logic, which the path check did not look at
ECO-5  low       ``scan_en`` raised one cycle before ``test_mode`` loads the   The specification gives the order of ``test_mode`` and            None, rule of use
                 output registers from the chain while the pins are not yet    ``scan_en`` (section 11.3)
                 forced low
ECO-6  low       BIST started in the first cycle of ``init_done`` samples the  None in ECO 1: it needs the BIST start in the gate logic of       None, open item
                 gate enables while they rise, so BIST runs for two cycles     ``fault_ctrl``, whose cone synthesis merged. Listed for the next
                 with both gates on                                            revision
ECO-7  low       The plan named ``GATE_EN`` and ``FAULT_CLEAR`` registers,     The drive enables of ``CTRL`` and the write-one-to-clear          Document and report
                 which do not exist, and its change report printed database    ``FAULT`` are named, and the report gives net names
                 handles in place of net names
=====  ========  ============================================================  ================================================================  ==========================================

Every pin-level case worked in the review passed on the masked patch: soft
resets started at each of the 2,350 cycles of a carrier period, drive-enable
writes and ``FAULT`` clears at offsets -6 to +4 of the pulse, trips at -7 to
+4, BIST stopped by the pulse, 20 link soft resets, ``rst_n`` and
``test_mode`` inside the pulse. Not shown either way are paths from cleared
BIST state into ``spi_regs`` registers and the SRAM write enables, which
static timing reaches with the clear arcs enabled but which may be blocked
by the pulse.

5 Revision 2.0 review
=====================

The plan of revision 2.0, which makes the core soft reset a synchronous
clear of the datapath, refuses a BIST start next to a gate enable, keeps the
units off destroyed SRAM contents and adds spare flip-flops, was reviewed
before its RTL was written. The review worked a core soft reset at each
offset against a trip, a parity error in flight and each output pin edge, a
BIST start against the ``init_done`` rise and a drive-enable write, an SPI
access and an SRAM request in each cycle of the pulse, BIST followed by
bring-up, ``rst_n`` and a link soft reset inside the pulse, scan entry and
exit, the spare flip-flops in scan and clock tree synthesis, and the area
and timing of the clear. Its findings are listed below.

=====  ========  ============================================================  ================================================================  ==========================================
ID     Severity  Failing case                                                  Fix                                                               Cover
=====  ========  ============================================================  ================================================================  ==========================================
RV-1   high      A burst read, copy run or calibration fetch that is waiting   Requests to the loop-state and work SRAMs wait for                ``bist``: FAULT clear after BIST and
                 when BIST starts keeps its request through the run and is     ``init_done``, those to the calibration and tables for            bring-up; internal check
                 served first after it, reading the March background with bad  ``CFG_VALID``, and BIST returns the loop, the reference copy and  ``bist_requests``; BIST netlist simulation
                 parity, so FAULT holds parity faults after BIST and bring-up  the solver to idle
RV-2   high      BIST started during a solve: after the init pass the solver   BIST returns the solver and coil assignment to idle, and the      ``bist``: BIST in mid-solve, then bring-up
                 resumes on work words that the init pass has zeroed and       frame store keeps the frame pending until the solve can start     and the next frames against the model
                 raises SINGULAR or copies a wrong set
RV-3   medium    The solver, coil assignment and MAC lane registers sit        ``dp_clear_q`` opens the three clock gates                        ``resets``: solver flags after a soft
                 behind clock gates, so an idle solver gets no edge during                                                                       reset
                 the clear and its STATUS flags survive the soft reset
RV-4   medium    The SPI engine holds its SRAM request only in its wait        The request is withdrawn while the pulse, the clear, BIST or the  Internal checks ``held_read`` and
                 state, so a read already requested at edge 0 is granted       init pass is active and served after them                         ``pulse_access``
                 inside the pulse and its parity error reaches MEM_STATUS but
                 not FAULT
RV-5   medium    A frame whose CRC word arrives during the pulse is counted    The solve starts from the frame store's pending flag, which the   Internal check ``frame_in_pulse``
                 but never solved, and the next frame counts as an overwrite   clear leaves alone
RV-6   medium    The tied spare flip-flops are plain registers, which the      The spare flip-flops stay outside the chain by name, and the      Scan-shift simulation, floorplan and spare
                 scan-shift simulation and the floorplan check reject, and     specification's chain holds every functional register             checks
                 the chain is specified as every register
RV-7   medium    Spares are inserted after clock tree synthesis with every     Spares are placed after scan stitching and before the clock       Spare check, clock-slew check
                 input tied, so a clock pin on a leaf net fails the spare      tree, the flip-flops' clock pins on clk, and the spare check
                 check or is scan-swapped before stitching                     traces them to the clock pad (floorplan, section 5.1)
RV-8   medium    The soft-reset path check fails on an empty endpoint class,   The check finds every class in the design (clock gates aside),    Soft-reset path check, and its failure on
                 and the class of asynchronous pins reached from the soft      and an asynchronous pin reached through a clear arc, which has    the 1.1 layout
                 reset is empty by design                                      no setup or hold check, fails it
RV-9   medium    An over-limit ADC word still in the reader's correction       A cause is raised when the unit's register that drives FAULT is   ``overcurrent``: trip and parity error at
                 pipeline at edge 1 is cleared at edge 2, so the rule for      set, and every cause reaches FAULT from one such register         offsets -2 to +2
                 recorded causes depends on what raising a cause means         (specification, section 11.2)
RV-10  medium    A BIST start written during the pulse reaches the cleared     The start is held by the register file and reaches BIST when the  Internal check ``pulse_access``
                 BIST controller and is neither run nor refused                clear ends
RV-11  medium    The clear loads the ADC wait of the period with its reset     The clear loads ``ADC_WAIT`` from the register file               ``resets``: first readout at ``ADC_WAIT``
                 value 480, so the first period after a soft reset samples at                                                                    after a soft reset
                 480 and not at ``ADC_WAIT``
RV-12  medium    The plan kept the period counter on ``rst_n``, against the    The period timer is cleared with the datapath and                 ``resets``: ``PERIODS`` and
                 specification, which restarts the period counter and          ``FRAME_PHASE`` is kept                                           ``FRAME_PHASE`` after a soft reset
                 ``PERIODS``
RV-13  medium    The plan gave no area for the clear, estimated at up to       Measured at synthesis: 919 cells and 8,300 um2 more. The layout   Runs r10 and r11
                 5,200 cells and 55,000 um2, near the top of the utilization   run records the utilization
                 band
RV-14  low       Two SPI accesses are at least 94 clk cycles apart, so no      The specification states the outcome, and the testbench places    Internal checks ``pulse_access`` and
                 register access or drive-enable write can fall inside the     these requests by forcing the clk-side request of the register    ``bist_start``
                 16-cycle pulse or within two cycles of a BIST start from the  file
                 pins
=====  ========  ============================================================  ================================================================  ==========================================

The cases below were worked without a fault: trips at offsets -2 to +1
recorded and none raised later, unit reads granted at edge 1 or before
recorded, the output pins through each offset 0 to 3, BIST against the
``init_done`` rise at offsets -2 to +2, power-up followed by bring-up,
``rst_n`` and a link soft reset inside the pulse, and scan entry and exit
with ``dp_clear_q`` masked by ``test_mode`` at its input. The clear's tree
was estimated at 3 to 5 ns of the 8.25 ns cycle, which only a layout run
confirms.

6 Clock-gating review
=====================

The plan of release 2.1 (specification, section 15) was reviewed before the
RTL changed, by working cases through the requirements, the specification,
the floorplan document and the RTL of release 2.0: every cycle of the core
soft reset's clear, ``rst_n``, BIST start and end, scan entry, shift and
capture with every gate, the enable path of a far gate at the slow corner,
the clock domains of the banks, hold on gated branches and the power
budget. The findings are listed below.

=====  ========  ============================================================  ================================================================  ==========================================
ID     Severity  Failing case                                                  Fix                                                               Cover
=====  ========  ============================================================  ================================================================  ==========================================
CG-1   high      Coil selection registers behind the gate would miss the       The issue registers (burst start, read request, coil index,       Clock-gate check, all runs; ``workload``
                 reset of the coil index at the start of the second burst,     bank) stay on the free clock, and the enable holds the burst      and ``loop`` duty checks
                 since the plan named no start term, so a burst would read     start, the read request, the read data valid, every pipeline
                 coil 23 alone                                                 valid bit, the loop-state write and the duty broadcast, so the
                                                                               gate is open for the whole burst
CG-2   high      A read-register gate opened by functional grants stays shut   The gate opens in the cycle after any access of either port       ``bist``; netlist BIST simulations; clock-
                 while BIST owns the macro, so every BIST compare sees the     (``access_q``, from the macro select and the BIST port select),   gate check, run ``bist``
                 last functional word and every SRAM fails                     and the read registers take no qualifier row
CG-3   medium    The INT_LIM limit registers load from the register file at    The limits stay on the free clock                                 Clock-gate check, all runs
                 any time, so behind the loop gate they load while it is shut
                 after reset, after each soft reset and on an INT_LIM write
CG-4   medium    A qualifier taken as the valid bit of the register itself     Each qualifier is the valid bit that enters with the data         Clock-gate check, and its failure on that
                 describes the old contents at the load edge and hides a       (specification, section 15.2). The ADC enable without             stand-in
                 missing term: an ADC enable without ``diff_valid`` passed     ``diff_valid`` fails the check in 11 of 12 runs
                 with the rows so written
CG-5   medium    The gate samples its enable at the rising edge while its      Judged on the layout: the enable pins of every gate are timed at  Sign-off slack, layout run records
                 clock pin sits at the root of its branch, so each enable      the slow corner in every mode, and the run record lists the
                 path loses the delay of the branch below the gate, estimated  worst
                 at 0.85 to 1.2 ns at the slow corner
CG-6   medium    The internal check of the gates in shift counts               The check counts the gate cells of the elaborated design and      ``make probe``, check ``shift``, and its
                 ``clock_gate`` statements, not instances, so gates inside     names each one                                                    failure on a wrapper whose gate has SCE
                 the readers, the PWM banks and the SRAM wrappers would go                                                                       tied low
                 unchecked
CG-7   medium    The proofs of the ADC sampling and the output levels read     The proofs take an open gate model, and the clock-gate check      ``make formal``
                 their own RTL files and stop at the new ``clock_gate``        shows that the gated design steps as the open one
                 instances
CG-8   low       The plan said that the chain captures through every gate,     The specification states it; shift and capture timing are         Specification, section 15.2
                 but in capture ``scan_en`` is low and only a functional       unchanged
                 enable opens a gate
CG-9   low       The plan listed the clear in the enables of the link stage    Both rows are corrected; the read registers need no clear term    Specification, section 15.2
                 and store, which have no clear, and gave no reason for the    because the access register covers a read granted in the pulse
                 read registers
=====  ========  ============================================================  ================================================================  ==========================================

The cases below were worked without a fault: every bank takes the clear at
edges 2 to 17, since each enable holds its unit's clear; every enable term
is a register with an asynchronous reset, so each gate is shut in reset;
BIST start and end apart from CG-2; no bank is on ``link_clk`` or
``spi_sclk``, and the frame store's enable is the same FIFO pop that loaded
it in release 2.0; hold on the gated branches, which the tree builder
balances; the power budget of section 15.3, which reproduces; and the
two-cycle output rule, the spare flip-flops and the equivalence checks.

7 State of the cover
====================

The results of the covering tests and runs of the findings in sections 2 to 4
are listed below. Bench runs are those of the sign-off bench on the frozen
RTL, and layout runs are recorded in runs/. The cover of each finding of
sections 5 and 6 is named in the table of its section.

======  ==========================================================================
ID      Result
======  ==========================================================================
DR-1    ``resets`` passes
DR-2    ``resets`` passes, the soft-reset pulse measured at the pins
DR-3    ``sram`` passes, solve bound met
DR-4    ``copy`` passes, solves closing at 23 positions around the burst
DR-5    Run r07: core box 1,784.16 x 1,281.42 um, 52.6% over the L, floorplan check passes
DR-6    Run r07: ``spi_miso`` meets its budget in func and bist at every corner
DR-7    ``link`` passes, soft reset at all 18 word positions
DR-8    ``workload`` and ``errors`` pass
DR-9    ``drift`` passes at +100 and -100 ppm
DR-10   Run r07: SRAM clock pins 0.41 to 0.71 ns ahead at the slow corner, 0.17 to 0.31 ns at the fast one, 233 hold buffers
DR-11   Run r07: no overflow after global route (37 tracks on 30 gcell edges in run r05), 0 router violations
DR-12   Floorplan check passes: no used pad in front of the notch, keep-out empty
DR-13   Scan-shift simulation on the placed and final netlists passes, ``pwm`` and ``gate_en`` low in every shift cycle
DR-14   ``latency`` passes, 42 cycles at the default and the latest ADC timing
R2-1    ``overcurrent`` passes, first burst after re-enable matches zero integrators
R2-2    ``copy`` passes with ``ADC_WAIT`` 640 and the last host word at cycle 2,000
R2-3    ``bist`` passes, enable written during BIST ignored
R2-4    Every run passes with the bench's write timing
R2-5    Run r07: shift mode meets setup and hold at all three corners with ``scan_en`` free
R2-6    Run r07: ``adc_sdo`` and ``adc_cnv`` meet their budgets against the clock at the ``adc_sclk`` pad
ECO-1   Run r08: soft-reset path check passes, and fails on the 1.0 layout (48 of 54 reached)
ECO-2   Open, stated in the specification (section 11.2)
ECO-3   ``resets`` passes with offsets 0 to 3 reached, and fails with the 1.0 connection (pwm[4], 1 cycle)
ECO-4   Run r08: soft-reset path check passes on all 54 output registers
ECO-5   Stated in the specification (section 11.3)
ECO-6   Open, listed in the integration notes
ECO-7   Documents and the change report corrected
======  ==========================================================================
