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

The picture is the final layout of revision 2.1 (run r16) with its
standard cells colored by unit, routing hidden: the pad ring, the keep-out
in the southeast corner, the table SRAMs in the east arm and the
loop-state, calibration and work SRAMs in the west column. The routed
picture is in doc/floorplan.rst.

## Status

**Release 2.1**, the power recovery, is declared on commit 16b1432 (run
r18). Run r18, the whole `make signoff` from a clean checkout at that
commit, ended SIGNOFF PASS with 30 checks, the power goal met at 17.46 mW
against at most 31.4 mW, and every own check passed; the release run on its
database (`signoff run signoff/nufenen_chip.toml --release`) passed with
nothing open (runs/r18_release21_signoff.rst, runs/release_2_1.rst).
Release 2.0 (commit 5c1f7a8, run r11) is the release before it.

Run r16 at commit af593ab had built the same database and passed `make
signoff`, and its release run failed the mutation check: at a release it
counts the sign-off testbench alone, which caught 24 of the 30 mutants of
the draw against the 26 needed, since two showed only in a separate BIST
fault testbench. For release 2.1 the sign-off testbench itself sees SRAM
faults and the BIST port rule, and catches 27 of 30 of the draw and 17 of 20 in
control logic. The RTL, constraints, floorplan and flow scripts are those
of run r16. Run r17 at commit 90ec538 lost the bench build of one fault of
the sign-off run to the machine's memory and is not a sign-off
(runs/r17_faults_memory.rst); the structure of the bench in the last row
below is its fix. What changed in the testbench and the SRAM simulation
models is listed below (specification, section 16).

| Item | Run r16 | Release 2.1 (run r18) |
|---|---|---|
| SRAM simulation models | the PDK's wrappers | the project's models (`tb/sram`), which instantiate the PDK's behavioural core from its installation, keep its behaviour at every pin and add only a read bit that a bench run can hold and an `$error` when a BIST port select is high without `A_BIST_EN`; the netlist simulations and own checks use them too |
| `test=bist` | two passing BIST runs | also each SRAM failing alone in turn: BIST reports that SRAM only, `FAULT` bit 10 alone, `fault_n` low, the bit clears; then a run on good SRAMs passes |
| `test=overcurrent` | limits with gains that are multiples of 32 | also one coil of each reader at gain 16383, judged one count on each side of its limit, where the current rests on the carry of the low partial product |
| BIST fault testbench | separate, counted by `make signoff` only | folded into `test=bist` and removed |
| Faults of the sign-off configuration | 1 | 3: also the wrapper's clear selecting the BIST port, and the BIST fail flags held clear, each failing the bench |
| Runs on the PDK's own SRAM models | none | `make bench-kit`, all 12 runs, in `make ci` and `make signoff` |
| Structure of the bench | one process for all runs | one initial block a run, calling the same task, so that a bench build takes about 6 GB instead of 14 |

Release 2.1 recovers power on the die of release 2.0: the same die, pads,
pin order, outline, SRAM places, power grid, limits and function, with 14
more clock gates. Nothing changes at the pins or in the registers that SPI
reads and writes. What changes inside is listed below (specification,
section 15).

| Item | Release 2.0 | Release 2.1 |
|---|---|---|
| Clock gates | 3 (coil assignment, solver, MAC lane) | 17, the new ones at the roots of the ADC readers' calibration and correction registers, the current loop's pipeline, the PWM banks' shadow and active duties, the link frame stage and store and the read registers of the seven SRAM wrappers |
| Registers behind a gate | 1,165 bits | 4,049 bits |
| Clock tree | one balanced tree of clk with 872 buffers | the same tree with a branch of its own below each gate, 939 buffers |
| Read registers of the SRAMs | loaded at every edge | loaded after an access of either port |
| Scan chain | 5,480 flip-flops | 5,487 flip-flops, every gate open while `scan_en` is high |
| Data-path slew in the layout | no limit | 0.50 ns (floorplan document, section 5.2) |
| Metal3 fill | 1 um tiles | 1.6 um tiles where they fit, then 1 um |

The power at the workload's peak span, by group, is given below for the
sign-off runs of both (runs r11 and r16). Run r18 rebuilt the layout of run
r16 and measured the same total of 17.46 mW.

| Group | Release 2.0 (r11) | Release 2.1 (r16) |
|---|---|---|
| Clock tree and gates | 13.38 mW | 7.52 mW |
| Flip-flops | 22.38 mW | 8.60 mW |
| Logic | 0.53 mW | 0.62 mW |
| SRAMs | 0.11 mW | 0.11 mW |
| Pads | 0.61 mW | 0.61 mW |
| Total | 37.01 mW | 17.46 mW (goal at most 31.4) |

What remains open is listed in doc/integration.rst, section 9: the solve
latency of frames sent less than 804 cycles apart (1,465 cycles measured
against the 1,400 bound of frames one period apart), SPI accesses inside a
core soft reset that only the internal checks reach, the estimates of the
hand-off views, the mutants of the draw that survive (runs/r18_release21_signoff.rst,
section 2), the qualified registers of the clock-gate check, a
utilization of 55.4% against 53% (the buffers of the data-path slew limit)
and a fast-corner hold margin of +0.037 ns against +0.091 ns in release 2.0
(scan-data paths inside the reference copy, thinner since the clock gates
gave their registers branches of the clock tree of their own). The sign-off command's own RTL comparison
leaves some compare points to random cycles; the equivalence tool proves
the whole final netlist (`make equiv-final`).

## Rebuilding the releases

