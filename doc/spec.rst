.. ===========================================================================
.. spec.rst  Nufenen-SCC functional and physical specification
.. ===========================================================================

==========================================
Nufenen-SCC segment current controller
==========================================

1 Design
========

Nufenen-SCC is the segment current controller of a long-stator conveyor
track drive. One die drives a segment of 24 coils that carries up to four
movers. Every PWM period the host sends each mover's position, velocity and
force command over a four-lane link. The chip finds the coils under each
mover, solves for the coil currents with the least weighted copper loss that
meet the commanded forces, and closes a current loop on each coil from three
serial ADCs. Twenty-four center-aligned PWM outputs and two gate enables drive
the power stage.

The die is built in IHP SG13G2 as a complete 60-pad chip. The core clock is
117.5 MHz (8.5106 ns). The core holds about 32,000 standard cells and seven
single-port SRAMs. The top module ``nufenen_chip`` holds the pad ring and the
core module ``scc_core``. The sizing parameter ``MAC_LANES`` sets the number of
solver multiply-accumulate lanes (1 to 3). The die is built with one lane,
which comes nearest the planned cell count (section 13).

2 Units and data flow
=====================

The units are listed below in data-flow order.

==============================  ==================  ===============================================================
Module                          Clock               Function
==============================  ==================  ===============================================================
``link_rx``                     link_clk, clk       Lane sampling, 8-word asynchronous FIFO, CRC check, frame store
``coil_assign``                 clk                 Coils under each plate, table interpolation, loss weights
``force_solver``, ``mac_lane``  clk                 Grouping, normal matrix, reciprocal, currents, feed-forward
``adc_reader`` x 3              clk                 Serial readout of 8 channels, gain and offset, overcurrent trip
``current_loop``                clk                 One coil per cycle: PI, anti-windup, feed-forward, bus scaling
``pwm_bank`` x 2                clk                 12 center-aligned channels each, shadow and active duty
``period_timer``                clk                 PWM carrier, period parity, burst and copy windows
``ref_copy``                    clk                 Copies a staged set into both loop-state banks
``spi_regs``                    spi_sclk, clk       SPI slave, register file, posted SRAM access, soft resets
``mbist``                       clk                 March C- on all seven SRAMs through their BIST ports
``fault_ctrl``                  clk                 Sticky faults, ``fault_n``, gate enables
``init_clear``                  clk                 Clears loop-state and work SRAMs after reset and BIST
==============================  ==================  ===============================================================

The wrappers are ``sram_64x64`` and ``sram_512x32`` (arbitration, parity,
BIST compare), ``clock_gate``, ``sync_2ff``, ``reset_sync`` and ``clock_mux``.

3 Numeric formats
=================

Every SRAM field is 16 bits. Bits 14:0 hold the data and bit 15 holds odd
parity over the whole field, so a field of 15 zero data bits has bit 15 set.
Signed quantities are 15-bit two's complement in a field and 16-bit in the
datapath. All shifts of signed values are arithmetic (floor).

The formats below are used throughout.

==================  ========  =======================  ===============================
Quantity            Width     Format                   Range
==================  ========  =======================  ===============================
Coil current        15 / 16   signed, 1 count          -16383 to 16383 in SRAM
Force command       16        signed, 1 count          -32768 to 32767
Velocity            16        signed, 1 count          -32768 to 32767
Position            32        unsigned                 coil index in bits 20:16, fraction 15:0
kF, kE              15        signed Q14               -1.0 to 0.99994
Loss weight g=1/w   15        unsigned Q14             0 to 1.99994
ADC gain            15        unsigned Q14             0 to 1.99994
ADC offset          15        signed, ADC counts       -16384 to 16383
Overcurrent limit   15        unsigned, current count  0 to 32767
Duty                11        unsigned, core cycles    3 to 1172
==================  ========  =======================  ===============================

The force that a current set produces on mover m is
F_m = sum over coils k of (kF_m,k x i_k) / 2^14.

4 Period schedule
=================

4.1 Carrier
-----------

The PWM period is 2,350 core cycles. The period counter p runs 0 to 2349 and
the carrier is c(p) = p for p < 1175 and c(p) = 2350 - p otherwise. Cycle 0 is
the valley and cycle 1175 the peak. A PWM output is high while c(p) < d, where
d is the channel's active duty. The first period starts at cycle 0 one clk
cycle after a reset ends. The period parity (bit 0 of the period number
since reset) selects the loop-state bank that the burst reads.

The events of one period are listed below at their default timing.

=====================================  =====================================
Event                                  Core cycle
=====================================  =====================================
``adc_cnv`` high                       0 to 31
Serial readout starts                  ``ADC_WAIT`` (default 480)
Last ADC word                          ``ADC_WAIT`` + 512 (992)
Current corrected and transported      last ADC word + 6
Loop burst, 24 issue cycles            last ADC word + 6 to + 29
All 24 duties in shadow registers      at most last ADC word + 64
Shadow to active transfer              next peak or valley after the burst
Copy window                            end of burst to next ``ADC_WAIT``
=====================================  =====================================

4.2 Latency budgets
-------------------

The duty latency is counted from the clk cycle in which the last bit of the
last ADC word is sampled to the cycle in which the last of the 24 shadow duty
registers is written. It is spent as 4 cycles of correction, 2 of transport,
24 issue cycles, at most 24 pipeline stages and 3 cycles of broadcast, 57 in
all, and must not exceed 64. It is reported in ``DUTY_LATENCY``.

The solve latency is counted from the clk cycle after the one in which the
frame's CRC word leaves the link FIFO (the frame store is valid from then on)
to the cycle in which the last staged reference is written into ``u_work``.
A frame that waits for a solve, a core soft reset or BIST counts its latency
from its own arrival. With one frame per PWM period, as the host sends them, it must
not exceed 900 cycles with 2 or 3 MAC lanes and 1,400 with one. Frames sent
closer together are covered at the end of this section. The latency is
reported in ``SOLVE_CYCLES``.

The worst case of the one-lane build is the solve alone plus the SRAM cycles
that requesters ranked above the solver can take from it (section 10.2). The
solve alone depends on the number of groups and slots, because every
microcode loop runs over the coils of a group. The data changes it in one
case only: a coil that both movers of a pair drive takes two cycles more
where their parts lie at different exponents (section 6.5), at most six
cycles a pair. Each group takes one solver round, so four lone movers, which
never align parts, give the longest solve whatever the data. The bench run
``test=latency`` times it alone as listed below (run r29).

==============================  ============
Movers                          Solve alone
==============================  ============
Two sharing pairs               828 cycles
A pair and two lone movers      933 cycles
Four lone movers                1,038 cycles
==============================  ============

The solver's accesses in one solve are counted below for the two cases that
bound it. A pair spans five coils, and the fill writes zero to the staging
words that no plate covers fully.

==============================  ==========================  ==========================  ===============================
SRAM                            Two sharing pairs           Four lone movers            Ranked above the solver
==============================  ==========================  ==========================  ===============================
``u_work``                      12 slot writes, 36 reads,   12 slot writes, 24 reads,   init pass, reference copy, SPI
                                10 reference writes,        12 reference writes,
                                8 fill writes               8 fill writes
``u_calib``                     12 weight reads             12 weight reads             ADC readers, SPI
``u_table0`` to ``u_table2``    24 reads                    24 reads                    SPI
==============================  ==========================  ==========================  ===============================

Every step of the solver waits only for its own grants and read data, so
each cycle taken from it delays the end of the solve by at most one cycle.
The higher-ranked requesters can take at most the cycles below.

* The loop burst uses only the loop-state SRAMs and takes none.
* The reference copy runs at most once in a solve, because a run needs a
  set newer than the last one copied, and during a solve only the set of
  the solve before can be. The run reads ``u_work`` 12 times.
* The three ADC readers fetch their calibration words together, three
  ``u_calib`` cycles every 64 cycles of the readout. Each of the 12 weight
  reads waits for at most one such group, 36 cycles in all.
* An SPI command to an SRAM takes one 16-bit word of a write frame (a frame
  of repeated ``MEM_CMD`` words is the fastest form), 800 ns or 94 clk
  cycles at 20 MHz, and one grant. A solve of L cycles meets at most
  L / 94 of them, rounded up.
* The init pass and BIST do not run while the drive operates. A frame that
  arrives during BIST waits until the run and the init pass after it end
  and ``CFG_VALID`` is set again.

The sum gives the worst case below, where the solve alone of two pairs adds
their 12 cycles of data to the 828 measured.

==============================  =================  =================
Term                            Two sharing pairs  Four lone movers
==============================  =================  =================
Solve alone                     840                1,038
Reference copy                  12                 12
ADC readers                     36                 36
SPI                             10                 12
Worst case                      898                1,098
==============================  =================  =================

With one lane the worst solve is therefore 1,098 cycles, within the bound of
1,400. The bench run ``test=latency`` drives this contention with both
cases, the frame arriving in the readout and the solve spanning the loop
burst and the copy, and measures at most 831 and 1,041 cycles.

A frame that arrives during a solve adds the rest of that solve to its own.
Frames follow each other at least 76 link cycles apart, 1,520 ns or 178 clk
cycles, so a frame that waits can reach 1,098 - 178 + 1,098 = 2,018 cycles.
The bound is met for every frame when frames arrive at least
2 x 1,098 - 1,400 = 796 cycles apart, which one frame per PWM period gives.
A frame that follows the previous one more closely can exceed it, and its
latency is then not bounded by 1,400 cycles. The bench run
``test=latency`` measures 1,477 cycles for a frame sent 181 cycles after
another, with two sharing pairs, and prints it apart from the solve
latency.

The same sums for the builds with two and three MAC lanes are given below,
from the run ``test=latency`` with the lane count set in the testbench (run
r29). With more than one lane the groups share the solver rounds, so
the longest solve alone is the longest of the three cases that the run
times. With two lanes that case holds a pair, and its six cycles of data
are added to the 758 measured. The spacing is the one above which every
frame meets the bound.

=====  ==============================  ==========  =============  ==============  ============
Lanes  Longest solve alone             Worst case  Waiting frame  Spacing         Bound
=====  ==============================  ==========  =============  ==============  ============
1      1,038, four lone movers         1,098       2,018          796 cycles      1,400
2      764, a pair and two lone        821         1,464          742 cycles      900
3      710, four lone movers           767         1,356          634 cycles      900
=====  ==============================  ==========  =============  ==============  ============

The ADC wait can be set from 40 to 1,700, so that ``adc_cnv`` falls at
least 8 cycles before the first ``adc_sclk`` rise. The shadow to active
transfer takes place at the first valley or peak after the burst's last
shadow write, which comes at ``ADC_WAIT`` + 512 + ``DUTY_LATENCY``. With the
42 cycles measured that is ``ADC_WAIT`` + 554, so from an ADC wait of about
620 the last write comes after the peak (cycle 1,175) and the transfer moves
to the valley.

The latencies below are counted in clk edges from the event named to the
edge that makes the result visible. Where the event is on another clock, the
count varies by one with the phase of the two clocks. They were measured on
the RTL by a monitor of the internal events in the bench runs ``registers``,
``link``, ``errors``, ``overcurrent``, ``resets`` and ``bist`` (run r25).

==================  =======================================================================
clk edges           From and to
==================  =======================================================================
3 or 4              ``spi_sclk`` edge that takes a register write, to the register holding the new value
7 or 8              ``link_clk`` edge that samples the last nibble, to the CRC word leaving the link FIFO (``FRAME_PHASE``, solve start)
1                   fault cause register set, to the ``FAULT`` bit
1 or 2              ``FAULT`` bit set, to ``fault_n`` and ``gate_en`` low at the pins (section 9)
5                   ``adc_sclk`` rise that samples the last bit of a channel, to the ``OVERCURRENT`` bit
64                  end of the reset (``reset_sync`` released) or of the core soft-reset clear (edge 18), to ``INIT_DONE``
66                  end of a BIST run, to ``INIT_DONE``
==================  =======================================================================

5 Link frames
=============

5.1 Lanes
---------

``link_clk`` is forwarded by the host and runs freely at 50 MHz. On each
rising edge the chip samples ``link_data[3:0]`` and ``link_frame``. A frame is
72 link cycles with ``link_frame`` high, and carries 18 words of 16 bits. Each
word takes four cycles, most significant nibble first, and ``link_data[3]``
carries the most significant bit of each nibble. Frames are separated by at
least four cycles with ``link_frame`` low.

5.2 Frame words
---------------

