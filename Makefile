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

# ECO 1, whose folders the layout stages need
ECO         := eco1
ECO_TOP     := $(TOP)_$(ECO)
ECO_CONFIG  := signoff/$(ECO_TOP).toml
ECO_SRC     := build/$(ECO)
ECO_DIR     := build/$(ECO_TOP)
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_MAKE     = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_DIR) PNR_DIR=$(ECO_DIR) \
                 STAMPS=$(STAMPS)/$(ECO) RTL_FILES="$(ECO_RTL)" CONFIG=$(ECO_CONFIG)

include tools/tools.mk
include tools/pnr.mk
include flow/views.mk

# ---------------------------------------------------------------------------
# ECO 1
# ---------------------------------------------------------------------------

# The 1.0 sources and scripts stay as they are, so that the same targets
# still build the 1.0 database. The ECO's RTL and testbench changes are
# patches in eco/, applied to a copy under build/. Its layout starts from
# the routed 1.0 database, and the shared targets run on it through a
# second make with the ECO's folders.
$(eval $(call stamp_rule,eco_sources,$(ECO_PATCHES) eco/design.py design.json $(RTL_FILES) $(wildcard tb/* model/*)))
$(ECO_DESIGN): $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO_SRC) > $@

.PHONY: eco-sources eco-synth eco-final eco-bench eco-function eco-layout-checks \
        eco-netsim eco-equiv-final handoff

eco-sources: $(ECO_DESIGN)

eco-synth: $(ECO_DESIGN)
	$(ECO_MAKE) synth

eco-final: eco-synth $(ECO_DIR)/final.odb
	$(ECO_MAKE) $(ECO_DIR)/final.gds $(ECO_DIR)/routed.png $(ECO_DIR)/eco.png

eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO)-bench

eco-function: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO)-function

eco-layout-checks: $(ECO_DIR)/final.odb
	$(ECO_MAKE) SPARES_USED="$$(awk '/^(feeder|trunk|leaf|pulse|mask)/ {print $$0}' $(ECO_DIR)/eco1_changes.rpt | grep -o 'spare_[0-9]*_[0-9]*' | tr '\n' ' ')" \
	  layout-checks soft-reset-path-check

eco-netsim: $(ECO_DESIGN) $(ECO_DIR)/final.odb
	status=0; \
	python3 tests/xcheck/run_reset_xcheck.py rtl synth final --layout $(ECO_DIR) --design $(ECO_DESIGN) \
	  --out build/netsim/$(ECO)/xcheck || status=1; \
	python3 tests/bist/run_bist.py synth final --layout $(ECO_DIR) --design $(ECO_DESIGN) \
	  --out build/netsim/$(ECO)/bist || status=1; \
	python3 tests/scan/run_scan_shift.py final --layout $(ECO_DIR) --out build/netsim/$(ECO)/scan || status=1; \
	exit $$status

eco-equiv-final: $(ECO_DIR)/final.odb
	$(ECO_MAKE) equiv-final

# The hand-off views are those of the ECO database; layout-views writes
# the 1.0 ones
handoff: eco-final
	$(ECO_MAKE) layout-views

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

# Proof that the ADC readers take each bit at the edge that the constraints'
# multicycle path assumes (smtbmc with z3)
.PHONY: formal

formal:
	mkdir -p build/formal
	cd tests/formal && sby -f -d ../../build/formal/adc_sample adc_sample.sby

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
# Continuous integration
# ---------------------------------------------------------------------------

# The layout to placement runs beside the testbench checks. The ECO's
# testbench waits for the function checks, because its build beside their
# three builds ran out of memory.
.PHONY: ci ci-bench

ci:
	$(MAKE) --no-print-directory -j 2 ci-bench place-checks

ci-bench:
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory eco-bench

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The die to GDS and the hand-off views, then the own layout checks, the
# netlist simulations, the equivalence of the final netlist, the sampling
# proof and the whole sign-off run. Every check runs, and the target fails if any of them does.
.PHONY: signoff

signoff: final eco-final handoff
	status=0; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory netsim || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory eco-layout-checks || status=1; \
	$(MAKE) --no-print-directory eco-netsim || status=1; \
	$(MAKE) --no-print-directory eco-equiv-final || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status
