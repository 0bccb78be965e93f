.. ===========================================================================
.. r08_eco1_signoff.rst  ECO 1 and its sign-off from a clean checkout
.. ===========================================================================

====================================================
Run 08: ECO 1 and its sign-off from a clean checkout
====================================================

Run r08 is ``make signoff`` in a fresh clone at commit a8c3432, with an
empty build folder, beside the locked limits. It built the 1.0 die again
from its unchanged RTL and scripts, then ECO 1 on its routed database, and
ran every own check and the whole sign-off run on both (four router
threads, sign-off on eight cores). It took 110 minutes.

1 Verdict
=========

The sign-off run of ECO 1 ended SIGNOFF PASS, with 31 checks passing, lock,
frozen and the fault among them, and every own check passed on both
databases. The 1.0 sign-off run passed 28 checks and repeated the figures
of run r07, but its coverage check failed: the compiler was killed for
memory (``Killed signal terminated program cc1plus``) while another
testbench build ran beside the run on the machine. The coverage check alone
on the same checkout then passed, 3 of 3 items. So ``make signoff`` exited 1,
and the 1.0 run of r08 is not a SIGNOFF PASS. Release 1.0 stands on run r07.
The report lines are in runs/excerpts/r08_signoff.txt and the own checks'
lines in runs/excerpts/r08_own_checks.txt.

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 1136 s
   SIGNOFF FAIL nufenen_chip (not signed off): 28 passed; failed: coverage
   PASS  coverage     3 of 3 items passed, 688 s    (1.0, run alone)
   PASS  frozen       7 of 7 items passed, 198 s
   PASS  faults       1 of 1 items passed, 506 s
   SIGNOFF PASS nufenen_chip_eco1: 31 passed; not applicable: rebuilt, levels, record

2 Cause and fix
===============

A core soft reset cleared the pwm output registers of release 1.0 through
the datapath reset, so a pwm level that began one cycle before the pulse
lasted one cycle at the pin (doc/eco1.rst, section 1). The patch moves the
pwm register and its change flag in each channel to ``rst_core_n`` and
masks each bank's gate copy with the pulse register, so that the pins fall
through the deferral rule and no value cleared at an untimed point of the
cycle reaches them. In logic the patch is one mux a bank. A first version
without the mask was found unsound by the soft-reset path check and by the
review (design review, ECO-1): the clear of the duty registers reached the
pwm registers 1.96 ns after the setup time of the next edge.

The ECO stage (``flow/eco1.tcl``) starts from the routed 1.0 database and
reconnects 48 reset pins, the five logic loads of the two gate copies and
13 spare cells. The spares used are listed below, from the stage's change
report. Each group holds two buffers, and the groups beside the west bank
were taken first, so that bank's third leaf drives its eight registers
from group 10, 373 um away.

==============  ===============  =====  ==================  ============================
Role            Spare            Group  Place (um)          Drives
==============  ===============  =====  ==================  ============================
reset feed      spare_28_3       28     (1359.8, 1461.0)    ``eco1_rst_pins_feed``
reset trunk 0   spare_11_15      11     (691.2, 1665.1)     ``eco1_rst_pins_trunk_0``
reset leaf 0    spare_5_15       5      (466.1, 1665.1)     ``eco1_rst_pins_0_0``
reset leaf 0    spare_11_3       11     (684.5, 1657.5)     ``eco1_rst_pins_0_1``
reset leaf 0    spare_17_3       17     (910.6, 1661.3)     ``eco1_rst_pins_0_2``
reset trunk 1   spare_4_3        4      (469.0, 1461.0)     ``eco1_rst_pins_trunk_1``
reset leaf 1    spare_4_15       4      (477.1, 1453.4)     ``eco1_rst_pins_1_0``
reset leaf 1    spare_5_3        5      (464.2, 1657.5)     ``eco1_rst_pins_1_1``
reset leaf 1    spare_10_15      10     (689.3, 1464.8)     ``eco1_rst_pins_1_2``
pulse feed      spare_25_3       25     (1356.0, 807.0)     ``eco1_soft_rst_feed``
pulse trunk     spare_10_3       10     (698.9, 1457.2)     ``eco1_soft_rst_trunk``
mask 0          spare_11_8       11     (695.5, 1665.1)     ``eco1_gate_open_0``
mask 1          spare_4_8        4      (464.2, 1464.8)     ``eco1_gate_open_1``
==============  ===============  =====  ==================  ============================

Every net whose pins changed loses its wires and is routed again, 44 in
all (13 new, 31 changed). In a first run the router moved 22 neighbouring
nets as well (66 rerouted, over the goal of 44). Trials with 2 and 8 search
iterations moved the same 22, and one with none still moved 12 and left 30
violations. The stage now holds every other routed net as
special wiring of the same shapes while it routes, and attaches the
original wires again afterwards. No other net changed, the router left no
violation, and the antenna check found none.