The frame layout is given below. Mover m takes words 1 + 4m to 4 + 4m.

======  =================  =====================================================
Word    Name               Content
======  =================  =====================================================
0       ``HEADER``         bits 3:0 mover valid mask, bits 15:4 sequence number
1+4m    ``POS_HI``         bits 4:0 coil index of the plate's first coil, 15:5 zero
2+4m    ``POS_LO``         fraction of a coil pitch, unsigned
3+4m    ``VEL``            velocity, signed
4+4m    ``FORCE``          force command, signed
17      ``CRC``            CRC-16 over words 0 to 16
======  =================  =====================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the 34 bytes of words 0 to 16, high byte first.

5.3 Frame handling
------------------

A frame with a CRC error, fewer or more than 72 cycles, or a word count other
than 18 is discarded and counted in ``CRC_ERRORS``. A good frame replaces the
frame store and starts a solve as soon as the solver is idle, ``INIT_DONE``
and ``CFG_VALID`` are set and no core soft reset is in progress. A good frame that
replaces one the solver has not taken is counted in ``OVERWRITES``.
``FRAME_PHASE`` holds the period counter value in the cycle in which the last
good frame's CRC word left the FIFO. If no good frame arrives for four whole
periods while a gate enable is on, the link fault is set. The count of four
periods restarts when a gate enable turns on. A frame already under way when
the link_clk domain leaves reset is dropped without a count.

6 Coil assignment and solver
============================

6.1 Coils under a plate
-----------------------

A plate covers three coil pitches. For a valid mover with coil index c and
fraction f, the coils under it are c, c+1 and c+2, and coil c+j reads its
constants from table bank j (``u_table0`` to ``u_table2``). A mover whose
``POS_HI`` is above 23 or has bits 15:5 set is out of the segment: it gets no
coils and sets ``RANGE`` in ``STATUS``. A coil index c+j above 23 is outside
the segment and is dropped from that mover. A mover with no coil left is
treated as out of the segment.

6.2 Interpolation
-----------------

Entry i of a table bank holds kF in bits 15:0 and kE in bits 31:16. With
i = f[15:7] and w = f[6:0], each constant is
k = T[i] + (((T[i+1] - T[i]) x w) >>> 7), with T[512] taken as T[511].

6.3 Feed-forward
----------------

The feed-forward voltage of coil k is
ff_k = sat15((sum over movers m above coil k of kE_m,k x v_m) >>> 14),
where sat15 saturates to -16383..16383. Coils without a mover get 0.

6.4 Grouping
------------

Two valid movers share coils when their coil sets intersect. A mover that
shares with no other is solved alone. Two movers that share only with each
other form a sharing pair. Three or more movers joined through shared coils
form a chain, which is an error: the frame's set is not staged, ``CHAIN`` is
set in ``STATUS`` and the solver fault is raised.

6.5 Least-loss currents
-----------------------

For a lone mover a with N = sum of g_k kF_a,k^2, the current of each of its
coils is i_k = g_k kF_a,k F_a / N. For a pair a, b the normal matrix is

N_aa = sum g kF_a^2,  N_ab = sum g kF_a kF_b,  N_bb = sum g kF_b^2,

over the union of their coils (a constant of a coil that is not under a mover
is 0). With det = N_aa N_bb - N_ab^2, the multipliers are
lambda_a = (N_bb F_a - N_ab F_b) / det and lambda_b = (N_aa F_b - N_ab F_a) / det,
and i_k = g_k (kF_a,k lambda_a + kF_b,k lambda_b). Here kF and g are taken as
their Q14 values. The pair is singular when 256 det < N_aa N_bb or det is
not positive, and a lone mover when N is zero. The test is made on
normalized values, so a pair within a relative 2^-10 of the bound may be
classed either way. A singular group is an error like a chain.

Each current is saturated to -16383..16383 and ``ISAT`` in ``STATUS`` is set
when that happens. A coil without a mover gets 0. The solver's result must lie
within 2 counts plus 1/64 of its magnitude of the exact value above for every
coil, plus 2^-24 of the larger of the two movers' parts of that current
(g_k kF_a,k lambda_a and g_k kF_b,k lambda_b) and 2^-40 of the larger
multiplier of the movers whose part of that current is not zero.
Reciprocals use a table seed and Newton-Raphson steps on the MAC lanes.

The multipliers of a pair keep their own exponents. Each mover's part of a
current is accumulated at its own multiplier's exponent and normalized to a
29-bit mantissa. Where both parts of a coil are nonzero, the one with the
smaller exponent is shifted to the larger exponent before the two are added.
The sum is then scaled to counts and saturated. A part alone keeps its own
precision, and parts that cancel keep 28 bits of the larger one. Each
accumulator drops the 15 lowest bits of its 60-bit product, at most 2^-41 of
its own multiplier. Only a mover whose part of a coil's current is not zero
adds that error to the coil, which gives the last term of the tolerance.

6.6 Staging and reference copy
------------------------------

``u_work`` holds two staging halves, A at words 40 to 51 and B at words 52 to
63. Word 40 + 12h + j holds coil 2j (reference in bits 15:0, feed-forward in
31:16) and coil 2j+1 (reference in 47:32, feed-forward in 63:48). The solver
writes each set into the half that does not hold the newest complete set, and
marks it complete after its last write. It does not start writing a half while
the copy reads it. After a reset, a core soft reset or BIST the first set goes
into half A.

The copy window opens when the loop burst's last write ends and closes at the
next period's ``ADC_WAIT`` cycle. If a complete set is newer than the one last
copied, the copy reads it in one run and writes the reference and feed-forward
fields of all 24 coils into both loop-state banks with the bit mask. The run
has the highest priority on the three SRAMs and cannot be interrupted, so every
burst uses one frame's complete set. A complete set that is replaced by a newer
one before it was copied is counted in ``OVERWRITES``. A burst that runs with
no new set since the last burst is counted in ``REUSES``.

7 ADC readers
=============

One sequencer in reader 0 drives ``adc_cnv`` and ``adc_sclk``. ``adc_sclk`` is
the core clock divided by 4 (two cycles high, two low) and idles low.
``adc_cnv`` is high in cycles 0 to 31 of the period. From ``ADC_WAIT``,
``adc_sclk`` makes 129 rising edges. The ADC presents bit b (b = 0 to 127,
channel 0 first, most significant bit first) within 17 ns of rising edge b,
and the reader samples it at rising edge b+1. Reader r reads ``adc_sdo[r]``,
and its channel j is coil 8r + j.

