.. ===========================================================================
.. r31_failed_signoff.rst  Clean-checkout sign-off of release 2.4, failed
.. ===========================================================================

==============================================================
Run r31: clean-checkout sign-off of release 2.4, failed
==============================================================

Run r31 was ``make signoff`` from a clean checkout at commit c31164c, with
the drift run reading the drift between frames of the same variant (run
r30, section 1). Synthesis and layout repeated run r30 exactly (the same
``synth.v`` and final DEF). Every own check passed, the bench at the
three clk periods among them, and the sign-off run failed on the coverage
build alone, as in run r30 (section 2 of its record).

.. code-block:: text

   BENCH RUNS PASS 36 runs
   GATE CHECK PASS 12 runs
   ERROR coverage     1 of 2 items passed, 636 s
   SIGNOFF FAIL nufenen_chip (not signed off): 29 passed; failed: coverage; not applicable: frozen, rebuilt, levels, record

The other 29 checks passed with the figures of run r30. The mutation check
caught 28 of 30 mutants (four more proved equivalent) and 18 of 20 in
control logic. Its survivors are 10 (a reciprocal seed bit) and 18 (an
unused state code of the reference copy), and in control logic 91 (the
reset of a MAC lane operand select, loaded before every use) and 100 (the
reset of the duty broadcast valid bits, zero at every start). Mutant 4, a
bit of a MAC lane register that survived release 2.3, is now proved
equivalent.
