.. ===========================================================================
.. runs.rst  Table of the layout runs
.. ===========================================================================

==========
Run table
==========

Each run that decided something has a record beside this table. Setup and
hold are the worst slack at the slow and fast corner in func mode, in ns,
after the stage reached (r04 to r09, r12, r20 and r29 from the sign-off command,
the others from the flow's own reports); area is the standard-cell area without fill
and decap.

=====  ==========================  ========  ===========  =======  ======  ========  ======  ============  =================================
Run    Netlist                     Stage     Setup WNS    TNS      Hold    Overflow  DRC     Cell area     Decision
=====  ==========================  ========  ===========  =======  ======  ========  ======  ============  =================================
r01    60,899 cells, 2 lanes       GRT       -2.768       -10.904  (none)  3,102     (none)  1,081,170     shrink the solver
r02    40,167 cells, 2 lanes       GDS       +0.036       0.000    +0.109  3         0       759,524       one lane, shift hold, Activ fill
r03    34,433 cells, 1 lane        GDS       +0.087       0.000    +0.021  3         0       696,708       decks: fill breaks filler rules
r04    34,376 cells, 1 lane        GDS       +0.217       0.000    +0.054  37        0       695,870       layout and timing sign-off pass
r05    34,376 cells, 1 lane        sign-off  +0.176       0.000    +0.055  37        0       695,870       SIGNOFF OPEN, mutants only
r06    34,376 cells, 1 lane        sign-off  +0.358       0.000    +0.090  0         2       686,266       SIGNOFF FAIL, Metal5 fill
r07    34,376 cells, 1 lane        sign-off  +0.358       0.000    +0.090  0         0       686,266       SIGNOFF PASS, release 1.0
r08    ECO 1 on the r07 layout     sign-off  +0.358       0.000    +0.079  0         0       686,266       ECO 1 SIGNOFF PASS
r09    ECO 1, r08 repeated         sign-off  +0.358       0.000    +0.079  0         0       686,266       1.0 and ECO 1 PASS, release 1.1
r10    35,045 cells, revision 2.0  GDS       +0.060       0.000    +0.091  6         0       694,150       test clock selects at their pads
r11    35,045 cells, revision 2.0  sign-off  +0.060       0.000    +0.091  6         0       694,150       SIGNOFF PASS, release 2.0
r12    35,045 cells, revision 2.0  GDS       +0.629       0.000    +0.064  0         0       740,482       data slew limit, clean global route
r13    35,264 cells, gated banks   GDS       +0.028       0.000    +0.025  2         (none)  699,927       17.86 mW, gating meets the goal
r14    35,264 cells, gated banks   GDS       +0.610       0.000    +0.037  0         0       746,168       Metal3 track for a clean route
r15    35,264 cells, gated banks   sign-off  +0.610       0.000    +0.037  0         1       746,168       stopped, Metal3 fill under 25%
r16    35,245 cells, gated banks   sign-off  +0.610       0.000    +0.037  0         0       746,168       SIGNOFF PASS, 17.46 mW
r17    35,245 cells, gated banks   sign-off  +0.610       0.000    +0.037  0         0       746,168       fault build out of memory
r18    35,245 cells, gated banks   sign-off  +0.610       0.000    +0.037  0         0       746,168       SIGNOFF PASS, release 2.1
r19    r18's database              reading   +0.610       0.000    +0.037  0         0       746,168       area profile, recovery plan
r20    33,723 cells, highest       GDS       +0.401       0.000    +0.099  0         (none)  689,345       25 trials, trial Z meets the goal
       synthesis effort
r21    33,704 cells, area          sign-off  +0.401       0.000    +0.099  0         1       689,345       SIGNOFF FAIL, Metal5 fill 24.986%
       recovery
r22    33,704 cells, area          sign-off  +0.401       0.000    +0.099  0         0       689,345       SIGNOFF PASS, release 2.2
       recovery
r23    r22's RTL, bench at three   bench     (r22)        (r22)    (r22)   (r22)     (r22)   (r22)         36 runs pass, mutant 92 caught
       clk periods
r24    33,704 cells, r22's         sign-off  +0.401       0.000    +0.099  0         0       689,345       SIGNOFF PASS, bench at both
       database again                                                                                      periods, release 2.2 rebuilt
r25    34,064 cells, release 2.3   GDS       +0.228       0.000    +0.085  0         (none)  693,021       10 trials, trial I meets the goal
       repairs
r26    34,064 cells, release 2.3   sign-off  +0.228       0.000    +0.085  0         (none)  693,021       stopped, 15 bench runs, port skew
       repairs                                                                                             0.525 ns
r27    34,064 cells, release 2.3   sign-off  +0.440       0.000    +0.036  0         (none)  692,640       stopped, clock-gate check on the
       repairs                                                                                             interpolation products
r28    34,064 cells, release 2.3   sign-off  +0.440       0.000    +0.036  0         0       692,640       SIGNOFF PASS, release 2.3
       repairs
r29    33,905 cells, release 2.4   GDS       +0.189       0.000    +0.081  0         0       694,039       SRAM tie groups meet the goal
       repairs
r30    33,886 cells, release 2.4   sign-off  +0.189       0.000    +0.081  0         0       694,039       SIGNOFF FAIL, coverage build;
       repairs                                                                                             drift run at 8.0 and 8.25 ns
r31    33,886 cells, release 2.4   sign-off  +0.189       0.000    +0.081  0         0       694,039       SIGNOFF FAIL, coverage build
       repairs
r32    33,886 cells, release 2.4   sign-off  +0.189       0.000    +0.081  0         0       694,039       SIGNOFF PASS, release 2.4
       repairs
r33    33,886 cells, release 2.5   sign-off  +0.397       0.000    +0.073  1         0       693,493       SIGNOFF PASS, release 2.5
       core ring
r34    33,886 cells, clock slew    sign-off  +0.216       0.000    +0.081  0         0       692,326       SIGNOFF PASS on make final, no
       on sign-off extraction                                                                              release declared
=====  ==========================  ========  ===========  =======  ======  ========  ======  ============  =================================
