.. ===========================================================================
.. r27_stopped_signoff.rst  Clean-checkout sign-off stopped on the gate check
.. ===========================================================================

==========================================================
Run r27: clean-checkout sign-off stopped on the gate check
==========================================================

Run r27 was ``make signoff`` from a clean checkout at commit 451e1bd, with
the twelve-run bench and the late clock buffers of the tree stage. The
synthesized netlist and the final DEF were those of the trial that led to
the tree change (692,640 um2 of cells), and every own check passed but one.
The sign-off run had passed lock, design, size, structure, placement,
antenna, grid, equivalence, parasitics, electrical, crossings, corners,
slack, constrained, clocks, sdc and exceptions when the run was stopped,
because the clock-gate check had failed and its fix needed a new commit.

.. code-block:: text

   copy: GATE MISS u_core.u_force_solver.u_assign.u_gate.u_icg closed while u_core.u_force_solver.u_assign.product_high loads: 19006 edges, the first at 1020174.5 ns
   copy: GATE MISS u_core.u_force_solver.u_assign.u_gate.u_icg closed while u_core.u_force_solver.u_assign.product_low loads: 19006 edges, the first at 1020174.5 ns
   GATE CHECK FAIL 1 of 12 runs

The solver cases that moved into the run ``copy`` reset the die in mid-run.
The reset clears the interpolation weight of coil assignment but not its
product registers, which take no reset, so behind the closed gate their
input differs from their value until the next walk. The products are read
only at ``product_kind`` 1 and 2, after loads at the ``interp_start`` edge,
where ``reading`` is set, and at the ``interp_second`` edge, where the gate
is open. The check now takes them only at the edges where ``reading`` is
set (tests/gates/qualified.txt), as it does for the other pipeline data
registers, and passes on all twelve runs. The release 2.2 bench never reset
the die between two walks, so the check had not met this case.

The port registers stayed within the bound of 0.5 ns, and the setup and
hold slack were +0.440 ns and +0.036 ns.
