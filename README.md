# Nufenen-SCC

Nufenen-SCC is the segment current controller of a long-stator conveyor
drive: one die runs a segment of 24 coils carrying up to four movers. Every
50 kHz PWM period it takes the movers' positions, velocities and force
commands from a four-lane host link, solves for the coil currents with the
least weighted copper loss, closes a current loop on each coil from three
serial ADCs and drives 24 center-aligned PWM outputs. It is built in IHP
SG13G2 as a complete 60-pad die at 117.5 MHz with seven single-port SRAMs.

![Routed die](runs/routed.png)

The picture is the routed die of run r05 (keep-out in the southeast
corner, table SRAMs in the east arm, loop-state, calibration and work SRAMs
in the west column).

## Status

The design is **not signed off**. The whole sign-off run on the routed die
(run r05, RTL frozen at commit ba79ae0 plus the ADC reader fix 274abdf,
layout scripts at commit ac654a7) ended SIGNOFF OPEN: every check passed,
DRC with density and the extra rules and LVS included, except the mutation
check, which caught 21 of 30 general mutants where 26 are needed. Better
tests followed, and the mutation check run alone on the same RTL then
passed (runs/excerpts/r05_mutants_after_tests.txt), so signoff/pending is
empty; a whole run with every group together has not been made since, and
only that can sign the design off. runs/rtl_freeze.rst records the freeze.

The targets of the specification against the measured results are listed
below. Each figure names the run that gave it; runs are recorded in runs/.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C | 8.5106 ns, 0.26 ns uncertainty, 5% derates | +0.176 ns worst slack, all modes | r05 |
| Hold at all corners | 0.05 ns uncertainty | +0.055 ns worst (fast) | r05 |
| Modes func, bist, shift | all met at three corners | met, 60 of 60 slack items | r05 |
| Port budgets, crossings bounded to 8.5 ns | as locked | sdc, constrained, exceptions, crossings pass | r05 |
| Cells | about 32,000 placed (ceiling 64,000) | 34,376 synthesized, 43,830 placed with tree, repair, spares and 1,932 antenna diodes | r05 |
| Utilization over the L | 53% | 53.1% (own check; sign-off's figure over the box 49.7%) | r04 |
| Static IR drop at the workload | at most 1.6% | 0.43% (5.1 mV) | r05 |
| Power at the workload | (recorded) | 33.9 mW | r05 |
| Antennas | none | 0 | r05 |
| Decap | at least 4% of cell area | 4.97% | r03 |
| Spare cells | about 2%, within 200 um | 1.90% in 44 groups, 160 um | r03 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | r05 |
| DRC, no waiver | clean | clean with density and extra rules (723 Pad.fR markers of the kit's bond pads noted, not counted) | r05 |
| LVS with pads and seal ring | clean | clean, 25 of 25 | r05 |
| Density | kit's rules | pass | r05 |
| Solve latency | at most 900 cycles | 823 | bench |
| Last ADC word to 24 shadow duties | at most 64 cycles | 42 | bench |
| PWM period at the pins | 2,350 cycles | 2,350 | bench |
| Bench | twelve runs pass | 12 of 12; on the synthesized and final netlists 24 of 24 | r05 |
| Coverage | 90% lines and branches | 97.2% lines, 93.4% branches | r05 |
| Mutants | 26 of 30 and 14 of 20 | 21 of 30 in the whole run; pass after better tests, in a run of the check alone | r05, then mutants alone |
| Scan shift through the chain | every bit | 5,469 flops, every bit, pads low | r03 |
| Reset to known outputs, BIST on the netlist | no unknown output; all SRAMs pass, stuck cell found | pass on RTL, synthesized and placed netlists | r03 |

The run names are the records in runs/; "bench" is the sign-off command's
bench on the frozen RTL. The locked solve bound of 900 cycles is the
two-lane figure; the die is built with one lane, whose specified bound is
1,400 cycles, and the worst solve seen in the solver's unit testbench with
random stalls is 1,074 cycles, so a frame with stalls beyond the bench's can
exceed the locked 900.

Open items stand in signoff/pending with their figures.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench, the flow through placement, the early constraint check, the floorplan check and the equivalence of the placed netlist with the RTL |
| `make place` | synthesis and the layout to detailed placement, with the picture |
| `make final` | the layout through routing, fill, seal ring and GDS |
| `make signoff` | everything from a clean checkout to GDS, the project's own checks and the whole sign-off run |
| `make netsim` | the project's own netlist simulations: reset to known outputs, BIST and scan shift |

Results go to build/, which a fresh checkout creates.

## Tools

The project needs the machine's `signoff` command (the sign-off of every
target; only SIGNOFF PASS is signed off), the synthesis, place-and-route,
simulation and equivalence tools named in tools/README.rst, OpenROAD,
KLayout, Verilator, Python 3 and the IHP SG13G2 PDK with the OpenROAD flow
platform for it. tools/ holds everything that names those four tools.

## Contents

| Folder | Content |
|---|---|
| doc/ | specification, interface and registers, floorplan, design review |
| rtl/ | SystemVerilog, one module per file; `nufenen_chip` is the die |
| model/, tb/ | reference model and self-checking top-level testbench |
| tests/ | scan shift, four-state reset and BIST netlist simulations |
| constraints/ | timing constraints of the modes func, bist and shift |
| flow/ | layout stages from floorplan to GDS, and the layout checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table and run records |
| views/ | simulation and timing views of the bond pad |
