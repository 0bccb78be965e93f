.. ===========================================================================
.. r34_clock_slew.rst  Clock-path slew on the sign-off's extraction
.. ===========================================================================

============================================================
Run r34: clock-path slew on the sign-off's extraction
============================================================

Run r34 is ``make final`` at commit b2a9d31 on four layout threads,
followed by ``make layout-checks``, ``make area-classes`` and the whole
sign-off run on that database (``signoff run signoff/nufenen_chip.toml -j 8
--record``). It is not ``make signoff`` from a clean checkout, and no
release run was made on it, so it declares no release. The lines are in
runs/excerpts/r34_own_checks.txt and runs/excerpts/r34_signoff.txt; the
routed picture is runs/r34_routed.png.

1 The miss of release 2.5
=========================

The GDS of release 2.5 (commit 2471f14, rebuilt here by ``make final``)
breaks the constraints' 0.22 ns
limit on clock paths (``set_max_transition -clock_path``) at the slow
corner, in each of func, bist and shift:

==============================================================  ===========
Pin                                                             Slew, slow
==============================================================  ===========
``u_core.u_force_solver.g_lane[0].u_lane.u_gate.u_icg/CLK``     0.238 ns
``u_core.u_loop0.u_mem/A_CLK``                                  0.235 ns
``u_core.u_loop0.u_mem/A_BIST_CLK``                             0.235 ns
==============================================================  ===========

The sign-off command's slew item at the slow and typical corners prints
"0 pins over; worst" and no pin: its slew report lists the 31 board-facing
pad pins first, which it then sets aside, and it reads no further. The
figures above are the sign-off's timing of its own SPEF, read again at
those pins.

2 Causes
========

The flow's clock slew check read 0.193 ns worst on the same layout. Its
extraction, the layout tool's own, gives the sign-off's capacitance
(0.252 against 0.254 pF nominal on the clock gate's leaf net) but far less
resistance: 1,175 against 1,987 ohm on that net, and a median of four
times less over all nets. The same check on OpenROAD's extraction of the
same DEF, which equals the sign-off's SPEF line for line, fails with the
three pins above (first block of the own-check excerpt). This is the check
of commit b2a9d31 seen to fail on a bad layout.

The SRAM pins had a second cause. u_loop0 (pins on its south edge) and
u_loop1 (flipped, pins on its north edge) face their pins into the 92 um
channel between them, while the repeater chains of both ran straight from
taps south of u_loop1. The last net of each chain went round the west end
of u_loop1: 0.12 pF on u_loop0's. A trial with the new extraction alone,
whose last repair put a buffer halfway along u_loop1's chain, legalized it
south of u_loop1 and left 1,051 um of wire to the pins, 0.273 ns at
``u_core.u_loop1.u_mem/A_CLK``; that trial was not kept.

3 Fix
=====

* ``extract_routed`` (``flow/load.tcl``) has OpenROAD extract the routed
  layout from its DEF with the kit's rules (``flow/extract_routed.tcl``),
  scales the capacitance unit by the corner's factor and reads the SPEF.
  The clock slew check and the start of each session of the last repair
  use it.
* The tree stage takes for an SRAM only the taps whose box to the point in
  front of the pins holds no macro (between 10 and 57 of 259 taps for the
  seven SRAMs), and stops if there is none.

4 Figures
=========

==================================  ==================  ==================
Figure                              Run r33 (2.5)       Run r34
==================================  ==================  ==================
Clock slew, slow, sign-off's        0.238 ns            0.194 ns
extraction                          (3 pins over)       (clkbuf_5_0_0 A)
Clock slew, typ and fast            not read on it      0.148, 0.124 ns
Setup, slow (sign-off)              +0.397 ns           +0.216 ns
Hold, fast (sign-off)               +0.073 ns           +0.081 ns
Port skew, slow (sign-off)          0.452 ns            0.399 ns
Cell area                           693,493 um2         692,326 um2
SRAM taps, u_loop0 and u_loop1      clknet_leaf_0       clknet_4_0__f
==================================  ==================  ==================

The setup slack of run r34 lies under the +0.30 ns that the floorplan
document (section 5.2) sets as the release's aim; the path is
``u_core.dp_clear_q`` into ``A_DIN[63]`` of ``u_core.u_loop0.u_mem``.

5 Sign-off run
==============

The sign-off run on the database of run r34 ended SIGNOFF PASS with 30
checks (lock included; frozen, rebuilt, levels and record not applicable,
the figures written to runs/signoff.csv). It measured 692,330 um2 of cells
against at most 694,665, 15.81 mW, and passed DRC with 4 of 4 items, the
own TopMetal2 deck included. Its slew item at the slow and typical corners
again names no pin; the own clock slew check gives the figures of section
4. Detailed routing and the last repair ended with 0 violations, and the
global route left no overflow.

6 Not checked
=============

* The run is not ``make signoff`` from a clean checkout, and no release
  run was made on its database.
* CI (``.ci/run`` in a clean clone with an empty HOME) passed on commit
  afa7e3d; no layout runs in it.
* The hand-off SPEF and views, the soft reset path check, the SRAM load
  check, the data slew report and the flow's timing reports still take
  the layout tool's extraction (integration notes, section 9).
