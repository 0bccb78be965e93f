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

The picture is the final layout of release 2.2 (run r22) with its
standard cells colored by unit, routing hidden: the pad ring, the keep-out
in the southeast corner, the table SRAMs in the east arm and the
loop-state, calibration and work SRAMs in the west column. The routed
picture is in doc/floorplan.rst.

## Status

**Release 2.2**, the area recovery, is declared on commit c5afac5 (run
r22), and is now rebuilt and signed off at commit b537a89 (run r24) with
the testbench that runs at either clk period. Run r22, the whole `make
signoff` from a clean checkout at commit c5afac5, ended SIGNOFF PASS with
30 checks, the area goal met at 689,345 um2 of cells against at most
694,665 (52.8% over the L against 53%), and every own check passed. The
release run on its database (`signoff run signoff/nufenen_chip.toml
--release`) passed with nothing open (runs/r22_release22_signoff.rst,
runs/release_2_2.rst). Run r24 and the release run on its database passed
the same way with the new bench (runs/r24_bench_signoff.rst). Release 2.1
(commit 16b1432, run r18) is the release before it.

Release 2.2 keeps the die, pads, pin order, outline, SRAM places, power
grid, 17 clock gates, RTL and function of release 2.1. Nothing changes at
the pins or in the registers. Where the area of release 2.1 went is
recorded in runs/r19_area_profile.rst, the 25 trials that led to the flow
of release 2.2 in runs/r20_area_trials.rst, and the plan with the saving
of each item in doc/floorplan.rst, section 5.3. The cell area by class is
given below for both releases (`make area-classes`).

| Class | Release 2.1 (r18) | Release 2.2 (r22) |
|---|---|---|
| Flip-flops | 349,022 um2 | 348,731 um2 |
| Logic | 258,750 um2 | 252,940 um2 |
| Clock gates | 524 um2 | 524 um2 |
| Clock tree | 26,166 um2 | 20,165 um2 |
| Repair buffers | 88,522 um2 | 35,551 um2 |
| Trees of the scan enable and core reset | none | 7,709 um2 |
| Hold buffers | 3,821 um2 | 4,019 um2 |
| Spare cells | 16,446 um2 | 14,530 um2 |
| Tie cells, pad buffers, antenna diodes | 2,918 um2 | 5,175 um2 |
| Total (goal at most 694,665) | 746,168 um2 | 689,345 um2 |

What changed in the flow is listed below. The RTL, the constraints of the
pins and the registers are unchanged.

| Item | Release 2.1 | Release 2.2 |
|---|---|---|
| Synthesis | medium effort, 35,245 cells | highest effort, 33,704 cells, 11,134 um2 less at the same period |
| Repair inside timing-driven global placement | kept, 66,492 um2 of buffers | not kept |
| Slew limit of data nets in the layout | 0.50 ns on every net | Liberty's (2.507 ns, 0.595 ns on the SRAM inputs); timing repair aims at +0.35 ns from the tree on and changes only the cells of paths under it (floorplan document, section 5.2) |
| SRAM read registers | placed by the placer | put in front of their pins before legalization |
| Scan enable and core reset | buffer chains from repair | balanced trees of eight loads a group, completed by repair |
| Clock tree leaves | buf_8 | buf_4 |
| Scan chain | stitched by place after global placement | taken again by clock leaf once the tree stands |
| Metal5 fill | 1 um tiles | 1.6 um tiles where they fit, then 1 um |

Run r21 at commit 33b47c3 built the same routed design and failed the
sign-off DRC on one 800 um window of Metal5 fill (24.986% against 25%);
the denser Metal5 fill of commit c5afac5 is its fix (runs/r21_area_signoff.rst).

The testbench and the project's checks changed after the release as
listed below. The RTL, the constraints, the layout stages and the
database are those of run r22, and run r24 rebuilt that database from a
clean checkout at commit b537a89 and signed it off again
(runs/r23_bench_periods.rst, runs/r24_bench_signoff.rst).

| Item | Release 2.2 (r22) | Now (r23, r24) |
|---|---|---|
| Clock period of the testbench | 8.5106 ns, the drift run tied to it | any `+period_ns`; cycle counts follow the period, host and SPI times stay in ns, the drift run sends one frame each PWM period |
| Bench at other periods | not run | `make bench-periods`: all 12 runs pass at 8.0, 8.25 and 8.5106 ns, in CI and `make signoff` |
| Internal checks | at 8.5106 ns | `make probe` at 8.0 and 8.5106 ns |
| Mutant 92 | survived, read from the RTL only | caught by the run `test=latency`, which sweeps frames over the ADC readers' fetches; 18 of 20 in control logic |
| SRAM output loads | checked only by sign-off | `make layout-checks` fails on any output over its limit (floorplan document, section 9.2) |
| Data-net slew | not reported | `make slew-report`; no net needs a tighter limit (floorplan document, section 5.2) |

What remains open is listed in doc/integration.rst, section 9: the solve
latency of frames sent less than 804 cycles apart (1,465 cycles measured
against the 1,400 bound of frames one period apart), SPI accesses inside a
core soft reset that only the internal checks reach, the estimates of the
hand-off views, the mutants of the draw that survive (4, 10, 18, 91 and
100), the qualified registers of the clock-gate check, the margin of
5,320 um2 under the area goal, which lies inside the spread of the layout
trials, and the flow's Liberty of the 64x64 SRAM, whose output load limit
is in the wrong unit, so that design repair cannot hold those loads and
only the layout check finds one over its limit. The sign-off command's
own RTL comparison leaves some compare points to random cycles; the equivalence tool proves the whole
final netlist (`make equiv-final`).