3 Timing against run r07
========================

Worst slack of each mode and corner is listed below, from the sign-off
command, for the 1.0 database of this run (equal to run r07) and for
ECO 1.

=====  ================  ==============  ==============  ==============  ==============
Mode   Corner            Setup 1.0       Setup ECO 1     Hold 1.0        Hold ECO 1
=====  ================  ==============  ==============  ==============  ==============
func   slow_1p08V_125C   +0.358          +0.358          +0.329          +0.318
func   typ_1p20V_25C     +1.241          +1.241          +0.184          +0.168
func   fast_1p32V_m40C   +1.677          +1.677          +0.090          +0.079
bist   slow_1p08V_125C   +0.358          +0.358          +0.329          +0.318
bist   typ_1p20V_25C     +1.241          +1.241          +0.184          +0.168
bist   fast_1p32V_m40C   +1.677          +1.677          +0.090          +0.079
shift  slow_1p08V_125C   +13.794         +13.781         +0.329          +0.318
shift  typ_1p20V_25C     +17.618         +17.611         +0.184          +0.168
shift  fast_1p32V_m40C   +19.588         +19.583         +0.090          +0.079
=====  ================  ==============  ==============  ==============  ==============

Hold fell by 11 to 16 ps at every corner, on scan paths launched by the
pwm output registers, which sit on clock taps 0.3 ns early. The worst is
``pwm[9]`` to ``changed[8]`` of the north bank at the fast corner, the same
path as in 1.0. The ECO left the wires of these paths as they were, and the
change comes from the extracted delays around the rewired registers. It was
not traced further. Setup moved by less than 0.013 ns in every mode.

4 Checks of the change
======================

The sign-off configuration of ECO 1 freezes the 1.0 database's ports, pin
shapes, pin order, outline, placement, base layers and clock tree. All seven
kinds show no change, with no exception needed for the spares, which stay
where 1.0 placed them. Its goals on the frozen figures and the ECO's own
checks are listed below.

=========================================  ======================  =========================
Check                                      Bound                   ECO 1
=========================================  ======================  =========================
Cells added, removed, moved (goals)        0                       0, 0, 0
Nets rerouted (goal)                       at most 44              44
Frozen kinds unchanged                     7 of 7                  7 of 7
Equivalence with the patched RTL           proved                  proved (sign-off and own)
Soft-reset path check                      no path                 none of 54 reached
Pulse to output registers, setup           met                     +3.418 ns (slow, func)
Spare check, unused spares                 about 2 %, 200 um       1.98 %, 161 um, 13 used
Decap check                                at least 4 %            5.00 %
Clock slew, 3 corners x 3 modes            0.22 ns                 0.188 ns
Floorplan check                            pass                    pass
Reset, BIST, scan on the netlists          pass                    3, 6 and 1 passed
Bench, coverage, mutants                   pass                    12 of 12, 97.8/95.2 %, 26/30 and 17/20
Fault ``soft_reset_clears_pins``           bench fails             caught in ``resets``
=========================================  ======================  =========================

The soft-reset path check fails on the 1.0 database (cleared values reach
48 of 54 output registers) and on the ECO database with the masks left out
of its case analysis (48 of 48 in its first form), so it is seen to fail on
a bad input. The fault ``soft_reset_clears_pins`` puts the 1.0 connection
back in a copy, and the ECO testbench fails on it in ``resets`` with
``pwm[4] held a level for 1 cycle``.

5 Picture
=========

The picture below shows the die with the 44 rerouted nets in yellow, the
13 spare cells used in red and the 48 reconnected registers in blue. The
long vertical wire carries the pulse register from the south of the core
to the masks, and the long horizontal one the ``rst_core_n`` tap to the new
branch.

.. image:: eco1.png

6 Failed, unchecked and open
============================

The first version of the patch, the first routing of the change and the
first form of the testbench's return to traffic after its sweep failed as
described above. A core soft reset cannot be placed next to a ``gate_en``
or ``fault_n`` rise from the pins, so those offsets are not tested. The
items that the review left open are listed in doc/eco1.rst, section 6.

The 1.0 sign-off run of r08 lost its coverage check to memory, as section 1
says, and a whole 1.0 run was not repeated. A second mutant draw
(``--seed 2``) on the patched RTL, run with a development form of the ECO
testbench, caught 24 of 30, short of 26 as in release 1.0. Its mutant 9 (a
change flag of the west bank stuck at 0) is caught by ``resets``, and
mutant 14 (a request bit of the init pass) is a new survivor without a test.
