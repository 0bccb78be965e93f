# ===========================================================================
# tools.mk  Command lines of synthesis, equivalence and the simulator
# ===========================================================================

# Included by the top Makefile, which calls
#   $(LINT_CMD)                          elaboration against the libraries
#   $(SYNTH_CMD)                         synthesis into $(SYNTH_DIR)
#   $(call EQUIV_CMD,NETLIST,NAME,KIND)  equivalence of NETLIST with the RTL,
#                                        KIND plain, or scan for a netlist
#                                        with a stitched chain
#   $(SIM_CMD) FILES.. --top TB          four-state simulation
#   $(SIM_BENCH_CMD) FILES.. --top TB    the same, the design from zeros
# and the targets synth, equiv, equiv-placed and equiv-final below.

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

TOP       ?= nufenen_chip
SYNTH_DIR ?= build/$(TOP)

RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(wildcard rtl/*.sv))

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

KIT_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
IO_LIB   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# Standard cells first, since the first library sets the units
LIBERTY_SLOW = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_LIB)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
               $(IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib
export LIBERTY_SLOW

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY   ?= poppy
export GATESYN EQCHECK

SIM_SEED    ?= 1
SIM_THREADS ?= 4

LINT_CMD  = $(GATESYN) -e 'foreach lib {$(LIBERTY_SLOW)} { read_liberty $$lib }' \
              'read_rtl -top $(TOP) $(RTL_FILES)' link_design
SYNTH_CMD = $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES)
EQUIV_CMD = tools/eqcheck/prove.sh $(SYNTH_DIR)/equiv/$(2) $(1) $(SYNTH_DIR)/eq/hints $(3) $(RTL_FILES)
SIM_CMD   = $(POPPY) sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# The top-level bench on the RTL starts the design from zeros in two states,
# as the sign-off bench does, so that registers without a reset hold no x
SIM_BENCH_CMD = $(SIM_CMD) --two-state=0 --two-state-module $(TOP)

# Netlists run on the kit's cell models without their timing checks
SIM_NETLIST_FLAGS = -nospecify

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: synth equiv equiv-placed equiv-final

synth: $(SYNTH_DIR)/synth.v

$(eval $(call stamp_rule,synth_inputs,tools/synth.tcl tools/tools.mk constraints/nufenen_chip.sdc $(RTL_FILES)))

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth_inputs.sha
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

equiv: $(SYNTH_DIR)/synth.v
	$(call EQUIV_CMD,$(SYNTH_DIR)/synth.v,synth,plain)

PLACED_NETLIST ?= $(SYNTH_DIR)/placed.v

equiv-placed: $(PLACED_NETLIST)
	$(call EQUIV_CMD,$(PLACED_NETLIST),placed,scan)

FINAL_NETLIST ?= $(SYNTH_DIR)/final.v

equiv-final: $(FINAL_NETLIST)
	$(call EQUIV_CMD,$(FINAL_NETLIST),final,scan)
