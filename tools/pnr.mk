# ===========================================================================
# pnr.mk  Command lines of the layout stages up to placement
# ===========================================================================

# Included by the top Makefile. Each stage script under flow/ reads the
# database of the stage before it from $(PNR_DIR) and writes its own as
# .odb and .def. Pictures are drawn by OpenROAD from the DEF.

TOP     ?= nufenen_chip
PNR_DIR ?= build/$(TOP)

PNR     ?= laypnr -threads 4 -exit
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit
CHECK   ?= openroad -threads 4 -no_init -exit

PNR_ENV  = RESULTS_DIR=$(abspath $(PNR_DIR))
PNR_LOGS = $(PNR_DIR)/logs

FLOW_SETTINGS = flow/settings.tcl flow/load.tcl

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/synth.v constraints/$(TOP).sdc flow/floorplan.tcl $(FLOW_SETTINGS)
	mkdir -p $(PNR_LOGS)
	$(PNR_ENV) $(PNR) flow/floorplan.tcl > $(PNR_LOGS)/2_floorplan.log 2>&1 || (tail -20 $(PNR_LOGS)/2_floorplan.log; exit 1)

$(PNR_DIR)/2_pads.odb: $(PNR_DIR)/2_floorplan.odb flow/pads.tcl
	$(PNR_ENV) $(PNR) flow/pads.tcl > $(PNR_LOGS)/2_pads.log 2>&1 || (tail -20 $(PNR_LOGS)/2_pads.log; exit 1)

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_pads.odb flow/scan_swap.tcl
	$(PNR_ENV) $(PNR) flow/scan_swap.tcl > $(PNR_LOGS)/3_scan.log 2>&1 || (tail -20 $(PNR_LOGS)/3_scan.log; exit 1)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_scan.odb flow/pdn.tcl
	$(PNR_ENV) $(PNR) flow/pdn.tcl > $(PNR_LOGS)/3_pdn.log 2>&1 || (tail -20 $(PNR_LOGS)/3_pdn.log; exit 1)

$(PNR_DIR)/3_gpl.odb: $(PNR_DIR)/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl
	$(PNR_ENV) $(PNR) flow/global_place.tcl > $(PNR_LOGS)/3_gpl.log 2>&1 || (tail -20 $(PNR_LOGS)/3_gpl.log; exit 1)

$(PNR_DIR)/3_dpl.odb: $(PNR_DIR)/3_gpl.odb flow/detail_place.tcl
	$(PNR_ENV) $(PNR) flow/detail_place.tcl > $(PNR_LOGS)/3_dpl.log 2>&1 || (tail -20 $(PNR_LOGS)/3_dpl.log; exit 1)

$(PNR_DIR)/3_grt.odb: $(PNR_DIR)/3_dpl.odb flow/global_route.tcl
	$(PNR_ENV) $(PNR) flow/global_route.tcl > $(PNR_LOGS)/3_grt.log 2>&1 || (tail -20 $(PNR_LOGS)/3_grt.log; exit 1)

$(PNR_DIR)/placed.png: $(PNR_DIR)/3_dpl.odb flow/picture.tcl
	$(PNR_ENV) STAGE=3_dpl IMAGE=$(abspath $@) $(PICTURE) flow/picture.tcl > $(PNR_LOGS)/picture.log 2>&1 || (tail -20 $(PNR_LOGS)/picture.log; exit 1)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: floorplan place route-check floorplan-check

floorplan: $(PNR_DIR)/2_pads.odb

place: $(PNR_DIR)/3_dpl.odb $(PNR_DIR)/placed.png

route-check: $(PNR_DIR)/3_grt.odb

floorplan-check: $(PNR_DIR)/3_dpl.odb
	DEF=$(abspath $(PNR_DIR))/3_dpl.def $(CHECK) flow/check_floorplan.tcl
