# ===========================================================================
# pnr.mk  Command lines of the layout stages
# ===========================================================================

# Included by the top Makefile. Each stage script under flow/ reads the
# database of the stage before it from $(PNR_DIR) and writes its own as
# .odb and .def. The GDS, the pictures and the pad list are made by
# flow/views.mk.

TOP     ?= nufenen_chip
PNR_DIR ?= build/$(TOP)

PNR     ?= laypnr -threads 4 -exit
CHECK   ?= laypnr -threads 4 -exit

PNR_ENV  = RESULTS_DIR=$(abspath $(PNR_DIR))
PNR_LOGS = $(PNR_DIR)/logs

FLOW_SETTINGS = flow/settings.tcl flow/load.tcl

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(eval $(call stamp_rule,pnr_2_floorplan_odb,constraints/$(TOP).sdc flow/floorplan.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/synth.v $(STAMPS)/pnr_2_floorplan_odb.sha
	mkdir -p $(PNR_LOGS)
	$(PNR_ENV) $(PNR) flow/floorplan.tcl > $(PNR_LOGS)/2_floorplan.log 2>&1 || (tail -20 $(PNR_LOGS)/2_floorplan.log; exit 1)

$(eval $(call stamp_rule,pnr_2_pads_odb,flow/pads.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/2_pads.odb: $(PNR_DIR)/2_floorplan.odb $(STAMPS)/pnr_2_pads_odb.sha
	$(PNR_ENV) $(PNR) flow/pads.tcl > $(PNR_LOGS)/2_pads.log 2>&1 || (tail -20 $(PNR_LOGS)/2_pads.log; exit 1)

$(eval $(call stamp_rule,pnr_3_scan_odb,flow/scan_swap.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_pads.odb $(STAMPS)/pnr_3_scan_odb.sha
	$(PNR_ENV) $(PNR) flow/scan_swap.tcl > $(PNR_LOGS)/3_scan.log 2>&1 || (tail -20 $(PNR_LOGS)/3_scan.log; exit 1)

$(eval $(call stamp_rule,pnr_3_pdn_odb,flow/pdn.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_scan.odb $(STAMPS)/pnr_3_pdn_odb.sha
	$(PNR_ENV) $(PNR) flow/pdn.tcl > $(PNR_LOGS)/3_pdn.log 2>&1 || (tail -20 $(PNR_LOGS)/3_pdn.log; exit 1)

$(eval $(call stamp_rule,pnr_3_gpl_odb,flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/3_gpl.odb: $(PNR_DIR)/3_pdn.odb $(STAMPS)/pnr_3_gpl_odb.sha
	$(PNR_ENV) $(PNR) flow/global_place.tcl > $(PNR_LOGS)/3_gpl.log 2>&1 || (tail -20 $(PNR_LOGS)/3_gpl.log; exit 1)

$(eval $(call stamp_rule,pnr_3_dpl_odb,flow/detail_place.tcl flow/spares.tcl flow/fanout_trees.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/3_dpl.odb: $(PNR_DIR)/3_gpl.odb $(STAMPS)/pnr_3_dpl_odb.sha
	$(PNR_ENV) $(PNR) flow/detail_place.tcl > $(PNR_LOGS)/3_dpl.log 2>&1 || (tail -20 $(PNR_LOGS)/3_dpl.log; exit 1)

$(eval $(call stamp_rule,pnr_3_grt_odb,flow/global_route.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/3_grt.odb: $(PNR_DIR)/3_dpl.odb $(STAMPS)/pnr_3_grt_odb.sha
	$(PNR_ENV) $(PNR) flow/global_route.tcl > $(PNR_LOGS)/3_grt.log 2>&1 || (tail -20 $(PNR_LOGS)/3_grt.log; exit 1)

$(eval $(call stamp_rule,pnr_4_cts_odb,flow/cts.tcl flow/scan_order.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_dpl.odb $(STAMPS)/pnr_4_cts_odb.sha
	$(PNR_ENV) $(PNR) flow/cts.tcl > $(PNR_LOGS)/4_cts.log 2>&1 || (tail -20 $(PNR_LOGS)/4_cts.log; exit 1)

$(eval $(call stamp_rule,pnr_5_grt_odb,flow/route_global.tcl flow/decap.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/5_grt.odb: $(PNR_DIR)/4_cts.odb $(STAMPS)/pnr_5_grt_odb.sha
	$(PNR_ENV) $(PNR) flow/route_global.tcl > $(PNR_LOGS)/5_grt.log 2>&1 || (tail -20 $(PNR_LOGS)/5_grt.log; exit 1)

$(eval $(call stamp_rule,pnr_5_route_odb,flow/route_detail.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_grt.odb $(STAMPS)/pnr_5_route_odb.sha
	$(PNR_ENV) $(PNR) flow/route_detail.tcl > $(PNR_LOGS)/5_route.log 2>&1 || (tail -20 $(PNR_LOGS)/5_route.log; exit 1)

$(eval $(call stamp_rule,pnr_6_eco_odb,flow/eco.tcl flow/extract_routed.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/5_route.odb $(STAMPS)/pnr_6_eco_odb.sha
	$(PNR_ENV) CORNER=slow ECO_FROM=5_route $(PNR) flow/eco.tcl > $(PNR_LOGS)/6_eco.log 2>&1 || (tail -20 $(PNR_LOGS)/6_eco.log; exit 1)
	$(PNR_ENV) CORNER=fast ECO_FROM=6_eco $(PNR) flow/eco.tcl > $(PNR_LOGS)/6_eco_fast.log 2>&1 || (tail -20 $(PNR_LOGS)/6_eco_fast.log; exit 1)
	$(PNR_ENV) CORNER=slow ECO_FROM=6_eco $(PNR) flow/eco.tcl > $(PNR_LOGS)/6_eco_slow.log 2>&1 || (tail -20 $(PNR_LOGS)/6_eco_slow.log; exit 1)

$(eval $(call stamp_rule,pnr_final_odb,flow/final.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/final.odb: $(PNR_DIR)/6_eco.odb $(STAMPS)/pnr_final_odb.sha
	$(PNR_ENV) $(PNR) flow/final.tcl > $(PNR_LOGS)/6_final.log 2>&1 || (tail -20 $(PNR_LOGS)/6_final.log; exit 1)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: floorplan place route-check floorplan-check cts route final timing \
        decap-check spare-check clock-slew-check sram-load-check layout-checks \
        soft-reset-path-check

floorplan: $(PNR_DIR)/2_pads.odb

place: $(PNR_DIR)/3_dpl.odb $(PNR_DIR)/placed.png

route-check: $(PNR_DIR)/3_grt.odb

floorplan-check: $(PNR_DIR)/3_dpl.odb
	DEF=$(abspath $(PNR_DIR))/3_dpl.def $(CHECK) flow/check_floorplan.tcl

cts: $(PNR_DIR)/4_cts.odb

route: $(PNR_DIR)/5_route.odb

final: $(PNR_DIR)/final.gds $(PNR_DIR)/routed.png $(PNR_DIR)/units.png

# Slack, latency, skew and SRAM clock advance of a stage, one corner and one
# mode a session: make timing STAGE=6_eco PARASITICS=extracted
STAGE      ?= 6_eco
PARASITICS ?= extracted
CORNERS    ?= slow typ fast
MODES      ?= func bist shift

timing: $(PNR_DIR)/$(STAGE).odb
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  $(PNR_ENV) STAGE=$(STAGE) CORNER=$$corner SIGNOFF_MODE=$$mode PARASITICS=$(PARASITICS) \
	    $(PNR) flow/timing_report.tcl > $(PNR_LOGS)/timing_$(STAGE)_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/timing_$(STAGE)_$${corner}_$$mode.log; exit 1; }; \
	  grep '^timing ' $(PNR_LOGS)/timing_$(STAGE)_$${corner}_$$mode.log; \
	done; done

decap-check: $(PNR_DIR)/final.odb
	DEF=$(abspath $(PNR_DIR))/final.def $(CHECK) flow/check_decap.tcl

spare-check: $(PNR_DIR)/final.odb
	DEF=$(abspath $(PNR_DIR))/final.def SPARES_USED="$(SPARES_USED)" $(CHECK) flow/check_spares.tcl

# Every corner and mode runs; the target fails if any of them does
clock-slew-check: $(PNR_DIR)/final.odb
	@failed=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  $(PNR_ENV) STAGE=final CORNER=$$corner SIGNOFF_MODE=$$mode $(PNR) flow/check_clock_slew.tcl \
	    > $(PNR_LOGS)/clock_slew_$${corner}_$$mode.log 2>&1 || failed=1; \
	  grep '^clock slew' $(PNR_LOGS)/clock_slew_$${corner}_$$mode.log || failed=1; \
	done; done; exit $$failed

# SRAM output loads at the slow corner against their Liberty limit
sram-load-check: $(PNR_DIR)/final.odb
	@mkdir -p $(PNR_LOGS); failed=0; \
	$(PNR_ENV) STAGE=final $(CHECK) flow/check_sram_load.tcl > $(PNR_LOGS)/sram_load.log 2>&1 || failed=1; \
	grep '^sram load' $(PNR_LOGS)/sram_load.log || { tail -20 $(PNR_LOGS)/sram_load.log; failed=1; }; \
	exit $$failed

# Soft-reset paths at slow and fast in func and bist, one session each.
# SOFT_RESET_ODB takes the database of another run.
SOFT_RESET_ODB ?= $(PNR_DIR)/final.odb

soft-reset-path-check: $(SOFT_RESET_ODB)
	@mkdir -p $(PNR_LOGS); failed=0; for mode in func bist; do for corner in slow fast; do \
	  $(PNR_ENV) ODB=$(abspath $(SOFT_RESET_ODB)) CORNER=$$corner SIGNOFF_MODE=$$mode $(CHECK) flow/check_soft_reset_path.tcl \
	    > $(PNR_LOGS)/soft_reset_path_$${corner}_$$mode.log 2>&1 || failed=1; \
	  grep '^soft reset path' $(PNR_LOGS)/soft_reset_path_$${corner}_$$mode.log || failed=1; \
	done; done; exit $$failed

# Repair buffer trees of the final layout with their drivers and slack, and
# the class table beside them. ROOTS_FILE reads the slack at the roots of
# another run's trees.
.PHONY: repair-trees area-report slew-report
repair-trees: $(PNR_DIR)/final.odb
	$(PNR_ENV) STAGE=final ROOTS_FILE=$(ROOTS_FILE) $(CHECK) flow/report_repair_trees.tcl \
	  > $(PNR_LOGS)/repair_trees.log 2>&1 || (tail -20 $(PNR_LOGS)/repair_trees.log; exit 1)
	@tail -2 $(PNR_LOGS)/repair_trees.log

area-report: area-classes repair-trees

# Slew of the data nets of the final layout at the slow corner in func
slew-report: $(PNR_DIR)/final.odb
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) STAGE=final SIGNOFF_MODE=func $(CHECK) flow/report_data_slew.tcl \
	  > $(PNR_LOGS)/data_slew.log 2>&1 || (tail -20 $(PNR_LOGS)/data_slew.log; exit 1)
	@grep '^data slew' $(PNR_LOGS)/data_slew.log

layout-checks: decap-check spare-check clock-slew-check sram-load-check
	DEF=$(abspath $(PNR_DIR))/final.def $(CHECK) flow/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Liberty and SPEF at each corner, each corner in a session of its own. The
# abstract, the netlist and the constraints of each mode come with the slow
# one. The folder is emptied first, so that no view of an earlier run stands.
HANDOFF_DIR   = $(PNR_DIR)/handoff
HANDOFF_VIEWS = $(TOP).gds $(TOP).lef $(TOP).v \
                $(foreach corner,slow typ fast,$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
                $(foreach mode,func bist shift,$(TOP)_$(mode).sdc)

.PHONY: layout-views

layout-views: $(PNR_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	@for corner in slow typ fast; do \
	  $(PNR_ENV) CORNER=$$corner $(PNR) flow/handoff.tcl > $(PNR_LOGS)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view missing or empty"; missing=1; }; \
	done; exit $$missing
	ls -l $(HANDOFF_DIR)