## Rebuilding the releases

Each release is rebuilt by `make signoff` at the commit listed below, from
a clean checkout. The commits after each of them changed only run records
and documents, apart from the next release's own changes.

| Release | Database | Rebuilt by | Sign-off run |
|---|---|---|---|
| 2.2 | build/nufenen_chip | `make signoff` at commit b537a89 (the bench at both periods), or at c5afac5 | r24 and r22, release runs on their databases |
| 2.1 | build/nufenen_chip | `make signoff` at commit 16b1432 | r18, release run on its database |
| 2.0 | build/nufenen_chip | `make signoff` at commit fbd37bd | r11, release run on its database |
| 1.0 | build/nufenen_chip | `make signoff` at commit f4ec457 | r09 (figures of r07) |
| 1.1 | build/nufenen_chip_eco1 | `make signoff` at commit f4ec457 | r09, release run on its ECO database |

Release 2.0's sources and scripts are those of commit 5c1f7a8 (run r11),
and those of releases 1.0 and 1.1 are those of commit 0aea33b (run r09).

## Targets

The targets of the specification against the measured results are listed
below. Every figure comes from run r24, the whole `make signoff` from a
clean checkout at commit b537a89, which rebuilt the routed database of run
r22 with the same DEF, byte for byte (runs/r24_bench_signoff.rst). Run r22 gave the same figures
with the bench of release 2.2, mutants and bench periods aside.

| Target | Specification | Measured (run r24, release 2.2) |
|---|---|---|
| Core clock, setup at slow_1p08V_125C | 8.5106 ns, 0.26 ns uncertainty, 5% derates | +0.401 ns worst slack, func and bist (the write-data parity into u_work); +14.788 ns in shift |
| Hold at all corners | 0.05 ns uncertainty | +0.099 ns worst (fast) |
| Port budgets, crossings bounded to 8.5 ns | as specified | slack, clocks, sdc, constrained, exceptions and crossings pass |
| Core soft reset | timed at every register, clock gate and SRAM pin | no clear arc crossed; +0.917 ns setup, +0.226 ns hold worst (own check) |
| Clock gates | a closed gate stops only registers that would not load | 17 gates, every bench run (own check, `make gate-check`) |
| Output levels | at least two clk cycles | every bench run; proved for all inputs on the output stages |
| Pins low after a core soft reset | by the second clk edge | bench offsets 0 to 3 after pwm, gate_en and fault_n edges |
| Cells | about 32,000 placed (ceiling 64,000) | 33,704 synthesized, 41,680 instances with tree, repair, spares and decap |
| Utilization over the L | 53%, at most 694,665 um2 of cells | 52.8%, 689,345 um2 (own check and sign-off goal) |
| Outline | die at most 5,626,497 um2 | 2,484.96 x 2,264.22 um |
| Static IR drop at the workload | at most 1.6% | 0.24% worst rail |
| Power at the workload (peak span) | at most 17.8 mW | 16.27 mW |
| Antennas | none | 0 |
| Decap | at least 4% of cell area | 4.98% |
| Spare cells | about 2%, within 200 um | 2.11% in 44 groups with 88 flip-flops, 163 um |
| Clock-path slew | 0.22 ns at every corner and mode | 0.175 ns worst (slow) |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 |
| Global route before detailed routing | no overflow | 0 |
| DRC, no waiver | clean | clean with density and extra rules (723 Pad.fR markers inside the kit's bond pads noted, not counted) |
| LVS with pads and seal ring | clean | clean, 25 of 25 |
| Solve latency, one lane | at most 1,400 cycles | 1,045 (derived worst case 1,102) |
| Last ADC word to 24 shadow duties | at most 64 cycles | 42 |
| PWM period at the pins | 2,350 cycles | 2,350 |
| Bench | every run passes | 12 of 12; 24 of 24 on the synthesized and final netlists; 36 of 36 at 8.0, 8.25 and 8.5106 ns (run r24) |
| Coverage | 90% lines and branches | 98.3% lines, 95.9% branches |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%) and 18 of 20 (90%), by the sign-off testbench alone (run r24) |
| Scan shift through the chain | every bit, pads low | 5,487 flops on the final netlist, 88 spare flip-flops outside it |
| Reset to known outputs, BIST on the netlists | no unknown output; all SRAMs pass, faults found, no parity fault after bring-up | pass on RTL, synthesized, placed and final netlists |
| Equivalence of the final netlist | proved | proved against the RTL, every compare point |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, side by side with the flow through placement, the early constraint check, the floorplan check and the equivalence of the placed netlist with the RTL, then the bench at three clk periods beside the internal checks of the RTL, then the clock-gate check beside the bench on the PDK's SRAM models |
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
| tests/ | scan shift, four-state reset and BIST netlist simulations, the clock-gate check, the bench runner by period and SRAM model, the proofs, the planted faults of the sign-off configuration |
| constraints/ | timing constraints of the modes func, bist and shift |
| flow/ | layout stages from floorplan to GDS, hand-off views, pictures, pad list and layout checks |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table, run records and pictures |
| views/ | simulation and timing views of the bond pad |
