.. ===========================================================================
.. r17_faults_memory.rst  Clean-checkout sign-off that lost a fault to memory
.. ===========================================================================

=============================================================
Run r17: clean-checkout sign-off, a fault build out of memory
=============================================================

Run r17 was ``make signoff`` from a clean checkout at commit 90ec538, with
the SRAM simulation models, the held-bit BIST runs, the odd-gain trip and
the three faults of the sign-off configuration, on four layout threads and
eight sign-off cores (95 minutes). Every own check passed, among them the
bench on the PDK's SRAM models (``make bench-kit``, 12 runs) and the
clock-gate check with the new bench. The sign-off run ended SIGNOFF FAIL
with 29 checks passed and one failed. The lines are in
runs/excerpts/r17_signoff.txt and runs/excerpts/r17_own_checks.txt.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3488 s
   PASS  drc          3 of 3 items passed, 3701 s
   FAIL  faults       2 of 3 items passed, 923 s
           fail soft_reset_clears_pins: no item of bench went from pass to fail (error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus; ...)
   SIGNOFF FAIL nufenen_chip (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

1 Cause
=======

The fault check builds the sign-off testbench once for each fault, and the
three builds ran side by side. The simulator's compiler turned the bench
into one process that held every run, a function of 1.58 million lines in
one 130 MB source file, and compiling it took about 14 GB. Three of them at
once exceeded the machine's 48 GB, and the kernel's out-of-memory killer
ended one (14.2 GB resident). The fault whose build was lost was
``soft_reset_clears_pins``, which had failed the bench in every earlier run.
The two new faults failed the bench as they should. A build that cannot run
fails the check, so the run is not a sign-off.

The layout, every other check and the figures are those of run r16, whose
database this run rebuilt; the figures of the sign-off command are in
runs/signoff.csv of run r18.

2 Fix
=====

The testbench gives each of its 12 runs an initial block of its own, which
call the same task as before, so that the compiler builds twelve processes
of moderate size. The largest function falls to about 0.71 million lines.
No run name, check, stimulus or tolerance changes. Run r18 repeats the
clean-checkout sign-off with it (runs/r18_release21_signoff.rst).
