.. ===========================================================================
.. rtl_freeze.rst  RTL freeze of the Nufenen-SCC die
.. ===========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit ba79ae0 ("Reset bypass as a library mux;
crossings, scan and layout folder in the sign-off configuration"). The last
changes before it came from the first full passes: the gate-enable copy of
the PWM banks (bench gate sweep), the first period after reset and the
ADC_WAIT boundary (bench), the solver's operand selects (placement timing)
and the reset bypass mux (crossing check).

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, and its commit states that reason. The outline derived from
the frozen netlist (specification, section Outline) is held as a goal on
die_area_um2, first in the sign-off configuration and now in the
specification's limits.

The frozen netlist holds 34,376 cells with its pads and SRAMs (5,469
registers) and places as 43,830 cells with the clock tree, repair buffers,
spare gates and antenna diodes (run r04).
