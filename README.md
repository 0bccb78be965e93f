# Nufenen-SCC

Nufenen-SCC is the segment current controller of a long-stator conveyor
drive: one die runs a segment of 24 coils carrying up to four movers. Every
50 kHz PWM period it takes the movers' positions, velocities and force
commands from a four-lane host link, solves for the coil currents with the
least weighted copper loss, closes a current loop on each coil from three
serial ADCs and drives 24 center-aligned PWM outputs. It is built in IHP
SG13G2 as a complete 60-pad die at 117.5 MHz with seven single-port SRAMs
and one MAC lane in the solver.

![Units of the die](runs/units.png)

The picture is the final layout of release 2.5 (run r33) with its
standard cells colored by unit, routing hidden: the pad ring, the keep-out
in the southeast corner, the table SRAMs in the east arm and the
loop-state, calibration and work SRAMs in the west column. The routed
picture is in doc/floorplan.rst.

## Status

**Release 2.5**, the core ring with its TopMetal2 sides spaced to the
kit's rule TM2.bR, is built and signed off at commit fc281d4 by run r33,
the whole `make signoff` from a clean checkout: SIGNOFF PASS with 29
checks, every own check passed, 693,493 um2 of cells against at most
694,665 (52.95% over the L against 53%). The lock check of that run had
no locked limits beside its checkout and printed N/A. The release run on
its database (`signoff run signoff/nufenen_chip.toml --release`) compared
them and passed with 31 checks and nothing open
(runs/r33_release25_signoff.rst, runs/release_2_5.rst). Release 2.4
(commit 1c194d1, run r32) is the release before it.

Release 2.5 breaks the constraints' 0.22 ns limit on clock paths
(`set_max_transition -clock_path`) at the slow corner at three pins, which
the sign-off command does not show and the flow's own clock slew check did
not read: `nufenen_chip:electrical:slew/func/slow_1p08V_125C`,
`slew/bist/slow_1p08V_125C` and `slew/shift/slow_1p08V_125C`, with
`u_core.u_force_solver.g_lane[0].u_lane.u_gate.u_icg/CLK` at 0.238 ns and
`A_CLK` and `A_BIST_CLK` of `u_core.u_loop0.u_mem` at 0.235 ns. Commit
b2a9d31 mends the cause: the clock slew check and the last timing repair
read the routed layout on the sign-off's extraction, and an SRAM's clock
repeaters start from a tap in front of its pins. On the layout that
`make final` builds from it, run r34 (runs/r34_clock_slew.rst) measures
0.194 ns worst at the slow corner. No release is declared on that commit
yet: run r34 is a sign-off run on that database, not `make signoff` from a
clean checkout, and no release run has been made on it.

Release 2.5 keeps the RTL, netlist, pins, register map, die, pads,
outline and SRAM places of release 2.4. What changed is listed below.

| Item | Release 2.4 | Release 2.5 |
|---|---|---|
| Horizontal sides of the core ring (TopMetal2) | 8 um wide, 2 um apart, so TM2.bR is broken at the south, north and notch sides, (1007.52, 478.40), (1242.48, 1785.82) and (1912.60, 822.38) | 6.5 um wide, 5 um apart; the vertical TopMetal1 sides keep 8 um and 2 um |
| Sign-off DRC check | the kit's deck, which finds no TM2.bR marker where both lines are wide | the kit's deck and the own deck `flow/rules/topmetal2_space.drc`, which checks TM2.bR without shielding, fill included |

The cell area by class is given below for both releases (`make
area-classes`). The ring holds no cell, so the differences come from the
clock-tree stage, routing and the repairs after them, which differ from
release 2.4 from the clock tree on.

| Class | Release 2.4 (r32) | Release 2.5 (r33) |
|---|---|---|
| Flip-flops | 349,717 um2 | 349,537 um2 |
| Logic | 260,061 um2 | 259,274 um2 |
| Clock gates | 524 um2 | 524 um2 |
| Clock tree | 20,341 um2 | 20,341 um2 |
| Repair buffers | 36,016 um2 | 35,453 um2 |
| Trees of the scan enable and core reset | 6,690 um2 | 6,692 um2 |
| Hold buffers | 3,781 um2 | 4,748 um2 |
| Spare cells | 14,530 um2 | 14,530 um2 |
| Tie cells, pad buffers, antenna diodes | 2,379 um2 | 2,393 um2 |
| Total (goal at most 694,665) | 694,039 um2 | 693,493 um2 |

