# ===========================================================================
# Makefile  Build, test and sign-off of Nufenen-SCC
# ===========================================================================

TOP     := nufenen_chip
CONFIG  := signoff/$(TOP).toml
SIGNOFF ?= signoff

# Cores of the whole sign-off run, pinned so that runs repeat
SIGNOFF_JOBS ?= 8

.DEFAULT_GOAL := place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates,
# because a fresh checkout dates every file anew while build/ may survive.
# Each stamp holds the checksums of a group of inputs and is rewritten only
# when they change.
STAMPS := build/stamps

define stamp_rule
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include tools/pnr.mk
include flow/views.mk

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

.PHONY: handoff

handoff: final
	$(MAKE) --no-print-directory layout-views
	$(MAKE) --no-print-directory lef-pin-check

# Files that a stage writes beside its database
$(PNR_DIR)/3_gpl.def: $(PNR_DIR)/3_gpl.odb ;
$(PNR_DIR)/placed.v: $(PNR_DIR)/3_dpl.odb ;
$(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

.PHONY: lint bench function netsim

lint:
	$(LINT_CMD)

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Proofs on smtbmc with z3: the ADC readers take each bit at the edge that
# the constraints' multicycle path assumes, every level of the output
# registers lasts two cycles, and BIST never runs with a gate enable on.
# Every proof runs, and the target fails if any of them does.
FORMAL_PROOFS := adc_sample output_levels bist_gate

.PHONY: formal

formal:
	mkdir -p build/formal
	status=0; \
	for proof in $(FORMAL_PROOFS); do \
	  (cd tests/formal && sby -f -d ../../build/formal/$$proof $$proof.sby) || status=1; \
	done; \
	exit $$status

# Internal checks of the RTL for cases that the pins cannot place: SPI
# requests inside a core soft reset, BIST starts beside a gate enable, the
# clock gates in shift, state registers forced to unused codes. They run at
# the clk periods of both speed grades.
.PHONY: probe

PROBE_PERIODS ?= 8.0 8.5106

probe:
	python3 tb/run_probe.py $(addprefix --period ,$(PROBE_PERIODS)) --jobs 7 --out build/probe

# Every bench run on the flat RTL with a monitor: a register behind a closed
# clock gate must be one that would not have loaded. gate-loads writes the
# share of edges at which each register loads over the workload's peak span.
.PHONY: gate-check gate-loads

gate-check:
	python3 tests/gates/run_gate_check.py --out build/gates

gate-loads:
	python3 tests/gates/run_gate_check.py --loads --out build/gates

# Every bench run on the RTL with the PDK's own SRAM models in place of the
# project's, so that the bench is seen to pass on either
.PHONY: bench-kit bench-periods

bench-kit:
	python3 tests/bench/run_bench.py --sram kit --out build/kit

# Every bench run on the RTL at the clk periods of both speed grades and
# between them
BENCH_PERIODS ?= 8.0 8.25 8.5106

bench-periods:
	python3 tests/bench/run_bench.py $(addprefix --period ,$(BENCH_PERIODS)) --jobs 6 --out build/periods

# Own netlist simulations: reset to known outputs, BIST, scan shift. The
# chain exists only from placement on, so scan runs on the placed and final
# netlists. Every simulation runs, and the target fails if any of them does.
netsim: $(SYNTH_DIR)/synth.v $(PNR_DIR)/placed.v $(PNR_DIR)/final.v
	status=0; \
	python3 tests/xcheck/run_reset_xcheck.py rtl synth placed final --layout $(PNR_DIR) || status=1; \
	python3 tests/bist/run_bist.py synth placed final --layout $(PNR_DIR) || status=1; \
	python3 tests/scan/run_scan_shift.py placed final --layout $(PNR_DIR) || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Placement checks
# ---------------------------------------------------------------------------

.PHONY: early place-checks

early: $(PNR_DIR)/3_gpl.def
	$(SIGNOFF) run $(CONFIG) --early $(PNR_DIR)/3_gpl.def --out build/signoff/early

place-checks: early floorplan-check equiv-placed

# ---------------------------------------------------------------------------
# Own rule deck
# ---------------------------------------------------------------------------

# Small layouts on which the own deck of the sign-off run must find exactly
# the markers that each case expects
.PHONY: drc-cases

drc-cases:
	$(KLAYOUT_PY) tests/drc/run_topmetal2_space.py --out build/drc_cases

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The layout to placement runs beside the testbench checks. The bench at
# both clk periods and the internal checks of the RTL follow, then the
# clock-gate check, the bench on the PDK's SRAM models and the cases of the
# own rule deck.
.PHONY: ci

ci:
	$(MAKE) --no-print-directory -j 2 function place-checks
	$(MAKE) --no-print-directory -j 2 bench-periods probe
	$(MAKE) --no-print-directory -j 3 gate-check bench-kit drc-cases

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The die to GDS and the hand-off views, then the own layout checks, the
# internal checks of the RTL, the bench on the PDK's SRAM models and at
# both clk periods, the netlist simulations, the equivalence of the final netlist, the proofs and
# the whole sign-off run. Every check runs, and the target fails if any of
# them does.
.PHONY: signoff

signoff: final handoff
	status=0; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory soft-reset-path-check || status=1; \
	$(MAKE) --no-print-directory probe || status=1; \
	$(MAKE) --no-print-directory gate-check || status=1; \
	$(MAKE) --no-print-directory bench-kit || status=1; \
	$(MAKE) --no-print-directory bench-periods || status=1; \
	$(MAKE) --no-print-directory netsim || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status
