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

The picture is the final layout of release 2.0 (run r11) with its
standard cells colored by unit, routing hidden: the pad ring, the keep-out
in the southeast corner, the table SRAMs in the east arm and the
loop-state, calibration and work SRAMs in the west column. The routed
picture is in doc/floorplan.rst.

## Status

**Release 2.0**, the revised base layers, declared on commit 5c1f7a8.
Run r11, the whole `make signoff` from a clean checkout at that commit,
ended SIGNOFF PASS with 30 checks, and every own check passed
(runs/r11_revision2_signoff.rst). The release run on the same database
(`signoff run signoff/nufenen_chip.toml --release`) then passed with
nothing open (runs/release_2_0.rst).

The die, pads, pin order, outline, SRAM places, power grid and clocks are
those of release 1.1. What changes at the pins and registers against
release 1.1 is listed below (specification, sections 9, 11.2 and 12).

| Item | Release 1.1 | Release 2.0 |
|---|---|---|
| Core soft reset | asynchronous clear of the datapath from the pulse | synchronous clear from the clear register `dp_clear_q`, at edges 2 to 17 of the pulse |
| Fault causes at a core soft reset | a cause raised at edge 0 lost, a parity error in flight raced `FAULT` | every cause raised at or before edge 1 recorded |
| Solver status flags, `PERIODS`, first ADC wait after a soft reset | flags of an idle solver kept, first period at 480 | flags cleared, first period at `ADC_WAIT` |
| Frame arriving during the pulse | counted, not solved, next frame an overwrite | solved after the init pass, counted once |
| SPI SRAM request during the pulse, BIST or init pass | could be granted inside the pulse | held with ready low, served afterwards |
| BIST start | refused with a gate enable on | also refused when a gate enable turns on in the same cycle, held through a pulse |
| FAULT after BIST and bring-up | parity faults set, cleared by software | no parity fault |
| ADC readers, loop and solver before `CFG_VALID` | read random calibration and tables | currents 0, no trip, no burst or solve until `CFG_VALID` |
| Output levels | at least two clk cycles (ECO 1) | the same, now in the RTL and proved for all inputs |
| Spare cells | gates only | two flip-flops with reset in each group, clock pins on the tree |
| LEF abstract | Metal5 signal pins blocked | Metal5 free around each signal pin |

What remains open is listed in doc/integration.rst, section 9: the solve
latency of frames sent less than 804 cycles apart (1,465 cycles measured
against the 1,400 bound of frames one period apart), SPI accesses inside a
core soft reset that only the internal checks reach, the estimates of the
hand-off views, and four mutants of the draw (runs/r11_revision2_signoff.rst,
section 3). The sign-off command's own RTL comparison leaves 299 of 18,036 compare
points to random cycles; the equivalence tool proves the whole final
netlist (`make equiv-final`).

## Earlier releases

Release 2.0 is rebuilt from commit fbd37bd, the last commit before the
power recovery of release 2.1 began, by `make signoff` at that commit. Its
sources and scripts are those of commit 5c1f7a8, at which run r11 built the
database from a clean checkout, and the commits after it changed only run
records and documents. Releases 1.0 and 1.1 are rebuilt from commit
f4ec457, the last commit before the base layers were revised, by `make
signoff` at that commit. Its sources and scripts are those of commit
0aea33b, at which run r09 built both databases from a clean checkout, and
the commits after it changed only run records.

| Release | Database | Rebuilt by | Sign-off run |
|---|---|---|---|
| 2.0 | build/nufenen_chip | `make signoff` at commit fbd37bd | r11, release run on its database |
| 1.0 | build/nufenen_chip | `make signoff` at commit f4ec457 | r09 (figures of r07) |
| 1.1 | build/nufenen_chip_eco1 | `make signoff` at commit f4ec457 | r09, release run on its ECO database |

## Targets

The targets of the specification against the measured results are listed
below. Every figure comes from run r11, the whole `make signoff` from a
clean checkout at commit 5c1f7a8 (runs/r11_revision2_signoff.rst).

