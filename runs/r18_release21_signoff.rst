.. ===========================================================================
.. r18_release21_signoff.rst  Clean-checkout sign-off of release 2.1
.. ===========================================================================

===============================================
Run r18: clean-checkout sign-off of release 2.1
===============================================

Run r18 was ``make signoff`` from a clean checkout at commit 16b1432, on
four layout threads and eight sign-off cores (83 minutes). The RTL,
constraints, floorplan and flow scripts are those of run r16 (commit
af593ab). What changed is the sign-off testbench, the simulation models of
the SRAM macros and the faults of the sign-off configuration, listed in
section 1. Run r17 at commit 90ec538 had lost the build of one fault to
the machine's memory (runs/r17_faults_memory.rst); the one-process-a-run
structure of the bench is the fix. Every own check passed, and the sign-off
run ended SIGNOFF PASS with 30 checks. The lines are in
runs/excerpts/r18_signoff.txt and runs/excerpts/r18_own_checks.txt.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1194 s
   PASS  mutants      2 of 2 items passed, 2175 s
   PASS  drc          3 of 3 items passed, 3596 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 342 s
   SIGNOFF PASS nufenen_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

The layout figures equal those of run r16: runs/signoff.csv, written again
by this run with ``--record``, holds the same 22 figures as after run r16
(setup +0.610 ns, hold +0.037 ns, 35,245 cells at synthesis, 746,168 um2 of
cells, 17.463 mW), and so did that of run r17. The release run on the
database of this run passed and is recorded in runs/release_2_1.rst.

The 12 runs of the sign-off testbench took 21.7 s of simulation together
in this run (at most 40 s allowed). ``make ci`` (``.ci/run`` from a clean
clone at commit 16b1432 with an empty HOME) passed in 865 s, beside the
layout of this run.

1 Changes to the testbench and the SRAM models
==============================================

Every run name, check and tolerance of the sign-off testbench as it stood
at commit fbd37bd is kept, and the bench still has 12 runs. Each change is
listed below with the mutant of the release draw or the fault of the
sign-off configuration that it is for.

======================================  =====================================  ======================
Change                                  What it checks                         For
======================================  =====================================  ======================
SRAM models (``tb/sram``) in place of   the PDK's behavioural core, kept at    mutants 2 and 6
the PDK's wrappers, for the sign-off    every pin, with a read bit that a
testbench and for every own simulation  bench can hold and the BIST port rule
BIST port rule in the SRAM models       ``$error`` when ``A_BIST_MEN``,        mutant 6, fault
                                        ``A_BIST_WEN`` or ``A_BIST_REN`` is    ``bist_port_on_clear``
                                        high without ``A_BIST_EN``
``test=bist``: held-bit BIST runs       each SRAM fails alone in turn: BIST    mutant 2, fault
(``bist_stuck_bits``)                   reports that SRAM only, ``FAULT``      ``bist_fail_held_clear``
                                        holds bit 10 alone, ``fault_n`` low,
                                        ``CTRL`` and gate enables clear, the
                                        bit clears; then a run on good SRAMs
                                        passes with ``FAULT`` clear
``test=bist``: count of SRAM models     seven project models present, so a    a bench compiled on
                                        held bit cannot go unseen              other models
``test=overcurrent``: odd gain at the   coils 4, 12 and 20 with gain 16383     mutant 7
limit (``odd_gain_trips``)              and limit 16299: no trip at 16299, a
                                        trip with ``OC_COIL`` at 16300
One initial block a run                 nothing new: each run calls the same   the memory of the
                                        task as before                         fault builds (run r17)
======================================  =====================================  ======================

The BIST fault testbench of run r16 is folded into ``test=bist`` and
removed, together with its monitors. The held bit is chosen by the run
``test=bist`` through the package of the SRAM models, not by plusargs of the
run: one run fails each SRAM in turn and ends with a run on good SRAMs,
which a bit fixed by plusargs for the whole run cannot give. The bench
selects the macro by a part of its instance path, which names it in the RTL
and in a flattened netlist alike, and a hold or release takes effect from
the next read of that macro.

Each new check was seen to fail on a bad input. The fault
``bist_port_on_clear`` (a 64x64 wrapper's clear loading its BIST port select
high) fails four runs through the port rule, and ``bist_fail_held_clear``
(the BIST fail flags held clear) fails ``test=bist`` at the first held bit.
The count of SRAM models fails ``test=bist`` on the PDK's own models when
``+kit_sram_models`` is not given ("0 SRAM models with a read fault, 7
expected"), and mutant 7 is caught by the odd-gain trip (section 2).
``make bench-kit`` runs all 12 runs on the PDK's own SRAM models with
``+kit_sram_models`` and passes, with the held-bit runs left out there.

2 Mutants
=========

The draw and its seed are those of run r16. The sign-off testbench alone
catches 27 of 30 (90%) and 17 of 20 (85%) in control logic, with coverage
of 98.3% of lines and 95.9% of branches. Mutant 7 is caught by the odd-gain
trip. For mutants 4 and 10 no exact comparison at the pins exists: the
record of run r07 found the 144 staged words of six frames identical with
either of them, and where a word moves, it moves inside the tolerance that
the specification gives the solution. The survivors are listed below.

======  =======  ==============================================================
Mutant  Draw     Reason it survives
======  =======  ==============================================================
4       all      a MAC lane register bit stuck; the solve moves by less than
                 one count, and the specification and the reference model give
                 the solution to a tolerance, not bit for bit
10      all      a reciprocal seed bit stuck; the Newton steps still converge,
                 with the same effect as mutant 4
18      all      the decode of READ also takes the unused code 5 of the
                 reference copy's state, which no input reaches (internal
                 checks, specification section 16.2)
91      control  lost reset of a MAC lane operand select, loaded before every
                 use
92      control  a coil-assignment weight condition that no run tells apart
100     control  lost reset of the duty broadcast valid bits, zero at every
                 start
======  =======  ==============================================================

3 Not run or left open
======================

The port rule is judged from the first clock edge at which a macro's BIST
port is idle, so a select that is high from power-up until reset is seen
only if the port stays busy for 1,000 edges. The scan shift simulation turns
the rule off, since the BIST port registers then hold scan data, and the
runs on the PDK's own SRAM models leave out the held-bit BIST runs, since
those models cannot fail.

The hold margin at the fast corner is +0.037 ns, against +0.091 ns in
release 2.0, on scan-data paths inside the reference copy. The utilization
is 2.4 points above the specification's 53%, inside the band of the
floorplan check, because of the buffers of the data-path slew limit.
