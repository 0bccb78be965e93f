# ===========================================================================
# pnr.mk  Command lines of the layout stages
# ===========================================================================

# Included by the top Makefile. Each stage script under flow/ reads the
# database of the stage before it from $(PNR_DIR) and writes its own as
# .odb and .def. Pictures are drawn by OpenROAD from the DEF.

TOP     ?= nufenen_chip
PNR_DIR ?= build/$(TOP)

PNR     ?= laypnr -threads 4 -exit
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit
CHECK   ?= laypnr -threads 4 -exit
KLAYOUT_PY ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KLAYOUT    ?= klayout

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

$(eval $(call stamp_rule,pnr_3_dpl_odb,flow/detail_place.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/3_dpl.odb: $(PNR_DIR)/3_gpl.odb $(STAMPS)/pnr_3_dpl_odb.sha
	$(PNR_ENV) $(PNR) flow/detail_place.tcl > $(PNR_LOGS)/3_dpl.log 2>&1 || (tail -20 $(PNR_LOGS)/3_dpl.log; exit 1)

$(eval $(call stamp_rule,pnr_3_grt_odb,flow/global_route.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/3_grt.odb: $(PNR_DIR)/3_dpl.odb $(STAMPS)/pnr_3_grt_odb.sha
	$(PNR_ENV) $(PNR) flow/global_route.tcl > $(PNR_LOGS)/3_grt.log 2>&1 || (tail -20 $(PNR_LOGS)/3_grt.log; exit 1)

$(eval $(call stamp_rule,pnr_4_cts_odb,flow/cts.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_dpl.odb $(STAMPS)/pnr_4_cts_odb.sha
	$(PNR_ENV) $(PNR) flow/cts.tcl > $(PNR_LOGS)/4_cts.log 2>&1 || (tail -20 $(PNR_LOGS)/4_cts.log; exit 1)

$(eval $(call stamp_rule,pnr_5_grt_odb,flow/route_global.tcl flow/spares.tcl flow/sram_diodes.tcl flow/decap.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/5_grt.odb: $(PNR_DIR)/4_cts.odb $(STAMPS)/pnr_5_grt_odb.sha
	$(PNR_ENV) $(PNR) flow/route_global.tcl > $(PNR_LOGS)/5_grt.log 2>&1 || (tail -20 $(PNR_LOGS)/5_grt.log; exit 1)

$(eval $(call stamp_rule,pnr_5_route_odb,flow/route_detail.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_grt.odb $(STAMPS)/pnr_5_route_odb.sha
	$(PNR_ENV) $(PNR) flow/route_detail.tcl > $(PNR_LOGS)/5_route.log 2>&1 || (tail -20 $(PNR_LOGS)/5_route.log; exit 1)

$(eval $(call stamp_rule,pnr_6_eco_odb,flow/eco.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/5_route.odb $(STAMPS)/pnr_6_eco_odb.sha
	$(PNR_ENV) CORNER=slow ECO_FROM=5_route $(PNR) flow/eco.tcl > $(PNR_LOGS)/6_eco.log 2>&1 || (tail -20 $(PNR_LOGS)/6_eco.log; exit 1)
	$(PNR_ENV) CORNER=fast ECO_FROM=6_eco $(PNR) flow/eco.tcl > $(PNR_LOGS)/6_eco_fast.log 2>&1 || (tail -20 $(PNR_LOGS)/6_eco_fast.log; exit 1)

$(eval $(call stamp_rule,pnr_final_odb,flow/final.tcl $(FLOW_SETTINGS)))
$(PNR_DIR)/final.odb: $(PNR_DIR)/6_eco.odb $(STAMPS)/pnr_final_odb.sha
	$(PNR_ENV) $(PNR) flow/final.tcl > $(PNR_LOGS)/6_final.log 2>&1 || (tail -20 $(PNR_LOGS)/6_final.log; exit 1)

# ---------------------------------------------------------------------------
# GDS and pictures
# ---------------------------------------------------------------------------

IHP_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_REF  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
LAYER_MAP = $(IHP_DIR)/sg13g2.map
VIEW_LEFS = $(IHP_DIR)/lef/sg13g2_tech.lef $(IHP_DIR)/lef/sg13g2_stdcell.lef \
            $(IHP_DIR)/lef/sg13g2_io.lef $(IHP_DIR)/lef/bondpad_70x70.lef \
            $(IHP_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
            $(SRAM_REF)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
CELL_GDS  = $(IHP_DIR)/gds/sg13g2_stdcell.gds $(IHP_DIR)/gds/sg13g2_io.gds \
            $(IHP_DIR)/gds/bondpad_70x70.gds $(IHP_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
            $(SRAM_REF)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# Keep-out in die coordinates, from the layout settings
KEEPOUT = $(shell tclsh flow/keepout.tcl)

$(eval $(call stamp_rule,pnr_filled_gds,flow/stream.py flow/keepout.tcl flow/settings.tcl))
$(PNR_DIR)/filled.gds: $(PNR_DIR)/final.odb $(STAMPS)/pnr_filled_gds.sha
	$(KLAYOUT_PY) flow/stream.py --def $(PNR_DIR)/final.def --map $(LAYER_MAP) \
	  $(addprefix --lef ,$(VIEW_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --keepout $(KEEPOUT) --output $@ > $(PNR_LOGS)/stream.log 2>&1 || (tail -20 $(PNR_LOGS)/stream.log; exit 1)

# The kit's seal ring, drawn over the whole die in the design's top cell.
# Its script lays the ring's width along y and its height along x, so the
# die's height goes in as width.
$(PNR_DIR)/final.gds: $(PNR_DIR)/filled.gds
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
	  $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd input=$< -rd output=$@ \
	  -rd width=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(PNR_DIR)/final.def) \
	  -rd height=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(PNR_DIR)/final.def) \
	  > $(PNR_LOGS)/sealring.log 2>&1 || (tail -20 $(PNR_LOGS)/sealring.log; exit 1)

$(eval $(call stamp_rule,pnr_routed_png,flow/picture_routed.py))
$(PNR_DIR)/routed.png: $(PNR_DIR)/final.odb $(STAMPS)/pnr_routed_png.sha
	$(KLAYOUT_PY) flow/picture_routed.py --def $(PNR_DIR)/final.def --map $(LAYER_MAP) \
	  $(addprefix --lef ,$(VIEW_LEFS)) --output $@ > $(PNR_LOGS)/routed_picture.log 2>&1 \
	  || (tail -20 $(PNR_LOGS)/routed_picture.log; exit 1)

$(eval $(call stamp_rule,pnr_placed_png,flow/picture.tcl))
$(PNR_DIR)/placed.png: $(PNR_DIR)/3_dpl.odb $(STAMPS)/pnr_placed_png.sha
	$(PNR_ENV) STAGE=3_dpl IMAGE=$(abspath $@) $(PICTURE) flow/picture.tcl > $(PNR_LOGS)/picture.log 2>&1 || (tail -20 $(PNR_LOGS)/picture.log; exit 1)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: floorplan place route-check floorplan-check cts route final timing \
        decap-check spare-check clock-slew-check layout-checks

floorplan: $(PNR_DIR)/2_pads.odb

place: $(PNR_DIR)/3_dpl.odb $(PNR_DIR)/placed.png

route-check: $(PNR_DIR)/3_grt.odb

floorplan-check: $(PNR_DIR)/3_dpl.odb
	DEF=$(abspath $(PNR_DIR))/3_dpl.def $(CHECK) flow/check_floorplan.tcl

cts: $(PNR_DIR)/4_cts.odb

route: $(PNR_DIR)/5_route.odb

final: $(PNR_DIR)/final.gds $(PNR_DIR)/routed.png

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
	DEF=$(abspath $(PNR_DIR))/final.def $(CHECK) flow/check_spares.tcl

# Every corner and mode runs; the target fails if any of them does
clock-slew-check: $(PNR_DIR)/final.odb
	@failed=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  $(PNR_ENV) STAGE=final CORNER=$$corner SIGNOFF_MODE=$$mode $(PNR) flow/check_clock_slew.tcl \
	    > $(PNR_LOGS)/clock_slew_$${corner}_$$mode.log 2>&1 || failed=1; \
	  grep '^clock slew' $(PNR_LOGS)/clock_slew_$${corner}_$$mode.log || failed=1; \
	done; done; exit $$failed

layout-checks: decap-check spare-check clock-slew-check
	DEF=$(abspath $(PNR_DIR))/final.def $(CHECK) flow/check_floorplan.tcl

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Abstract, netlist and constraints at the slow corner, Liberty and SPEF at
# each corner, each corner in a session of its own
.PHONY: handoff

handoff: $(PNR_DIR)/final.gds
	@for corner in slow typ fast; do \
	  $(PNR_ENV) CORNER=$$corner $(PNR) flow/handoff.tcl > $(PNR_LOGS)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(PNR_LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(PNR_DIR)/final.gds $(PNR_DIR)/handoff/nufenen_chip.gds
	ls $(PNR_DIR)/handoff