The raw word is 16-bit two's complement. Each raw word is corrected as
i = sat16(((raw - offset) x gain) >>> 14) with
the channel's calibration from ``u_calib``. If \|i\| is above the channel's
overcurrent limit the overcurrent fault is set and ``OC_COIL`` records the
coil. The readers convert while ``CFG_VALID`` is clear, but a channel whose
calibration word was not read under ``CFG_VALID`` reports a current of 0 and
never trips.

8 Current loop
==============

The burst starts 6 cycles after the last ADC word, if ``INIT_DONE`` and
``CFG_VALID`` are set, and issues coils 0 to 23, one a cycle. For coil k it reads the loop-state word of bank p (the period
parity), computes the values below, and writes the integrator and the duty
into the same word of the other bank with the bit mask. The duty goes to the
coil's shadow register.

=====================  ================================================================
Step                   Computation
=====================  ================================================================
Error                  e = sat16(ref - i)
Integrator             s = integ + ((KI x e) >>> 10), clamped to -INT_LIM..INT_LIM
Anti-windup            s = integ when last duty = 1172 and e > 0, or = 3 and e < 0
Gates off              s = 0 while the coil's bank has its gate enable off
Voltage                v = sat16(((KP x e) >>> 10) + s + ff)
Duty                   d = 587 + ((v x VBUS_SCALE) >>> 16), clamped to 3..1172
=====================  ================================================================

Coils 0 to 11 belong to the north bank and ``gate_en[0]``, and coils 12 to 23
to the west bank and ``gate_en[1]``. With the gate enable off the integrator
restarts from zero at the first burst after it is turned on again.

9 PWM outputs
=============

Each channel has a shadow and an active duty register. After a burst the
shadow values move to the active registers at the next peak or valley. The
outputs are registered beside their pads, so a pin follows the carrier by a
fixed delay of three cycles, the same for all 24 channels. The gate enable
disables the bank's drivers at once, and the bank's PWM pins follow it low at
most two cycles after the ``gate_en`` pin falls (one register stage and the
two-cycle minimum level below). They stay low while it is low. Each ``pwm``, ``gate_en`` and ``fault_n`` pin
holds every level for at least two core cycles. The duty clamp gives this in
normal operation, and each output register defers a change by one cycle when
the pin changed in the cycle before.

The rule holds through soft resets, overcurrent trips, writes of the drive
enables in ``CTRL`` and of ``FAULT`` and the start and end of BIST, because each of them
changes a pin only through its output register. The output registers are
cleared by ``rst_n`` alone. Only two events can cut a level short, and they
are listed below.

=======================  ===========================================================================
Event                    Effect on the output levels
=======================  ===========================================================================
``rst_n`` asserted       every output register is cleared at once, so a level may end at any time
``test_mode`` changed    ``pwm`` and ``gate_en`` are forced low while ``test_mode`` is 1 and
                         ``fault_n`` follows scan, so a level may end where ``test_mode`` changes
=======================  ===========================================================================

A core soft reset begins at the clk edge at which its pulse register is set
(edge 0). The pulse masks the gate enables and each bank's gate copy from the
cycle after edge 0, and the datapath clear follows only from edge 2. Both
``gate_en`` pins and every ``pwm`` pin are low from edge 1, or from edge 2
where the pin changed at edge 0, so every pin is low by the second clk edge
of the pulse. They stay low through the pulse and the init pass that
follows. ``fault_n`` keeps its level, since the sticky faults are kept.
Release 1.0 cleared the pwm output registers through the datapath reset, so
a pwm level that began at edge -1 or edge 0 ended within the cycle of edge 0.

10 Memories
===========

10.1 Instances
--------------

The seven SRAMs are listed below.

=============================  =================================  ======================================
Instance                       Macro                              Contents
=============================  =================================  ======================================
``u_loop0``, ``u_loop1``       RM_IHPSG13_1P_64x64_c2_bm_bist     Loop state, word k is coil k
``u_calib``                    RM_IHPSG13_1P_64x64_c2_bm_bist     Calibration, word k is channel k
``u_work``                     RM_IHPSG13_1P_64x64_c2_bm_bist     Solver scratch 0 to 39, staging 40 to 63
``u_table0`` to ``u_table2``   RM_IHPSG13_1P_512x32_c2_bm_bist    kF and kE against plate fraction
=============================  =================================  ======================================

The word layouts are given below.

==========  ====================  =====================  =====================  ==================
SRAM        Bits 15:0             Bits 31:16             Bits 47:32             Bits 63:48
==========  ====================  =====================  =====================  ==================
loop        reference             feed-forward           integrator             last duty
calib       gain                  offset                 overcurrent limit      loss weight g
table       kF                    kE                     (none)                 (none)
==========  ====================  =====================  =====================  ==================

Parity guards the stored state against single-event upsets, which flip one
bit of a word at a time (Valderas et al., "Extensive SEU Impact Analysis of a
PIC Microprocessor for Selective Hardening", section I; Mohammadi et al.,
"SCFIT: A FPGA-based Fault Injection Technique for SEU Fault Model", section
I). One parity bit for each 15 data bits detects every single flip in a
field. An upset is found at the next read of its field. The burst reads one
loop-state bank each period, so an upset there is found within two periods,
unless the burst or the copy writes the field first. The burst writes the
integrator and last duty of the bank that it does not read, and the copy
rewrites reference and feed-forward in both banks, so an upset in a field
that is written before it is read is never reported and never used. A table
or calibration upset is found at the next read of its word.

10.2 Access
-----------

Each wrapper arbitrates four request ports by fixed priority: the loop burst
and reference copy, then the ADC readers, then SPI, then the solver and coil
assignment. A requester holds its request until it is granted. A request is
dropped only when its unit is cleared by a core soft reset or stopped by
BIST, or, for coil assignment, when ``CFG_VALID`` is cleared. Two holds keep
SPI off words in use, so that a burst and a solve each see one state of
their SRAMs. The SPI request to a loop-state bank waits
from the burst's first issue cycle to its last loop-state write, at most 35
cycles. An SPI write to ``u_calib`` or a table waits, while ``CFG_VALID`` is
set, from the solver taking a frame to its first ``u_work`` read, which ends
coil assignment's reads (at most 160 cycles). A write made while
``CFG_VALID`` is clear is not held. If ``CFG_VALID`` is cleared before that
first ``u_work`` read, the solve stops and its frame is taken again once
``CFG_VALID`` is set, so that coil assignment reads every word anew. A
newer frame that arrived meanwhile is taken instead, and neither is counted
in ``OVERWRITES``.