The 125 MHz grade is not started. What remains open is listed in
doc/integration.rst, section 9: the margin of 1,172 um2 under the area
goal, which lies inside the spread of the layout trials, the solve latency
of frames sent less than 796 cycles apart (1,477 cycles measured against
the 1,400 bound of frames one period apart), the wait of an SPI write
during coil assignment and the restart of a solve that loses `CFG_VALID`,
the host rule for an SPI frame started during `rst_n`, SPI accesses inside
a core soft reset that only the internal checks reach, the estimates of
the hand-off views, the mutants that survive (10, 18, 91 and 100), the
qualified registers of the clock-gate check, the flow's Liberty of the
64x64 SRAM, whose output load limit is in the wrong unit, and the
wide-line spacing rules of Metal1 to Metal5, which the kit's deck checks
in a form that misses two wide lines side by side, the clock-path slew of
release 2.5 above, and the sign-off command's slew item, which at the slow
and typical corners names no pin at all (its report fills with the
board-facing pad pins that it then sets aside), so that the own clock
slew check stands in for the clock pins. The sign-off command's
own RTL comparison leaves some compare points to random cycles; the
equivalence tool proves the whole final netlist (`make equiv-final`).

## Rebuilding the releases

Each release is rebuilt by `make signoff` at the commit listed below, from
a clean checkout. The commits after each of them changed only run records
and documents, apart from the next release's own changes.

| Release | Database | Rebuilt by | Sign-off run |
|---|---|---|---|
| 2.5 | build/nufenen_chip | `make signoff` at commit fc281d4 | r33, release run on its database |
| 2.4 | build/nufenen_chip | `make signoff` at commit 1c194d1 | r32, release run on its database |
| 2.3 | build/nufenen_chip | `make signoff` at commit 7be5a4a | r28, release run on its database |
| 2.2 | build/nufenen_chip | `make signoff` at commit b537a89 (the bench at both periods), or at c5afac5 | r24 and r22, release runs on their databases |
| 2.1 | build/nufenen_chip | `make signoff` at commit 16b1432 | r18, release run on its database |
| 2.0 | build/nufenen_chip | `make signoff` at commit fbd37bd | r11, release run on its database |
| 1.0 | build/nufenen_chip | `make signoff` at commit f4ec457 | r09 (figures of r07) |
| 1.1 | build/nufenen_chip_eco1 | `make signoff` at commit f4ec457 | r09, release run on its ECO database |

Release 2.0's sources and scripts are those of commit 5c1f7a8 (run r11),
and those of releases 1.0 and 1.1 are those of commit 0aea33b (run r09).

## Targets

The targets of the specification against the measured results are listed
below. Every figure comes from run r33, the whole `make signoff` from a
clean checkout at commit fc281d4 (runs/r33_release25_signoff.rst), except
the figures that a row gives for run r34 (runs/r34_clock_slew.rst).

