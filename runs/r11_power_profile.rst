.. ===========================================================================
.. r11_power_profile.rst  Power profile of release 2.0
.. ===========================================================================

=====================================
Run r11: power profile of release 2.0
=====================================

The power of release 2.0 was taken apart on the database of run r11 (commit
5c1f7a8), from the sign-off command's power check: its figures by group and
its table of every instance at the typical corner over the peak span of the
workload run (180,229 to 1,020,166 ns). Instances were summed by the unit
in their name. The share of edges at which each register loads comes from
``make gate-loads`` on the same RTL and bench. Nothing was rebuilt.

1 Groups
========

The sign-off power check gave the split below.

==============  =========  =======
Group           Power      Share
==============  =========  =======
Clock           13.38 mW   36.1%
Sequential      22.38 mW   60.5%
Combinational   0.53 mW    1.4%
Macro           0.11 mW    0.3%
Pad             0.61 mW    1.7%
Total           37.01 mW
==============  =========  =======

Of the sequential power, 21.53 mW is in the 5,479 scan flip-flops of the
logic, and every one of them is clocked. A flip-flop on the free clock
draws 4.7 uW on average; the 1,161 flip-flops behind the solver's and the
MAC lane's gates draw 1.3 uW. Logic power is small because the activity
comes from a zero-delay run, which leaves out glitches.

2 Units
=======

The table below sums the instances by unit. Clock buffers, pads, spares
and the cells that the flow added without a unit name are listed apart.

===================================  =========  ==========  =========  =======
Unit                                 Instances  Registers   Power      Share
===================================  =========  ==========  =========  =======
Clock tree buffers                   872        0           11.88 mW   32.1%
ADC readers (3)                      1,009      1,009       4.88 mW    13.2%
Current loop                         714        714         3.64 mW    9.8%
Link receiver                        818        818         3.37 mW    9.1%
PWM banks (2)                        626        626         3.06 mW    8.3%
Flow's cells (repair, fill, tie)     122,242    0           2.01 mW    5.4%
SPI register file                    409        409         1.63 mW    4.4%
Solver, MAC lane, coil assignment    1,164      1,161       1.54 mW    4.2%
Table SRAM wrappers (3)              270        168         0.85 mW    2.3%
Pads                                 60         0           0.61 mW    1.7%
Spares                               1,188      88          0.55 mW    1.5%
Loop, calibration, work wrappers     622        358         1.88 mW    5.1%
Reference copy                       90         90          0.45 mW    1.2%
BIST, period timer, fault, other     131        127         0.64 mW    1.7%
===================================  =========  ==========  =========  =======

3 Loads
=======

The banks that hold their value for most of a period are listed in the
specification, section 15.1, with the share of edges at which they load.
All but the PWM carrier and the ADC sequencer load in under 2% of the
edges, so clock gating at the root of each bank removes nearly all of
their clock-pin power and the leaf nets of the tree below the gate. The
specification derives the expected saving of each bank in section 15.3.

4 What was not measured
=======================

The activity has no glitches, so logic power is low. The share of the
clock tree below a gate that stops with it is an estimate until a layout
with the gates has been measured.
