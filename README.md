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

The picture is the final layout of run r07 with its standard cells colored
by unit, routing hidden: the pad ring, the keep-out in the southeast
corner, the table SRAMs in the east arm and the loop-state, calibration
and work SRAMs in the west column. The routed picture is in
doc/floorplan.rst.

## Status

**Release 1.0**, signed off. Run r07, the whole `make signoff` from a
clean checkout at commit e260c37 (RTL frozen at ba79ae0, with the ADC
reader fix 274abdf), ended SIGNOFF PASS with every own check passing, and
the release run on the same database (`signoff run --release`) passed
with nothing open (runs/release_1_0.rst). DRC with density and the extra
rules and LVS with pads and seal ring are clean on the final GDS, and the
timing targets hold on that database in func, bist and shift at all three
corners. No item stands in signoff/pending.

What remains open, with its figures, is listed in runs/r07_closing_signoff.rst
(section 5): frames sent less than 804 cycles apart can exceed the
solve bound (1,465 cycles measured), a second mutation draw catches 24 of
30 mutants, BIST leaves parity faults that software clears, and the
hand-off views rest on the estimates listed in doc/integration.rst. The
sign-off command's own RTL comparison leaves 225 multiplier compare points
to random cycles; the equivalence tool proves the whole final netlist
(`make equiv-final`).

## Targets

The targets of the specification against the measured results are listed
below. Every figure comes from run r07, the whole `make signoff` from a
clean checkout at commit e260c37 (runs/r07_closing_signoff.rst).

| Target | Specification | Measured (run r07) |
|---|---|---|
| Core clock, setup at slow_1p08V_125C | 8.5106 ns, 0.26 ns uncertainty, 5% derates | +0.358 ns worst slack, func, bist and shift |
| Hold at all corners | 0.05 ns uncertainty | +0.090 ns worst (fast) |
| Port budgets, crossings bounded to 8.5 ns | as specified | slack, clocks, sdc, constrained, exceptions and crossings pass |
| Cells | about 32,000 placed (ceiling 64,000) | 34,376 synthesized, 32,897 without buffers and ties, 41,617 instances with tree, repair, spares and decap |
| Utilization over the L | 53% | 52.6% (own check) |
| Outline | die at most 5,626,497 um2 | 2,484.96 x 2,264.22 um |
| Static IR drop at the workload | at most 1.6% | 0.41% VDD, 0.37% VSS |
| Power at the workload (peak span) | (recorded) | 36.75 mW |
| Antennas | none | 0 (3 diodes) |
| Decap | at least 4% of cell area | 5.00% |
| Spare cells | about 2%, within 200 um | 2.01% in 44 groups, 161 um |
| Clock-path slew | 0.22 ns at every corner and mode | 0.188 ns worst (slow) |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 |
| DRC, no waiver | clean | clean with density and extra rules (723 Pad.fR markers inside the kit's bond pads noted, not counted) |
| LVS with pads and seal ring | clean | clean, 25 of 25 |
| Solve latency, one lane | at most 1,400 cycles | 1,045 (derived worst case 1,102) |
| Last ADC word to 24 shadow duties | at most 64 cycles | 42 |
| PWM period at the pins | 2,350 cycles | 2,350 |
| Bench | every run passes | 12 of 12; 24 of 24 on the synthesized and final netlists |
| Coverage | 90% lines and branches | 97.6% lines, 95.1% branches |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), 17 of 20 (85%) |
| Scan shift through the chain | every bit, pads low | 5,469 flops on the placed and final netlists |
| Reset to known outputs, BIST on the netlists | no unknown output; all SRAMs pass, faults found | pass on RTL, synthesized, placed and final netlists; a fault found in each SRAM type |
| Equivalence of the final netlist | proved | proved, every compare point |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, side by side with the flow through placement, the early constraint check, the floorplan check and the equivalence of the placed netlist with the RTL |
| `make place` | synthesis and the layout to detailed placement, with the picture |
| `make final` | the layout through routing, fill, seal ring and GDS, with both pictures |
| `make signoff` | everything from a clean checkout: the 1.0 die and ECO 1 to GDS, the hand-off views, the project's own checks on both and both whole sign-off runs |
| `make eco-final` | ECO 1 on the routed 1.0 database, to GDS, with its pictures |
| `make eco-bench` | sign-off of lock, design and the ECO's testbench (part of `make ci`) |
| `make handoff` | the hand-off views of the ECO 1 layout (`make layout-views` writes those of 1.0) |
| `make netsim` | reset to known outputs, BIST and scan shift on the synthesized, placed and final netlists |
| `make formal` | the proof of the ADC readers' sampling edge |
| `make equiv-final` | the equivalence of the final netlist with the RTL |
| `make pad-list` | the pad list of the integration notes, from the final DEF |

Results go to build/, which a fresh checkout creates. The hand-off views
are written to build/nufenen_chip_eco1/handoff and listed below.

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
| model/, tb/ | reference model and self-checking top-level testbench |
| tests/ | scan shift, four-state reset and BIST netlist simulations, the sampling proof, the ECO's fault |
| eco/ | the RTL and testbench patches of ECO 1, applied to a copy under build/ |
| constraints/ | timing constraints of the modes func, bist and shift |
| flow/ | layout stages from floorplan to GDS, hand-off views, pictures, pad list and layout checks |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | run table, run records and pictures |
| views/ | simulation and timing views of the bond pad |