No unit reads an SRAM whose contents are not valid. Requests of the loop
burst, the reference copy and the solver to the loop-state SRAMs and
``u_work`` are held until ``INIT_DONE`` is set. Requests of the ADC readers,
the solver and coil assignment to ``u_calib`` and the tables are held while
``CFG_VALID`` is clear. The host sets ``CFG_VALID`` after it has written the
calibration and the tables (bring-up sequence of the integration notes).
SPI reads are not held, so a host read of a word that was never written can
set a parity fault. Read data is registered at the macro pins and returned two cycles
after the grant, with a parity error flag for each field. A read with a parity
error sets that SRAM's parity fault. ``A_DLY`` is tied to 1.

The SRAMs hold random data after power-up. After reset, after a core soft
reset and after BIST, ``init_clear`` writes zero fields with good parity into
every word of ``u_loop0``, ``u_loop1`` and ``u_work``. The tables and the
calibration are written by the host. After power-up or BIST followed by the
bring-up sequence, ``FAULT`` holds no parity fault.

11 Clocks, resets and modes
===========================

11.1 Clocks
-----------

The clocks are listed below. All are mutually asynchronous except
``adc_sclk``.

============  ===========================  =========  ====================================
Clock         Source                       Period     Domain
============  ===========================  =========  ====================================
``clk``       pad                          8.5106 ns  everything else (40 ns in shift)
``link_clk``  pad, forwarded by the host   20 ns      lane sampling, FIFO write side
``spi_sclk``  pad, only during a frame     50 ns      SPI shift registers and request
``adc_sclk``  clk / 4                      34.043 ns  ADC ports
============  ===========================  =========  ====================================

Single bits cross through ``sync_2ff``, link words through the Gray-pointer
FIFO, and SPI accesses through a toggle handshake with held data. Every
crossing is bounded to 8.5 ns.

11.2 Resets
-----------

The resets and their minimum lengths are given below.

================  ================================  ============  ====================================
Reset             Clears                            Minimum       Ports while held
================  ================================  ============  ====================================
``rst_n`` low     all but two SPI frame flags       100 ns        outputs low, ``fault_n`` low
Link soft reset   link FIFO and frame assembler     16 cycles     lanes ignored
Core soft reset   datapath units, init pass after   16 cycles     gate enables and PWM low (section 9)
================  ================================  ============  ====================================

``rst_n`` asserts asynchronously and is released through ``reset_sync`` in the
clk and link_clk domains. The SPI frame logic is cleared while ``spi_cs_n`` is
high or ``rst_n`` is low. A frame in which ``spi_sclk`` has risen before
``rst_n`` rises is ignored up to ``spi_cs_n`` high, because its bit count
would restart at the first edge after the release. Two flops that only
``spi_cs_n`` high clears mark such a frame and keep their state through
``rst_n``. A host that lowers ``spi_cs_n`` while ``rst_n`` is low must give
the frame's first ``spi_sclk`` rise at least 10 ns after ``rst_n`` rises. The
SPI request toggle, its held address, data and
command, ``SOFT_RESET`` and its pulse counter are reset by ``rst_n`` alone.
A soft reset is a pulse of exactly 16 clk cycles that starts after the
``SOFT_RESET`` write has been taken. A link soft reset discards words until the
next rising ``link_frame``. It clears the link_clk domain through the
asynchronous clear of its reset synchronizer.

The core soft reset is a synchronous clear. Edge 0 is the clk edge at which
the pulse register ``core_soft_rst`` rises, and the pulse is high after edges
0 to 15. The clear register ``u_core.dp_clear_q`` copies the pulse one cycle
later, outside test mode, and every datapath register that has a reset value
loads that value at each edge from 2 to 17, except the solver's count of a
stored frame's wait. The units run again from edge 18,
and the init pass restarts then. The datapath's asynchronous reset is
``rst_n`` alone, through ``reset_sync``. Every path from the soft reset is
therefore an ordinary timed clk path from one register, no path starts at an
untimed point of the cycle, and no fault cause can race ``FAULT``.

A core soft reset keeps the register file, the SPI access engine, the sticky
faults, ``OC_COIL``, the link counters, ``FRAME_PHASE``, ``OVERWRITES``,
``REUSES``, ``SOLVE_CYCLES``, ``DUTY_LATENCY``, the frame store and the
solver's count of its wait. It
restarts the period counter and ``PERIODS``, with the first period after it
sampling at ``ADC_WAIT``, clears the solver's status flags, and stops a BIST run and clears its result. The output registers of
``pwm``, ``gate_en`` and ``fault_n`` take no clear (section 9).

Every fault cause reaches ``FAULT`` from a single register of its unit, so
the rule below holds for parity, overcurrent, solver, link and BIST causes
alike. A fault cause raised at or before edge 1 of the pulse is recorded,
and none is raised from edge 2 to edge 17. For a parity error the cause is
raised at the edge that registers the read data, so a read granted in cycle
-1 or earlier is checked and recorded, and a unit's read granted later is
dropped with its unit.

The table below gives the outcome of an SPI access taken in the first four
and the last four cycles of the pulse. Cycle n lies between edges n and
n + 1, and an access taken in cycle n acts at edge n + 1. The outcome is the
same in each of these cycles. At 20 MHz the host cannot place an access
within the pulse after its own ``SOFT_RESET`` write, but an SRAM command
posted earlier can still wait in the engine.

==============================  =================================================================
Access                          Outcome in cycles 0 to 3 and 12 to 15
==============================  =================================================================
Register write                  taken at edge n + 1 as outside the pulse
Register read                   the live value, datapath status reads its reset value from edge 2
``SOFT_RESET`` core             restarts the 16-cycle count, so the pulse ends 16 cycles later
``BIST`` start                  held, the run starts at edge 18 since no gate enable is then on
``MEM_CMD`` or ``MEM_STREAM``   posted, busy until served after the pulse and the init pass
SRAM request waiting at edge 0  served after the pulse and the init pass with its posted data
SRAM request granted by edge 0  completes, with read data and parity flags by edge 2
==============================  =================================================================