| Target | Specification | Measured (run r11, release 2.0) |
|---|---|---|
| Core clock, setup at slow_1p08V_125C | 8.5106 ns, 0.26 ns uncertainty, 5% derates | +0.060 ns worst slack, func and bist; +12.748 ns in shift |
| Hold at all corners | 0.05 ns uncertainty | +0.091 ns worst (fast) |
| Port budgets, crossings bounded to 8.5 ns | as specified | slack, clocks, sdc, constrained, exceptions and crossings pass |
| Core soft reset | timed at every register and SRAM pin | no clear arc crossed; +0.344 ns setup, +0.195 ns hold worst (own check) |
| Output levels | at least two clk cycles | every bench run; proved for all inputs on the output stages |
| Pins low after a core soft reset | by the second clk edge | bench offsets 0 to 3 after pwm, gate_en and fault_n edges |
| Cells | about 32,000 placed (ceiling 64,000) | 35,045 synthesized, 42,180 instances with tree, repair, spares and decap |
| Utilization over the L | 53% | 53.0% (own check) |
| Outline | die at most 5,626,497 um2 | 2,484.96 x 2,264.22 um |
| Static IR drop at the workload | at most 1.6% | 0.43% VDD, 0.36% VSS |
| Power at the workload (peak span) | (recorded) | 37.01 mW |
| Antennas | none | 0 |
| Decap | at least 4% of cell area | 5.00% |
| Spare cells | about 2%, within 200 um | 2.19% in 44 groups with 88 flip-flops, 160 um |
| Clock-path slew | 0.22 ns at every corner and mode | 0.187 ns worst (slow) |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 |
| DRC, no waiver | clean | clean with density and extra rules (723 Pad.fR markers inside the kit's bond pads noted, not counted) |
| LVS with pads and seal ring | clean | clean, 25 of 25 |
| Solve latency, one lane | at most 1,400 cycles | 1,045 (derived worst case 1,102) |
| Last ADC word to 24 shadow duties | at most 64 cycles | 42 |
| PWM period at the pins | 2,350 cycles | 2,350 |
| Bench | every run passes | 12 of 12; 24 of 24 on the synthesized and final netlists |
| Coverage | 90% lines and branches | 98.0% lines, 95.5% branches |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 17 of 20 (85%) |
| Scan shift through the chain | every bit, pads low | 5,480 flops on the final netlist, 88 spare flip-flops outside it |
| Reset to known outputs, BIST on the netlists | no unknown output; all SRAMs pass, faults found, no parity fault after bring-up | pass on RTL, synthesized, placed and final netlists |
| Equivalence of the final netlist | proved | proved against the RTL, every compare point |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, side by side with the flow through placement, the early constraint check, the floorplan check and the equivalence of the placed netlist with the RTL, then the internal checks of the RTL and the clock-gate check, side by side |
| `make place` | synthesis and the layout to detailed placement, with the picture |
| `make final` | the layout through routing, fill, seal ring and GDS, with both pictures |
| `make signoff` | everything from a clean checkout: the die to GDS, the hand-off views, the project's own checks and the whole sign-off run |
| `make handoff` | the hand-off views of the final layout |
| `make netsim` | reset to known outputs, BIST and scan shift on the synthesized, placed and final netlists |
| `make probe` | internal checks of the RTL for cases that the pins cannot place (SPI requests inside a core soft reset, BIST starts beside a gate enable, clock gates in shift, state registers forced to unused codes) |
| `make gate-check` | every sign-off bench run on the RTL with a monitor that fails when a register behind a closed clock gate would have loaded |
| `make gate-loads` | the share of clock edges at which each register loads over the workload's peak span |
| `make formal` | the proofs of the ADC readers' sampling edge, of the two-cycle output levels and of BIST never running with a gate enable on |
| `make equiv-final` | the equivalence of the final netlist with the RTL |
| `make pad-list` | the pad list of the integration notes, from the final DEF |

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
| model/, tb/ | reference model, self-checking top-level testbench, BIST fault testbench and the bench of internal checks |
| tests/ | scan shift, four-state reset and BIST netlist simulations, the clock-gate check, the proofs, a planted fault of the sign-off configuration |
| constraints/ | timing constraints of the modes func, bist and shift |
| flow/ | layout stages from floorplan to GDS, hand-off views, pictures, pad list and layout checks |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table, run records and pictures |
| views/ | simulation and timing views of the bond pad |
