.. ===========================================================================
.. r26_stopped_signoff.rst  Clean-checkout sign-off of trial I, stopped
.. ===========================================================================

=====================================================
Run r26: clean-checkout sign-off of trial I, stopped
=====================================================

Run r26 was ``make signoff`` from a clean checkout at commit 25fde50, the
flow of trial I of run r25. Synthesis and layout repeated trial I exactly
(the same ``synth.v`` and final DEF), and every own check passed, the
bench with 15 runs, the bench at three periods (45 runs), the internal
checks at two periods, the netlist simulations and the equivalence of the
final netlist among them. The sign-off run then failed two checks, and it
was stopped after the timing checks, since both failures needed a new
commit.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/runs: 15 runs (at most 12)
   FAIL  clocks       25 of 27 items passed, 161 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.52527 ns (at most 0.5), u_core.g_pwm[1].u_pwm_bank.pwm[7]$_DFF_PN0_/CLK at 1.628, mean 2.153; 1 of 32 port registers over

1 Bench runs
============

Sign-off takes twelve bench runs at most. The checks of the three runs
added in run r25 moved into the runs that fit their subject, with every
case and pass criterion kept: the cut SPI frame into ``registers``, the
``SOLVE_CYCLES`` waits into ``bist``, the loop-state access during the
burst into ``sram`` and the solver cases into ``copy`` (commit 4494b51).
On the release 2.2 RTL the hosts then fail with 6, 2, 18 and 45 lines, and
on the repaired RTL all twelve runs pass. Sign-off's simulator takes about
24 s for all twelve runs against its budget of 40 s.

2 Port skew
===========

The output registers of ``pwm``, ``gate_en`` and ``fault_n`` are hung on
the tree 0.25 ns ahead of the mean register arrival, and the tree stage
tries six taps for each to meet that within 0.08 ns. For four registers of
the west bank no tap was late enough: ``pwm[7]``, ``pwm[8]``, ``pwm[9]``
and ``pwm[11]`` of ``g_pwm[1]`` stood 0.472, 0.455, 0.353 and 0.427 ns
ahead after the tree, and ``pwm[7]`` reached 0.525 ns after routing,
against the bound of 0.5 ns. The tree stage now puts buffers (buf_2) at
the clock pin, one at a time and at most three, while a register or SRAM
still leads its target by more than the window (``flow/cts.tcl``).

3 Other checks
==============

Size, placement, structure, grid, antenna, parasitics, equivalence,
electrical, corners, slack, crossings, constrained, exceptions and sdc
passed. Setup was +0.228 ns and hold +0.085 ns, as in trial I. Drc, lvs,
power, drop, the bench on the netlists, coverage and mutants did not run.