The SPI engine withdraws its SRAM request while the pulse, the clear, BIST
or the init pass is active, so that no access is served in part. A frame
that the solver took at or before edge 0 is dropped with its solve. A frame
that arrives later waits in the frame store and is solved after the init
pass, counted once in ``FRAMES`` and not as an overwrite.

11.3 Modes
----------

The modes are fixed by name below.

=========  =========  ==========  =============  ====================================
Mode       clk        test_mode   scan_en        Purpose
=========  =========  ==========  =============  ====================================
``func``   8.5106 ns  0           0              operation
``bist``   8.5106 ns  0           0              at-speed March C-
``shift``  40 ns      1           1 or 0         scan shift and capture at 25 MHz
=========  =========  ==========  =============  ====================================

The shift mode is timed with ``scan_en`` free, so that the capture cycles
between shifts are timed as well. ``test_mode`` must rise before ``scan_en``
and fall after it, with ``rst_n`` low when ``test_mode`` falls. With
``scan_en`` high and ``test_mode`` low the output registers load the scan
chain while the pins are not forced low, so their levels are then undefined. In capture the link and SPI registers run
on clk, and the paths that cross clocks in operation then get their setup
and hold checks on clk.

12 Test
=======

One scan chain runs from ``scan_in`` to ``scan_out`` through every register.
In test mode ``clock_mux`` puts the link and SPI registers on clk and the
internal resets follow ``rst_n``. ``scan_out`` is low while ``test_mode`` is
low, and every ``pwm`` and ``gate_en`` pin is low while ``test_mode`` is high.
Clock gates are sg13g2_slgcp_1 with SCE on ``scan_en``.

Memory BIST is started over SPI. A start is refused, and ``BIST`` bit 2 set,
when a gate enable is on or rises at the edge at which the start takes
effect (``gate_en`` or ``gate_next`` of ``fault_ctrl`` not zero in the start
cycle), so BIST never runs while a gate enable is on. It holds both gate
enables off while it runs, clears ``CFG_VALID`` and the drive enables,
destroys the SRAM contents, and reports pass or fail for each SRAM. The
init pass runs again when it ends.

The start stops the loop burst, the reference copy and the solve, which
restart from their reset state. The requests held by section 10.2 keep the
ADC readers, the solver and coil assignment off the calibration and tables
until the host has rewritten them and set ``CFG_VALID``. No unit reads the
contents that BIST destroyed, so BIST adds no parity fault.

13 Size
=======

Synthesis at the slow corner gives the cell counts below for each lane
count, pads and SRAMs included (run of the solver rework, before scan and
layout).

=========  =======  =========  ================  =========================
Lanes      Cells    Registers  Worst solve       Solve bound
=========  =======  =========  ================  =========================
1          34,269   5,443      1,074 cycles      1,400 cycles
2          38,728   5,911      802 cycles        900 cycles
3          42,833   6,381      759 cycles        900 cycles
=========  =======  =========  ================  =========================

The worst solve is the largest latency of the solver's unit testbench over
1,000 frames with random stalls on every SRAM port. One lane is built, since
it comes nearest the planned 32,000 cells and keeps a quarter of its solve
bound spare.

The synchronous clear of revision 2.0 (section 11.2) adds 919 cells and
11 registers to the one-lane build: 35,415 cells and 5,480 registers at
synthesis of the same script, against 34,496 and 5,469 for release 1.1.
The outline of section 14 is kept.

14 Outline
==========

The outline follows from the measured cell area at 53% utilization over
the L (standard cells without fill and decap, plus the SRAMs, over 15/16 of
the core box). On the one-lane netlist of run r04 the cells take 695,871
um2 and the SRAMs 441,116 um2, which gives the outline below. The
derivation of the pad ring, the SRAM places and the channels is in the
floorplan document.

============================  ===========================
Item                          Value
============================  ===========================
Core box                      1,784.16 x 1,281.42 um
Keep-out (core-relative)      [1,338.24, 1,784.16] x [0, 321.30] um
Die                           2,484.96 x 2,264.22 um
Die area                      5,626,496 um2
Utilization over the L        53.1% (final layout)
============================  ===========================

The die area is held as a goal of the sign-off configuration.


15 Clock gating and power
=========================

15.1 Where the power goes
-------------------------

Power is signed off at the typical corner over the peak span of the
workload run (four movers at full force in two sharing pairs). In release
2.0 (run r11) it was 37.01 mW, split as below.

==============  =========  ==========================================
Group           Power      Content
==============  =========  ==========================================
Clock           13.38 mW   clock tree buffers and clock gates
Sequential      22.38 mW   5,568 flip-flops, almost all clock-pin power
Combinational   0.53 mW    logic, zero-delay activity
Macro           0.11 mW    seven SRAMs
Pad             0.61 mW    I/O cells
==============  =========  ==========================================

A flip-flop on the free-running clock draws about 4.7 uW, almost all of it
at its clock pin whether its value changes or not. Behind the three clock
gates of release 2.0 (coil assignment, the solver and the MAC lane) a
flip-flop draws 1.3 uW. The register banks load in a small share of the
clock edges, as the table below shows for the peak span (``make
gate-loads``, bits weighted by their own share).

===========================  ====  =======================  ===========
Bank                         Bits  Loads, busiest register  Loads, mean
===========================  ====  =======================  ===========
ADC reader datapath (3)      834   0.47%                    0.19%
Current loop pipeline        663   1.32%                    0.51%
PWM shadow and active (2)    530   0.14%                    0.09%
Link frame stage             272   0.12%                    0.12%
Link frame store             272   0.04%                    0.04%
SRAM read registers (7)      352   1.89%                    0.78%
SPI register file, clk side  289   0.23%                    0.02%
Fault and BIST               71    0.09%                    0.00%
PWM carrier and outputs (2)  96    100%                     48%
ADC reader sequencer (3)     81    22%                      12%
===========================  ====  =======================  ===========

The record of the profile of run r11 gives the power of each unit.

15.2 Gated banks
----------------

