.. ===========================================================================
.. eco1.rst  ECO 1: output levels through a core soft reset
.. ===========================================================================

=========================================
Nufenen-SCC ECO 1: levels through reset
=========================================

1 Change
========

ECO 1 is the first change to the die of release 1.0. The ``pwm`` pins now keep
their two-cycle minimum level through a core soft reset. Release 1.0 cleared
the pwm output registers through the asynchronous clear of the datapath reset
``rst_dp_n``, so a pwm level that began one cycle before the pulse lasted one
cycle at the pin. The ``gate_en`` and ``fault_n`` registers sit in
``fault_ctrl`` on ``rst_core_n`` and were not affected, but they are tested
in the same way.

The change is made on the routed database of release 1.0. The RTL, testbench,
constraints and layout scripts of 1.0 stay as they are, so that the build
still makes the 1.0 database. The RTL and testbench changes are patches in
``eco/``, applied to a copy under ``build/``.

2 Behaviour
===========

Every ``pwm``, ``gate_en`` and ``fault_n`` level lasts at least two clk cycles.
Only two events are excused, and they are listed below.

==========================  =========================================================================
Event                       Effect on the output levels
==========================  =========================================================================
``rst_n`` asserted          every output register is cleared at once, so a level can be cut short
``test_mode`` changed       ``pwm`` and ``gate_en`` are held low while ``test_mode`` is 1 and
                            ``fault_n`` follows scan, so a level can be cut short where it changes
==========================  =========================================================================

A core soft reset starts at the clk edge at which the pulse register in
``spi_regs`` is set (edge 0). Both gate enables and every pwm pin are low from
edge 1, or from edge 2 where the pin changed at edge 0, and stay low for the
rest of the pulse and the init pass that follows. The ``fault_n`` pin keeps
its level, since the sticky faults are kept. A link soft reset, an
overcurrent trip, a write of the drive enables in ``CTRL`` or of ``FAULT``, and
the start and end of BIST change a pin only through the deferral rule, so each
keeps the two-cycle minimum. The scan order of the specification (section
11.3) applies, since ``scan_en`` high with ``test_mode`` low loads the output
registers from the chain.

A fault cause that a datapath unit raises at edge 0 is cleared with the unit
and is lost, and a parity error of a read in flight at edge 0 may or may not
be recorded. Release 1.0 behaves the same, and ECO 1 does not change it
(section 6).

3 RTL patch
===========

The pwm output register and its change flag in ``pwm_bank`` move from
``rst_dp_n`` to ``rst_core_n``, which follows ``rst_n`` alone. During the
pulse the bank's gate copy ``gate_near`` is held clear by ``rst_dp_n``, so the
next level is zero unless the pin changed in the cycle before, in which case
the deferral rule holds it for one more cycle.

The datapath reset clears ``gate_near``, the carrier and the duty registers
through their asynchronous clear, and that clear passes a deep reset tree. At
the slow corner it reaches the output registers 1.96 ns after the next clk
edge, a path that static timing does not bound. With the output registers on
``rst_core_n`` such a late change could be sampled, so the gate copy is
masked by the pulse register itself before it reaches the level logic. The
mask (``gate_open``) is a clk path from ``core_soft_rst`` and is timed as any
other. The patch touches the port list of ``pwm_bank``, its level logic and
its two instances in ``scc_core``.

4 Netlist and layout
====================

Synthesis of the patched RTL gives the 1.0 netlist with 48 reset pins on
another net and one mask gate a bank, so the patch needs two logic gates.
The 48 flip-flops (pwm and change flag, 12 channels, two banks) move their
``RESET_B`` pin from the leaf nets of the datapath reset tree to a new branch
of the ``rst_core_n`` tree. The 1.0 tree of ``rst_core_n`` ends beside the
``fault_ctrl`` registers, far from both banks, and a net may drive at most
eight pins, so the branch is built from spare buffers. The pulse register
sits in the south of the core and reaches the masks through two more. The
spare cells taken are listed below, each from the group nearest to its loads.

===========  =====================  =====  ================================================
Role         Cell                   Count  Placed beside
===========  =====================  =====  ================================================
mask         ``sg13g2_mux2_1``      2      the level logic of each bank
reset feed   ``sg13g2_buf_4``       1      the ``rst_core_n`` leaf with a free load
reset trunk  ``sg13g2_buf_4``       2      the centre of each bank's output registers
reset leaf   ``sg13g2_buf_4``       6      each set of eight output registers
pulse feed   ``sg13g2_buf_4``       2      the pulse register, and the two banks
===========  =====================  =====  ================================================

A mask selects its tied-low input while the pulse is high and otherwise
passes the gate copy. The scan chain keeps the unmasked register output.
The ECO is metal-only. No cell is added, removed or moved, and the clock
tree, pins and outline are unchanged. The wires of every net whose pins
changed are destroyed and routed again incrementally. The result is held to
the 1.0 database by the sign-off configuration's frozen table.

5 Verification
==============

The ECO testbench checks the two-cycle rule at every pin in every run, soft
resets included, and drives a core soft reset at each clk offset from 0 to 3
after a pwm edge, a ``gate_en`` edge and a ``fault_n`` edge, with the solver
and the current loop running. A fault in the sign-off configuration puts the
1.0 connection back in a copy and must fail that testbench.

The soft-reset path check times the change at the layout. With the clear
arcs of static timing enabled and every load of the pulse register held at
its pulse level, no path may reach the 54 output registers of ``pwm``,
``gate_en`` and ``fault_n``. The ECO netlist is proved equal to the patched
RTL, and the layout, reset, BIST and scan checks run on it as on 1.0.

6 Open items
============

The items below were found in the review of ECO 1 (design review, section 4)
and are left to the next revision of the base layers.

* A fault cause raised at edge 0 of a core soft reset is lost, and a parity
  error of a read in flight at edge 0 reaches ``FAULT`` 0.40 ns after its
  setup time at the slow corner. The causes are merged into the next-state
  gates of ``FAULT``, so a mask for each would need ten rebuilt cones.
* BIST started in the first cycle of ``init_done`` runs for two cycles while
  both gate enables rise.
* With the clear arcs enabled, static timing also reaches registers of
  ``spi_regs`` and the SRAM write enables from the cleared BIST state. The
  pulse may block those paths, but no check shows it.
* The testbench cannot place a core soft reset next to a ``gate_en`` or
  ``fault_n`` rise. Both rise only after a register write or the init pass,
  whose own timing sets the distance to the next pulse.