Release 2.1 is rebuilt by `make signoff` at commit 16b1432, at which run
r18 built its database from a clean checkout; the commits after it change
only run records and documents. Release 2.0 is rebuilt from commit fbd37bd, the last commit before the
power recovery began, by `make signoff` at that commit. Its sources and
scripts are those of commit 5c1f7a8, at which run r11 built the database
from a clean checkout, and the commits after it changed only run records
and documents. Releases 1.0 and 1.1 are rebuilt from commit
f4ec457, the last commit before the base layers were revised, by `make
signoff` at that commit. Its sources and scripts are those of commit
0aea33b, at which run r09 built both databases from a clean checkout, and
the commits after it changed only run records.

| Release | Database | Rebuilt by | Sign-off run |
|---|---|---|---|
| 2.1 | build/nufenen_chip | `make signoff` at commit 16b1432 | r18, release run on its database |
| 2.0 | build/nufenen_chip | `make signoff` at commit fbd37bd | r11, release run on its database |
| 1.0 | build/nufenen_chip | `make signoff` at commit f4ec457 | r09 (figures of r07) |
| 1.1 | build/nufenen_chip_eco1 | `make signoff` at commit f4ec457 | r09, release run on its ECO database |

## Targets

The targets of the specification against the measured results are listed
below. Every figure comes from run r18, the whole `make signoff` from a
clean checkout at commit 16b1432 (runs/r18_release21_signoff.rst).

| Target | Specification | Measured (run r18, release 2.1) |
|---|---|---|
| Core clock, setup at slow_1p08V_125C | 8.5106 ns, 0.26 ns uncertainty, 5% derates | +0.610 ns worst slack, func and bist (+0.817 ns on register paths); +11.666 ns in shift |
| Hold at all corners | 0.05 ns uncertainty | +0.037 ns worst (fast) |
| Port budgets, crossings bounded to 8.5 ns | as specified | slack, clocks, sdc, constrained, exceptions and crossings pass |
| Core soft reset | timed at every register, clock gate and SRAM pin | no clear arc crossed; +1.505 ns setup, +0.218 ns hold worst (own check) |
| Clock gates | a closed gate stops only registers that would not load | 17 gates, every bench run (own check, `make gate-check`) |
| Output levels | at least two clk cycles | every bench run; proved for all inputs on the output stages |
| Pins low after a core soft reset | by the second clk edge | bench offsets 0 to 3 after pwm, gate_en and fault_n edges |
| Cells | about 32,000 placed (ceiling 64,000) | 35,245 synthesized, 47,241 instances with tree, repair, spares and decap |
| Utilization over the L | 53% | 55.4% (own check, band 48 to 58%) |
| Outline | die at most 5,626,497 um2 | 2,484.96 x 2,264.22 um |
| Static IR drop at the workload | at most 1.6% | 0.24% VDD, 0.24% VSS |
| Power at the workload (peak span) | at most 31.4 mW | 17.46 mW |
| Antennas | none | 0 |
| Decap | at least 4% of cell area | 5.00% |
| Spare cells | about 2%, within 200 um | 2.14% in 44 groups with 88 flip-flops, 162 um |
| Clock-path slew | 0.22 ns at every corner and mode | 0.187 ns worst (slow) |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 |
| Global route before detailed routing | no overflow | 0 |
| DRC, no waiver | clean | clean with density and extra rules (723 Pad.fR markers inside the kit's bond pads noted, not counted) |
| LVS with pads and seal ring | clean | clean, 25 of 25 |
| Solve latency, one lane | at most 1,400 cycles | 1,045 (derived worst case 1,102) |
| Last ADC word to 24 shadow duties | at most 64 cycles | 42 |
| PWM period at the pins | 2,350 cycles | 2,350 |
| Bench | every run passes | 12 of 12; 24 of 24 on the synthesized and final netlists |
| Coverage | 90% lines and branches | 98.3% lines, 95.9% branches |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%) and 17 of 20 (85%), by the sign-off testbench alone |
| Scan shift through the chain | every bit, pads low | 5,487 flops on the final netlist, 88 spare flip-flops outside it |
| Reset to known outputs, BIST on the netlists | no unknown output; all SRAMs pass, faults found, no parity fault after bring-up | pass on RTL, synthesized, placed and final netlists |
| Equivalence of the final netlist | proved | proved against the RTL, every compare point |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, side by side with the flow through placement, the early constraint check, the floorplan check and the equivalence of the placed netlist with the RTL, then the internal checks of the RTL, the clock-gate check and the bench on the PDK's SRAM models, side by side |
| `make place` | synthesis and the layout to detailed placement, with the picture |
| `make final` | the layout through routing, fill, seal ring and GDS, with both pictures |
| `make signoff` | everything from a clean checkout: the die to GDS, the hand-off views, the project's own checks and the whole sign-off run |
| `make handoff` | the hand-off views of the final layout |
| `make netsim` | reset to known outputs, BIST and scan shift on the synthesized, placed and final netlists |
| `make probe` | internal checks of the RTL for cases that the pins cannot place (SPI requests inside a core soft reset, BIST starts beside a gate enable, clock gates in shift, state registers forced to unused codes) |
| `make gate-check` | every sign-off bench run on the RTL with a monitor that fails when a register behind a closed clock gate would have loaded |
| `make bench-kit` | every sign-off bench run on the RTL with the PDK's own SRAM models in place of the project's, with the held-bit BIST runs left out |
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
| tests/ | scan shift, four-state reset and BIST netlist simulations, the clock-gate check, the bench on the PDK's SRAM models, the proofs, the planted faults of the sign-off configuration |
| constraints/ | timing constraints of the modes func, bist and shift |
| flow/ | layout stages from floorplan to GDS, hand-off views, pictures, pad list and layout checks |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table, run records and pictures |
| views/ | simulation and timing views of the bond pad |