| Target | Specification | Measured (run r33, release 2.5) |
|---|---|---|
| Core clock, setup at slow_1p08V_125C | 8.5106 ns, 0.26 ns uncertainty, 5% derates | +0.397 ns worst slack, func and bist (`op_sel_q[2]` into `rperr_q[2]` in the SPI register file); +0.552 ns at `adc_cnv` against the forwarded `adc_sclk`; +15.122 ns in shift |
| Hold at all corners | 0.05 ns uncertainty | +0.073 ns worst (fast, scan data into `current[54]` of the first ADC reader) |
| Port budgets, crossings bounded to 8.5 ns | as specified, SPI inputs from the falling edge | slack, clocks, sdc, constrained, exceptions and crossings pass |
| Core soft reset | timed at every register, clock gate and SRAM pin | no clear arc crossed; +0.458 ns setup, +0.180 ns hold worst (own check) |
| Clock gates | a closed gate stops only registers that would not load | 17 gates, every bench run (own check, `make gate-check`) |
| Output levels | at least two clk cycles | every bench run; proved for all inputs on the output stages |
| Pins low after a core soft reset | by the second clk edge | bench offsets 0 to 3 after pwm, gate_en and fault_n edges |
| Cells | about 32,000 placed (ceiling 64,000) | 33,886 synthesized, 41,441 instances with tree, repair, spares and decap |
| Utilization over the L | 53%, at most 694,665 um2 of cells | 52.95%, 693,493 um2 (own check and sign-off goal) |
| Outline | die at most 5,626,497 um2 | 2,484.96 x 2,264.22 um |
| Static IR drop at the workload | at most 1.6% | 0.25% worst rail |
| Power at the workload (peak span) | at most 17.8 mW | 16.16 mW |
| Antennas | none | 0 |
| Decap | at least 4% of cell area | 4.99% |
| Spare cells | about 2%, within 200 um | 2.12% in 44 groups with 88 flip-flops, 169 um |
| Clock-path slew | 0.22 ns at every corner and mode | missed: 0.238 ns worst (slow) on the sign-off's extraction, 3 pins over; 0.193 ns as the flow's extraction then read it. Commit b2a9d31, run r34: 0.194 ns worst (slow) on the sign-off's extraction |
| Port skew at the output registers | at most 0.5 ns | 0.452 ns (slow) |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 |
| Global route before detailed routing | no overflow | 1 gcell edge one track over its adjusted capacity, with free tracks left on it; 0 violations after detailed routing |
| DRC, no waiver | clean | clean with density and extra rules and the own TopMetal2 deck (723 Pad.fR markers inside the kit's bond pads noted, not counted) |
| LVS with pads and seal ring | clean | clean, 25 of 25 |
| Solve latency, one lane | at most 1,400 cycles | 1,041 (derived worst case 1,098) |
| Last ADC word to 24 shadow duties | at most 64 cycles | 42 |
| PWM period at the pins | 2,350 cycles | 2,350 |
| Bench | every run passes | 12 of 12; 24 of 24 on the synthesized and final netlists; 36 of 36 at 8.0, 8.25 and 8.5106 ns |
| Coverage | 90% lines and branches | 99.2% lines, 97.5% branches |
| Mutants | 85% of all, 70% of control | 28 of 30 (93%) and 18 of 20 (90%), by the sign-off testbench alone |
| Scan shift through the chain | every bit, pads low | 5,497 flops on the final netlist, 88 spare flip-flops outside it |
| Reset to known outputs, BIST on the netlists | no unknown output; all SRAMs pass, faults found, no parity fault after bring-up | pass on RTL, synthesized, placed and final netlists |
| Equivalence of the final netlist | proved | proved against the RTL, every compare point |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, side by side with the flow through placement, the early constraint check, the floorplan check and the equivalence of the placed netlist with the RTL, then the bench at three clk periods beside the internal checks of the RTL, then the clock-gate check beside the bench on the PDK's SRAM models and the cases of the own rule deck |
| `make place` | synthesis and the layout to detailed placement, with the picture |
| `make final` | the layout through routing, fill, seal ring and GDS, with both pictures |
| `make signoff` | everything from a clean checkout: the die to GDS, the hand-off views, the project's own checks and the whole sign-off run |
| `make handoff` | the hand-off views of the final layout |
| `make netsim` | reset to known outputs, BIST and scan shift on the synthesized, placed and final netlists |
| `make probe` | internal checks of the RTL for cases that the pins cannot place (SPI requests inside a core soft reset, BIST starts beside a gate enable, clock gates in shift, state registers forced to unused codes), at 8.0 and 8.5106 ns |
| `make gate-check` | every sign-off bench run on the RTL with a monitor that fails when a register behind a closed clock gate would have loaded |
| `make bench-kit` | every sign-off bench run on the RTL with the PDK's own SRAM models in place of the project's, with the held-bit BIST runs left out |
| `make bench-periods` | every sign-off bench run on the RTL at clk periods of 8.0, 8.25 and 8.5106 ns, with a table of the figures at each |
| `make layout-checks` | the own checks of the final layout: decap, spares, clock-path slew, SRAM output loads, floorplan |
| `make slew-report` | the data-net slew of the final layout at the slow corner |
| `make gate-loads` | the share of clock edges at which each register loads over the workload's peak span |
| `make formal` | the proofs of the ADC readers' sampling edge, of the two-cycle output levels and of BIST never running with a gate enable on |
| `make equiv-final` | the equivalence of the final netlist with the RTL |
| `make pad-list` | the pad list of the integration notes, from the final DEF |
| `make drc-cases` | the own rule deck of the sign-off DRC check (space beside wide TopMetal2 lines) on eleven small cases, each with the markers it must give |

Results go to build/, which a fresh checkout creates. The hand-off views
are written to build/nufenen_chip/handoff and listed below.

| View | Files |
|---|---|
| GDS with pad ring, seal ring and fill | `nufenen_chip.gds` |
| Abstract | `nufenen_chip.lef` |
| Timing views, three corners | `nufenen_chip_slow.lib`, `nufenen_chip_typ.lib`, `nufenen_chip_fast.lib` |
| Scan-inserted netlist (the netlist that the GDS holds) | `nufenen_chip.v` |
| Parasitics, three corners | `nufenen_chip_slow.spef`, `nufenen_chip_typ.spef`, `nufenen_chip_fast.spef` |
| Constraints of each mode | `nufenen_chip_func.sdc`, `nufenen_chip_bist.sdc`, `nufenen_chip_shift.sdc` |

doc/integration.rst describes them, with what rests on estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off of every
target; only SIGNOFF PASS is signed off), the synthesis, place-and-route,
simulation and equivalence tools named in tools/README.rst, OpenROAD,
KLayout, Verilator, SymbiYosys with Yosys and z3, Python 3 and the IHP
SG13G2 PDK with the OpenROAD flow platform for it. tools/ holds everything
that names those four tools.

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface and registers, floorplan, integration notes, design review |
| rtl/ | SystemVerilog, one module per file; `nufenen_chip` is the die |
| model/, tb/ | reference model, self-checking top-level testbench, simulation models of the SRAM macros (tb/sram) and the bench of internal checks |
| tests/ | scan shift, four-state reset and BIST netlist simulations, the clock-gate check, the bench runner by period and SRAM model, the proofs, the planted faults of the sign-off configuration, the cases of the own rule deck |
| constraints/ | timing constraints of the modes func, bist and shift |
| flow/ | layout stages from floorplan to GDS, hand-off views, pictures, pad list, layout checks and the own rule deck |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table, run records and pictures |
| views/ | simulation and timing views of the bond pad |
