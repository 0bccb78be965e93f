# ===========================================================================
# views.mk  GDS, pictures and pad list of the layout
# ===========================================================================

# Included by the top Makefile after the layout stages. These steps run on
# KLayout and OpenROAD alone.

PICTURE    ?= QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit
KLAYOUT_PY ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KLAYOUT    ?= klayout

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

# Cells colored by unit, for the README
$(eval $(call stamp_rule,pnr_units_png,flow/picture_units.py flow/keepout.tcl flow/settings.tcl))
$(PNR_DIR)/units.png: $(PNR_DIR)/final.odb $(STAMPS)/pnr_units_png.sha
	$(KLAYOUT_PY) flow/picture_units.py --def $(PNR_DIR)/final.def $(addprefix --lef ,$(VIEW_LEFS)) \
	  --keepout $(KEEPOUT) --output $@ > $(PNR_LOGS)/units_picture.log 2>&1 \
	  || (tail -20 $(PNR_LOGS)/units_picture.log; exit 1)

.PHONY: units-picture
units-picture: $(PNR_DIR)/units.png

$(eval $(call stamp_rule,pnr_placed_png,flow/picture.tcl))
$(PNR_DIR)/placed.png: $(PNR_DIR)/3_dpl.odb $(STAMPS)/pnr_placed_png.sha
	$(PNR_ENV) STAGE=3_dpl IMAGE=$(abspath $@) $(PICTURE) flow/picture.tcl > $(PNR_LOGS)/picture.log 2>&1 || (tail -20 $(PNR_LOGS)/picture.log; exit 1)

# ---------------------------------------------------------------------------
# Cell area by class
# ---------------------------------------------------------------------------

# Class and unit of every standard cell of the final layout, with the stage
# that first holds each repair buffer
AREA_STAGES = 3_scan 3_gpl 3_dpl 4_cts 5_grt 5_route 6_eco

.PHONY: area-classes
area-classes: $(PNR_DIR)/final.odb
	@mkdir -p $(PNR_DIR)/reports
	$(KLAYOUT_PY) flow/area_classes.py --def $(PNR_DIR)/final.def $(addprefix --lef ,$(VIEW_LEFS)) \
	  $(foreach stage,$(AREA_STAGES),--stage $(stage) $(PNR_DIR)/$(stage).def) \
	  > $(PNR_DIR)/reports/area_classes.txt
	@cat $(PNR_DIR)/reports/area_classes.txt

# ---------------------------------------------------------------------------
# Pad list
# ---------------------------------------------------------------------------

.PHONY: pad-list

# Pad list of the integration document, from the final DEF
pad-list: $(PNR_DIR)/final.odb
	python3 flow/pad_list.py --def $(PNR_DIR)/final.def --settings flow/settings.tcl \
	  --lef $(IHP_DIR)/lef/sg13g2_io.lef --lef $(IHP_DIR)/lef/bondpad_70x70.lef \
	  --doc doc/integration.rst

# ---------------------------------------------------------------------------
# Abstract pins
# ---------------------------------------------------------------------------

.PHONY: lef-pin-check

# Every signal pin of the hand-off abstract keeps a part on Metal5 that its
# obstruction leaves free. HANDOFF_LEF takes the abstract of another run.
HANDOFF_LEF ?= $(PNR_DIR)/handoff/$(TOP).lef

lef-pin-check:
	python3 flow/check_lef_pins.py --lef $(HANDOFF_LEF) --tech $(IHP_DIR)/lef/sg13g2_tech.lef