Each bank below has one ``clock_gate`` at its root. The enable is high in
every cycle in which a register of the bank may load, including the edges
of the synchronous clear of the core soft reset where the unit has one, and
the gate's SCE input opens it while ``scan_en`` is high, so the chain
shifts through every gate. In capture ``scan_en`` is low and a gate passes
the capture edge only when its functional enable is high. The
asynchronous reset needs no clock, and every enable term is a register with
an asynchronous reset or is decoded from such registers, so each gate is
shut while ``rst_n`` is low.

=============================  =====  =============================================
Bank                           Bits   Enable
=============================  =====  =============================================
ADC reader datapath (3)        278    calibration read data, end of a word, pipeline valid bits, clear
Current loop pipeline          624    burst start, read request, read data, pipeline valid bits, loop-state write, duty broadcast, clear
PWM shadow and active (2)      265    duty for a channel of the bank, burst end, transfer, clear
Link frame stage and store     544    a word taken from the FIFO
SRAM read registers (7)        64/32  an access of either port, functional or BIST, in the cycle before
=============================  =====  =============================================

The current loop keeps its issue registers (burst start, read request,
coil index and bank) and the INT_LIM limits on the free clock, since they
load from outside the burst. The 2,884 gated bits are listed by gate with
each run of the clock-gate check.

Pipeline data registers that load in every cycle and are read only under a
valid bit (the current loop, the ADC readers' partial products and the MAC
lane) are checked by the clock-gate check only at the edges where the
valid bit that enters with their data is set, since at other edges they
load values that are never read. The valid bits themselves are checked at
every edge. The list, with the reason for each register, is held beside the
check.

15.3 Budget
-----------

The specification's power goal is at most 31.4 mW, 15% below release 2.0,
so 5.6 mW must be saved at the same workload. A gated flip-flop that loads
in about 1% of the edges is taken to save 4.2 uW of the 4.7 uW above. The
clock tree drew 2.4 uW per sink in run r11; half of that, the leaf nets
below the new gates, is taken to stop with them. The expected saving is
then 5.4 uW per gated flip-flop.

=============================  =====  ===============
Bank                           Bits   Expected saving
=============================  =====  ===============
ADC reader datapath (3)        834    4.5 mW
Current loop pipeline          624    3.4 mW
PWM shadow and active (2)      530    2.9 mW
Link frame stage and store     544    2.9 mW
SRAM read registers (7)        352    1.9 mW
Total                          2,884  15.6 mW
=============================  =====  ===============

The ADC readers and the PWM banks alone are expected to reach the goal.
The rest leaves margin for estimates that prove high, since the gates
themselves, the enable logic and a deeper tree below each gate add some
power back. The SPI register file and the fault and BIST registers are
left on the free clock, as they would save under 2 mW together.

16 Verification
===============

The die is verified from its pins by the sign-off testbench, whose runs are
named ``+test=NAME``, each started from an initial block of its own. Cases that the pins cannot place are checked inside the
RTL by the internal checks (``make probe``). The benches are listed below.

==========================  =========================  ======================  ====================================
Bench                       Top                        Runs                    Judged by
==========================  =========================  ======================  ====================================
Sign-off testbench          ``nufenen_chip_tb``        12, ``+test=NAME``      bench, gate simulation, coverage,
                                                                               mutants, ``make bench-kit``,
                                                                               ``make bench-periods``
Internal checks             ``nufenen_probe_tb``       7, ``+probe=NAME``      ``make probe``
==========================  =========================  ======================  ====================================

Both benches take the clk period from ``+period_ns`` (8.5106 ns when it is
not given), so that they serve the 125 MHz grade of the die as well. Every
wait, offset, frame spacing and time-out that stands for clk cycles counts
cycles of the applied clock, and the watchdogs count PWM periods. The host
link, SPI and reset timings keep their values in ns, so the clk cycles that
a host frame or an SPI access spans follow the period (a frame's 72 link
cycles are 169 clk cycles at 8.5106 ns and 180 at 8.0 ns). The run
``test=drift`` sends one frame each PWM period of the applied clock, with
the host 100 ppm slow and then 100 ppm fast. ``make bench-periods`` runs
every run of the sign-off testbench at 8.0, 8.25 and 8.5106 ns, and
``make probe`` runs every internal check at 8.0 and 8.5106 ns. The solve
time, the duty latency and the PWM period in cycles do not depend on the
period. A solve can gain one cycle where an SPI access, whose time is fixed
in ns, meets it (section 10.2).

Every simulation of the die, on the RTL and on its netlists, uses the
project's own models of the two SRAM macros. Each model instantiates the
behavioural core from the PDK's installation and keeps its behaviour at
every pin. It adds only a read bit that a bench can hold and the BIST port
rule of section 16.1. ``make bench-kit`` runs every run of the sign-off
testbench on the PDK's own macro models instead, with the plusarg
``+kit_sram_models``, and must pass as well. Only the held-bit BIST runs are
left out there, since the PDK's models cannot fail.

The runs of the sign-off testbench are listed below. Four of them also
drive the solver, the loop-state SRAMs, frames that wait and a frame cut by
``rst_n``, in cases that the other runs do not reach. The twelve runs are
kept under 40 s together in the simulator of sign-off, because gate-level
simulation and mutants repeat them many times.

===============  ============================================  ==============================================
Run              Drives                                        Must hold
===============  ============================================  ==============================================
``workload``     The peak scene, one frame a period with       Every burst and counter as the reference
                 both banks driving                            model gives them, and ``SOLVING`` set only
                                                               while a solve runs
``resets``       The shortest ``rst_n``, link and core soft    Reset values, gates off for the pulse and
                 resets in traffic and at every offset from    the init pass, the state that a core soft
                 an output edge, and test mode                 reset keeps, and no output in test mode
``link``         Discarded, lost and cut frames, link soft     Counters as the model gives them, the last
                 resets at every word position, and four       set reused, and the link fault
                 periods without a good frame
``drift``        One frame a PWM period with the host          Every frame taken and every burst as the
                 100 ppm slow and then 100 ppm fast            model gives it
``copy``         Solves that close from 24 cycles before the   Copies as the model gives them, closing at
                 burst to its end, and ``ADC_WAIT`` of 640.    15 distinct cycles at least.
                 After these, a mover with kF of -1 to -64     Every staged current within the bound of
                 on its own coils beside a mover at 1,500,     section 6.5, and a current whose window lies
                 alone or coupled through a weighted           past the limit at the limit, with ``ISAT``
                 shared coil. The weight of coil 5 written     set. Every value of a set from the old word
                 4 to 40 cycles, and a ``u_table0`` entry 8    or every one from the new word, and no set
                 to 42 cycles, after a frame's last nibble     left unstaged
``sram``         SPI reads and writes of every SRAM during     Each read returns the word before or after
                 solves, copies and bursts, and parity         the access that meets it, and each parity
                 errors on each. SPI reads and integrator      error is flagged and faulted. A read in a
                 writes of loop words 16 to 23 of both         burst returns the word as the burst wrote
                 banks, taken 0 to 20 cycles after the first   it, and a written integrator keeps the SPI
                 issue cycle of the burst that writes them     value
``overcurrent``  Trips at and one count above the limit of     ``FAULT``, ``OC_COIL``, ``fault_n`` and the
                 either sign, clears that meet trips, and an   gates by the recorded-cause rule
                 odd gain (section 16.3)
``bist``         BIST refused, run, failed on each SRAM in     The results of section 16.1, and no output
                 turn, and started during a solve or before    while BIST runs. ``SOLVE_CYCLES`` within 8
                 a core soft reset. Then frames held by        cycles of the latency from the arrival, or
                 ``CFG_VALID`` for 30,000 and 66,000 cycles,   65,535 where that exceeds it
                 and by BIST and the reload for 55,000
``latency``      Frames that wait for a solve, solves under    ``SOLVE_CYCLES`` and ``DUTY_LATENCY`` within
                 SPI, reader, burst and copy contention,       their bounds
                 and ``ADC_WAIT`` at both ends of its range
``errors``       Chains of three movers, singular pairs,       Status flags and the solver fault as the
                 movers out of the segment and saturated       model gives them
                 currents
``registers``    Reset values, widths, unused addresses,       Every value read back as written or reset.
                 repeated and cut words, streamed SRAM         No register written by the cut frame
                 writes and ``PERIODS`` across its
                 increment. Then a write frame of ``KP`` cut
                 by ``rst_n``, the host clocking on into a
                 write of ``KI``
``loop``         Clamped duties, wound-up integrators, a       Every duty as the model gives it, and the
                 bank enabled late, and the north gate cut     gate status after the cuts
                 at 32 cycles around its PWM edges
===============  ============================================  ==============================================

The solver cases of ``copy`` follow its own checks, after a reset and a
bring-up with unit loss weights. They write their own table entries, so the bench
computes the exact currents as the reference model does, from the
constants that it wrote. The held frames of ``bist`` take the arrival as
the landing of the frame that the bench estimates and the setting of
``CFG_VALID`` as the cycle in which its write is taken. Each estimate is
within two cycles, and the solve after ``CFG_VALID`` may start a cycle or
two apart from one after an arrival, which the window of 8 cycles covers.
The cut frame of ``registers`` keeps to the host's SPI timing of section
11.2 and of the interface's section 2.1, which the bench checks in every
run outside test mode.

16.1 BIST with a failing SRAM
-----------------------------

The run ``test=bist`` holds one bit of the read data of one SRAM macro and
starts BIST over SPI, for each of the seven SRAMs in turn. Bit 21 of a
64-bit word or bit 9 of a table word is held, at 1 for an even select code
and at 0 for an odd one. The ``BIST`` register must then show done with the
fail flag of that SRAM alone, ``FAULT`` must hold bit 10 and no other bit,
``fault_n`` must be low, and ``CTRL`` and the gate enables must stay clear.
After bit 10 is cleared, ``FAULT`` must read zero and ``fault_n`` must rise.
Once every SRAM has failed, a run with no held bit must end with every fail
flag clear and ``FAULT`` clear. The bench selects the macro through a package
of the SRAM models by a part of its instance path (``u_loop0.`` to
``g_table[2].``), which names it in the RTL and in a flattened netlist alike.
A hold or release takes effect from the next read of the macro.

The models also hold the BIST port rule. At every clock edge at which
``A_BIST_EN`` is low, the BIST port selects (``A_BIST_MEN``, ``A_BIST_WEN``
and ``A_BIST_REN``) must be low, and the model reports a violation through
``$error``. The rule is judged from the first edge at which the port is
idle, since the registers that drive it hold any value until reset has
acted, and a port that is not idle within 1,000 edges fails as well. A
select raised without ``A_BIST_EN`` has no effect on the macro, so the rule
is the only check that sees it. The scan shift simulation turns the rule off,
because the BIST port registers then hold scan data.

16.2 Unused state codes
-----------------------

The state registers of the RTL are listed below. Two leave codes unused and
return from them to idle through a default branch. The other two use every
code of their width, so their default branch cannot be reached.

========================  ============  ============  ==================================
Register                  Codes in use  Unused codes  Default branch
========================  ============  ============  ==================================
``u_ref_copy.state``      0 to 4        5 to 7        to ``IDLE``, internal check
``u_spi_regs.state_q``    0 to 4        5 to 7        to ``IDLE``, internal check
``u_force_solver.state``  0 to 3        none          unreachable
``u_mbist.state_q``       0 to 3        none          unreachable
========================  ============  ============  ==================================

The internal check ``unused_states`` forces each unused code for one cycle
while the die drives its coils and copies a new set every period. The
register must be idle at the next edge. The bench holds a second die on the
same input pins, which is not forced, and every pin and the enable and write
enable of every SRAM macro must match it in every cycle, through a read over
SPI and the next copy run. The runner fails when the RTL holds a state
register with unused codes that the bench does not name.

16.3 Trip at the limit with an odd gain
---------------------------------------

Every calibration gain of the default configuration is a multiple of 32, so
the product (raw - offset) x gain of section 7 never has a fraction that a
carry from the low partial product decides. The run ``test=overcurrent``
therefore also gives one coil of each reader (coils 4, 12 and 20) the gain
16383 and the limit 16299 from bring-up on. A raw difference d from 16129 to
16383 then gives d x 16383 = (d - 1) x 2^14 + (2^14 - d), so the corrected
current d - 1 is exact and rests on a fraction under 256/2^14 that only the
carry of the low partial product gives. The current is forced to 16299, at
the limit, where ``FAULT`` must stay clear, and then to 16300, where the
overcurrent bit must be set with ``OC_COIL`` naming the coil, ``fault_n``
low and the gate enables off, and must clear once the current is back.
