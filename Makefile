DESIGN_NAME := ame
NUM_CORES := 8

BUILD := build/flow
EXPORTS := build/ame
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
ORFS_RESULTS := $(BUILD)/results/asap7/$(DESIGN_NAME)/base

RTL_SOURCES ?= rtl/ame_pkg.sv $(filter-out rtl/ame_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/func.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBERTY := $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeram_256x64.lib
# flops stay LVT, and DFFHQx4 has no scan twin; layout may size the LVT scan flops
# that the scan swap brings in, which synthesis must not use
SYNTH_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
	SDFL* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

include tools/flow.mk

SYNTH_LEFS = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
SYNTH_LIBERTY = $(foreach vt,$(SYNTH_VT),\
	$(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) $(MACRO_LIBERTY)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SDC_FILE=$(abspath $(SDC)) $(ORFS_TOOL_VARIABLES)

.DEFAULT_GOAL := help
-include scripts/checks.mk

.PHONY: help synth floorplan place picture ci-flow equiv core-size FORCE
help:
	@echo "make synth | floorplan | place | picture | ci-flow | equiv | core-size"

# content stamps: a stamp file changes only when the inputs' content or settings change
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

FLOORPLAN_SCRIPTS = flow/config.mk $(addprefix flow/scripts/,floorplan_start.tcl scan_swap.tcl macros.tcl pdn.tcl floorplan_finish.tcl reserve_m7.tcl slices.tcl export.tcl)
PLACE_SCRIPTS = flow/config.mk $(addprefix flow/scripts/,pins.tcl scan_stitch.tcl export.tcl)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_SOURCES) $(SDC) tools/synth.tcl tools/flow.mk,$(SYNTH_DONT_USE_CELLS) $(SYNTH_LIBERTY))

$(STAMPS)/floorplan: $(EXPORTS)/synth.v FORCE
	$(call stamp,$(EXPORTS)/synth.v $(SDC) $(FLOORPLAN_SCRIPTS) tools/flow.mk,$(DONT_USE_CELLS))

$(STAMPS)/global_place: $(EXPORTS)/floorplan.def FORCE
	$(call stamp,$(EXPORTS)/floorplan.def $(PLACE_SCRIPTS))

$(STAMPS)/place: $(STAMPS)/global_place.done FORCE
	$(call stamp,$(STAMPS)/global_place.done $(PLACE_SCRIPTS))

synth: $(EXPORTS)/synth.v
$(EXPORTS)/synth.v: $(STAMPS)/synth
	$(synthesize)
	mkdir -p $(EXPORTS)
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $@

floorplan: $(EXPORTS)/floorplan.def
$(EXPORTS)/floorplan.def: $(STAMPS)/floorplan
	$(ORFS) do-yosys do-1_synth do-floorplan
	ODB_FILE=$(ORFS_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(pnr) flow/scripts/export.tcl

$(STAMPS)/global_place.done: $(STAMPS)/global_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB_FILE=$(ORFS_RESULTS)/3_3_place_gp.odb DEF_FILE=$(BUILD)/global_place.def $(pnr) flow/scripts/export.tcl
	cp $< $@

place: $(EXPORTS)/placed.def
$(EXPORTS)/placed.def: $(STAMPS)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb DEF_FILE=$@ $(pnr) flow/scripts/export.tcl
	cp $(ORFS_RESULTS)/3_place.odb $(EXPORTS)/placed.odb

# through detailed placement, so that the placed checks and the early sign-off have a legal layout
ci-flow: $(EXPORTS)/placed.def
	CHECK_LIBERTY="$(SYNTH_LIBERTY)" CHECK_SDC=$(SDC) CHECK_ODB=$(EXPORTS)/placed.odb \
	$(pnr) flow/scripts/check_flow.tcl > $(BUILD)/check_flow.log 2>&1 || { tail -40 $(BUILD)/check_flow.log; exit 1; }
	tail -3 $(BUILD)/check_flow.log

space := $(subst ,, )
comma := ,
equiv: $(EXPORTS)/placed.def
	$(equivalence)

PICTURE_LEFS = $(TECH_LEF) $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
picture: $(EXPORTS)/placed.png
$(EXPORTS)/placed.png: $(EXPORTS)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=1200 PICTURE_FILE=$@ \
	openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }

# figures for CORE_WIDTH and CORE_HEIGHT in flow/config.mk, taken at the first synthesis
core-size: $(EXPORTS)/synth.v
	SIZE_LEFS="$(PICTURE_LEFS)" SIZE_NETLIST=$< SIZE_SITE=asap7sc7p5t SIZE_UTILIZATION=0.52 DESIGN_NAME=$(DESIGN_NAME) \
	$(pnr) flow/scripts/core_size.tcl 2>&1 | grep -v "^read\|generated-by"

FORCE:
