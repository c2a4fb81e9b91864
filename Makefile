DESIGN_NAME := ame
NUM_CORES := 8

# level: empty for the 1.188 GHz macro, 1300 for the 1.3 GHz grade, compact for
# the 1.188 GHz derivative in the smaller outline, whose constraints are the
# 1.188 GHz ones (constraints/*_compact.sdc link to them)
GRADE ?=
export GRADE
NAME := $(DESIGN_NAME)$(if $(GRADE),_$(GRADE))
ifeq ($(wildcard signoff/$(NAME).toml),)
$(error GRADE=$(GRADE) has no configuration signoff/$(NAME).toml)
endif

BUILD := build/flow$(if $(GRADE),_$(GRADE))
EXPORTS := build/$(NAME)
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
ORFS_RESULTS := $(BUILD)/results/asap7/$(DESIGN_NAME)/base
ORFS_LOGS := $(BUILD)/logs/asap7/$(DESIGN_NAME)/base

RTL_SOURCES ?= rtl/ame_pkg.sv $(filter-out rtl/ame_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func$(if $(GRADE),_$(GRADE)).sdc

# the level's design files, at four and three columns, and the RTL's macro
# definitions that the first one gives: a speed grade has files of its own
# (scripts/grade_design), the compact derivative takes the 1.188 GHz macro's
GRADES := 1300 1500
DESIGN_FILE := $(if $(filter $(GRADES),$(GRADE)),designs/ame_$(GRADE).json,design.json)
DESIGN_FILE_COLUMNS3 := $(if $(filter $(GRADES),$(GRADE)),designs/ame_$(GRADE)_3_columns.json,designs/ame_3_columns.json)
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_FILE))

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
	SDC_FILE=$(abspath $(LAYOUT_SDC)) $(ORFS_TOOL_VARIABLES)

.DEFAULT_GOAL := help
-include scripts/checks.mk
-include flow/metal_eco.mk
-include eco/eco.mk

.PHONY: constraints help synth floorplan place cts route eco final gds views signoff picture ci-flow equiv core-size unit-area FORCE
help:
	@echo "make synth | floorplan | place | cts | route | eco | final | gds | views | signoff"
	@echo "make picture | ci-flow | equiv | core-size | unit-area"
	@echo "make eco-source | eco-synth | metal-eco | eco-views | eco-picture | eco-layout | eco-checks"

# content stamps: a stamp file changes only when the inputs' content or settings change
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@
endef

FLOORPLAN_SCRIPTS = flow/config.mk flow/scan_enable.sdc $(addprefix flow/scripts/,floorplan_start.tcl scan_swap.tcl macros.tcl pdn.tcl floorplan_finish.tcl reserve_m7.tcl slices.tcl export.tcl)
PLACE_SCRIPTS = flow/config.mk flow/pin_placement.tcl flow/spare_cells.csv $(addprefix flow/scripts/,pins.tcl scan_stitch.tcl spares.tcl export.tcl)
CTS_SCRIPTS = flow/config.mk flow/route.mk $(addprefix flow/scripts/,cts_start.tcl cts_finish.tcl scan_reorder.tcl port_buffers.tcl)
ROUTE_SCRIPTS = flow/config.mk flow/route.mk flow/scripts/global_route_finish.tcl
ECO_SCRIPTS = flow/config.mk flow/route.mk $(addprefix flow/scripts/,eco.tcl port_buffers.tcl extract.tcl export.tcl)
FINAL_SCRIPTS = flow/config.mk flow/route.mk flow/finish.mk $(addprefix flow/scripts/,final_start.tcl final_finish.tcl export.tcl check_reserve.py)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_SOURCES) $(SDC) tools/synth.tcl tools/flow.mk,$(SYNTH_DONT_USE_CELLS) $(SYNTH_LIBERTY) $(RTL_DEFINES))

$(STAMPS)/floorplan: $(EXPORTS)/synth.v FORCE
	$(call stamp,$(EXPORTS)/synth.v $(SDC) $(FLOORPLAN_SCRIPTS) tools/flow.mk,$(DONT_USE_CELLS) $(LAYOUT_SDC_EDIT))

$(STAMPS)/global_place: $(EXPORTS)/floorplan.def FORCE
	$(call stamp,$(EXPORTS)/floorplan.def $(LAYOUT_SDC) $(PLACE_SCRIPTS) tools/flow.mk,$(DONT_USE_CELLS))

$(STAMPS)/place: $(STAMPS)/global_place.done FORCE
	$(call stamp,$(STAMPS)/global_place.done $(PLACE_SCRIPTS) tools/flow.mk,$(DONT_USE_CELLS))

$(STAMPS)/cts: $(EXPORTS)/placed.def FORCE
	$(call stamp,$(EXPORTS)/placed.def $(LAYOUT_SDC) $(CTS_SCRIPTS) tools/flow.mk,$(DONT_USE_CELLS))

$(STAMPS)/route: $(STAMPS)/cts.done FORCE
	$(call stamp,$(STAMPS)/cts.done $(ROUTE_SCRIPTS) tools/flow.mk,$(DONT_USE_CELLS))

$(STAMPS)/eco: $(STAMPS)/route.done FORCE
	$(call stamp,$(STAMPS)/route.done $(ECO_SCRIPTS) tools/flow.mk,$(ECO_HOLD_LIMIT) $(ECO_ROUNDS) $(DONT_USE_CELLS))

$(STAMPS)/final: $(STAMPS)/eco.done FORCE
	$(call stamp,$(STAMPS)/eco.done $(FINAL_SCRIPTS))

# Both modes hold scan_en by case analysis. The layout tool gives a net that is held
# constant no slew, so its repair and the ECO would leave the slew and load of the
# scan-enable tree unchecked, which sign-off checks in both modes. The layout flow
# therefore reads the functional constraints with scan_en timed to its budget
# (flow/scan_enable.sdc) instead.
LAYOUT_SDC := $(BUILD)/layout.sdc
LAYOUT_SDC_EDIT := s/^set_case_analysis 0 \[get_ports scan_en\]$$/\# scan_en is timed to its budget at the end of the file/
$(LAYOUT_SDC): $(STAMPS)/floorplan
	grep -q "^set_case_analysis 0 \[get_ports scan_en\]$$" $(SDC)
	{ sed '$(LAYOUT_SDC_EDIT)' $(SDC); cat flow/scan_enable.sdc; } > $@

synth: $(EXPORTS)/synth.v
$(EXPORTS)/synth.v: $(STAMPS)/synth
	$(synthesize)
	mkdir -p $(EXPORTS)
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $@

floorplan: $(EXPORTS)/floorplan.def
$(EXPORTS)/floorplan.def: $(STAMPS)/floorplan $(LAYOUT_SDC)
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

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts
	$(ORFS) do-4_1_cts do-4_cts
	cp $< $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route
	$(ORFS) do-5_1_grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD)/routed.odb
	cp $< $@

# The ECO starts from the router's own layout each time, and leaves it as it is if
# nothing fails. Each round reads the parasitics of the layout that the last one
# left, from the open extractor that sign-off uses: the layout tool's own
# extraction read up to 10% more wire capacitance than sign-off's on some nets, and
# up to 24% more slew at their pins. The last round only checks. Sign-off's hold at
# the fast corner read 0.7 ps below the flow's, so hold under 5 ps counts as failing.
ECO_HOLD_LIMIT := 5
ECO_ROUNDS := 3
RC_LEFS = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
extract = RC_TECH_LEF=$(TECH_LEF) RC_LEFS="$(RC_LEFS)" RC_MODEL=$(PLATFORM_DIR)/setRC.tcl \
	RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/extract.tcl
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco
	cp $(BUILD)/routed.odb $(ORFS_RESULTS)/5_route.odb
	rm -f $(BUILD)/eco.log $(BUILD)/eco_*.log
	for round in $$(seq 1 $(ECO_ROUNDS)) check; do \
	  ODB_FILE=$(ORFS_RESULTS)/5_route.odb DEF_FILE=$(BUILD)/eco.def $(pnr) flow/scripts/export.tcl >> $(BUILD)/eco.log 2>&1 && \
	  RC_DEF=$(BUILD)/eco.def RC_SPEF=$(BUILD)/eco.spef $(extract) >> $(BUILD)/eco.log 2>&1 && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round ECO_HOLD_LIMIT=$(ECO_HOLD_LIMIT) \
	    ECO_SPEF=$(CURDIR)/$(BUILD)/eco.spef ECO_REPAIR=$$(test $$round = check && echo 0 || echo 1) \
	    > $(BUILD)/eco_$$round.log 2>&1 || { cat $(BUILD)/eco_$$round.log >> $(BUILD)/eco.log; tail -30 $(BUILD)/eco.log; exit 1; }; \
	  cat $(BUILD)/eco_$$round.log >> $(BUILD)/eco.log; \
	  grep "^eco" $(BUILD)/eco_$$round.log | sed "s/^/round $$round: /"; \
	  if grep -q "^eco: nothing to repair" $(BUILD)/eco_$$round.log; then break; fi; \
	done
	cp $< $@

# The final report writes its DEF without the blockages, so the export is written
# again from its database, which keeps the m7 reservation.
final: $(EXPORTS)/final.def
$(EXPORTS)/final.def: $(STAMPS)/final
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report FINAL_SPEF=$(CURDIR)/$(BUILD)/eco.spef
	grep "^final\|^\[.*DRT.*violations\|check_drc" $(ORFS_LOGS)/6_report.log || true
	ODB_FILE=$(ORFS_RESULTS)/6_final.odb DEF_FILE=$@.new $(pnr) flow/scripts/export.tcl
	python3 flow/scripts/check_reserve.py $@.new
	cp $(ORFS_RESULTS)/6_final.odb $(EXPORTS)/final.odb
	cp $(ORFS_RESULTS)/6_final.v $(EXPORTS)/final.v
	cp $(BUILD)/eco.spef $(EXPORTS)/final.spef
	mv $@.new $@

gds: $(EXPORTS)/final.gds
$(EXPORTS)/final.gds: $(EXPORTS)/final.def
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# hand-off views: a timing view for each corner, each from a session of its own and
# from constraints without the driving cells, which would count into every arc. The
# model writer drops arcs between two outputs of a cell (the full adder's CON to SN),
# which made one input's setup 12 ps optimistic on a 1.3 GHz layout, so each arc is
# then raised to the block's own timing wherever the view reads it faster.
VIEWS := $(EXPORTS)/views
VIEW_CORNERS := SS TT FF
view_liberty = $(foreach vt,$(SYNTH_VT),\
	$(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) $(MACRO_LIBERTY)
views: $(VIEWS)/$(NAME).lef
VIEW_MODES := func shift
mode_sdc = constraints/$(1)$(if $(GRADE),_$(GRADE)).sdc
VIEW_SCRIPTS := flow/scripts/views.tcl scripts/align_liberty scripts/compare_liberty.tcl flow/scripts/abstract.tcl \
  flow/scripts/slice_view.tcl flow/scripts/slice_check.tcl flow/scripts/delivered_sdc.tcl $(foreach mode,$(VIEW_MODES),$(call mode_sdc,$(mode)))
# views of the layout in the exports folder $(1), with the logs in $(2)
define write_views
	rm -rf $(1)/views $(2)/delivered_sdc_*.log
	mkdir -p $(1)/views
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	DELIVERED_SDC_SOURCE=$(call mode_sdc,$(mode)) DELIVERED_SDC_FILE=$(1)/views/$(NAME)_$(mode)_$(corner).sdc \
	DELIVERED_SDC_CORNER=$(corner) DELIVERED_SDC_LIBERTY="$(call view_liberty,$(corner))" \
	DELIVERED_SDC_LEFS="$(TECH_LEF) $(RC_LEFS)" DELIVERED_SDC_DEF=$(1)/final.def DELIVERED_SDC_SPEF=$(1)/final.spef \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/delivered_sdc.tcl \
	  >> $(2)/delivered_sdc_$(mode).log 2>&1 || { tail $(2)/delivered_sdc_$(mode).log; exit 1; };))
	grep -v "^ *set_driving_cell" $(SDC) > $(2)/view.sdc
	$(foreach corner,$(VIEW_CORNERS),\
	VIEW_LIBERTY="$(call view_liberty,$(corner))" VIEW_ODB=$(1)/final.odb VIEW_SDC=$(2)/view.sdc \
	VIEW_SPEF=$(1)/final.spef VIEW_LIBRARY=$(NAME)_$(corner) VIEW_FILE=$(1)/views/$(NAME)_$(corner).lib \
	DESIGN_NAME=$(DESIGN_NAME) $(pnr) flow/scripts/views.tcl > $(2)/views_$(corner).log 2>&1 || { tail $(2)/views_$(corner).log; exit 1; }; \
	ALIGN_TIMER="$(pnr)" scripts/align_liberty $(corner) $(1)/views/$(NAME)_$(corner).lib $(1)/final.v $(1)/final.spef \
	  $(2)/align_$(corner) > $(2)/align_$(corner).log 2>&1 || { tail $(2)/align_$(corner).log; exit 1; }; \
	tail -1 $(2)/align_$(corner).log; \
	cp $(1)/final.spef $(1)/views/$(NAME)_$(corner).spef;)
	cp $(1)/final.gds $(1)/views/$(NAME).gds
	cp $(1)/final.v $(1)/views/$(NAME).v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_view.tcl RUN_LOG_NAME_STEM=slice_view \
	  VIEW_SLICES=$(CURDIR)/$(1)/views/$(NAME)_slices.csv VIEW_SLICE_CHECK=$(CURDIR)/$(1)/views/$(NAME)_slices.tcl \
	  > $(2)/slice_view.log 2>&1 || { tail $(2)/slice_view.log; exit 1; }
	SLICE_DB=$(1)/final.odb $(pnr) $(1)/views/$(NAME)_slices.tcl > $(2)/slice_check.log 2>&1 || { tail $(2)/slice_check.log; exit 1; }
	tail -1 $(2)/slice_check.log
	VIEW_ODB=$(1)/final.odb VIEW_LEF=$(1)/views/$(NAME).lef.new $(pnr) flow/scripts/abstract.tcl > $(2)/abstract.log 2>&1 || { tail $(2)/abstract.log; exit 1; }
	grep "^abstract:" $(2)/abstract.log
	TECH_LEF=$(TECH_LEF) scripts/check_lef.py $(1)/views/$(NAME).lef.new $(1)/final.def
	mv $(1)/views/$(NAME).lef.new $(1)/views/$(NAME).lef
endef

$(VIEWS)/$(NAME).lef: $(EXPORTS)/final.gds $(VIEW_SCRIPTS)
	$(call write_views,$(EXPORTS),$(BUILD))

# metal-only revision of the grade's base: the patched sources and their
# synthesis, the ECO on the routed base (flow/metal_eco.mk), and its views
ECO_NAME := $(NAME)_eco
ECO_EXPORTS := build/$(ECO_NAME)
ECO_BUILD := build/flow$(if $(GRADE),_$(GRADE))_eco
ECO_RTL_SOURCES = $(ECO_SOURCE)/rtl/ame_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/ame_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

.PHONY: eco-synth eco-views eco-picture eco-layout
eco-synth: $(ECO_EXPORTS)/synth.v
$(ECO_EXPORTS)/synth.v: SYNTH_DIR = $(ECO_BUILD)/synth
$(ECO_EXPORTS)/synth.v: RTL_SOURCES = $(ECO_RTL_SOURCES)
$(ECO_EXPORTS)/synth.v: $(ECO_SOURCE)/design.json $(SDC) tools/synth.tcl tools/flow.mk
	$(synthesize)
	mkdir -p $(ECO_EXPORTS)
	cp $(ECO_BUILD)/synth/$(DESIGN_NAME).v $@

# the patched copy, made again whenever a source or a patch changes
$(ECO_SOURCE)/design.json: $(ECO_PATCHES) eco/eco.mk $(RTL_SOURCES) $(wildcard tb/* tb/macros/* model/*) design.json
	$(MAKE) --no-print-directory eco-source

eco-views: $(ECO_EXPORTS)/views/$(NAME).lef
$(ECO_EXPORTS)/views/$(NAME).lef: $(ECO_EXPORTS)/final.gds $(ECO_EXPORTS)/final.odb $(ECO_EXPORTS)/final.v $(ECO_EXPORTS)/final.spef $(VIEW_SCRIPTS)
	mkdir -p $(ECO_BUILD)
	$(call write_views,$(ECO_EXPORTS),$(ECO_BUILD))

# the whole layout, and the patch area with the rewired nets and the spares they use
ECO_SPARES = $(shell sed -n 's/^expect_spare \([^ ]*\) .*/\1/p' $(METAL_ECO_RECIPE))
ECO_NETS = $(shell sed -n 's/^connect [^ ]* [^ ]* \([^ ]*\)$$/\1/p' $(METAL_ECO_RECIPE) | sort -u)
eco-picture: $(ECO_EXPORTS)/routed.png $(ECO_EXPORTS)/patch.png
$(ECO_EXPORTS)/routed.png: $(ECO_EXPORTS)/final.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=520 PICTURE_FILE=$@ \
	openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/picture.tcl > $(ECO_EXPORTS)/routed_picture.log 2>&1 || { tail $(ECO_EXPORTS)/routed_picture.log; exit 1; }

$(ECO_EXPORTS)/patch.png: $(ECO_EXPORTS)/final.def flow/scripts/patch_picture.tcl $(METAL_ECO_RECIPE)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=520 PICTURE_FILE=$@ \
	PICTURE_CELLS="$(ECO_SPARES)" PICTURE_NETS="$(ECO_NETS)" PICTURE_NEW_NETS="eco_*" \
	openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/patch_picture.tcl > $(ECO_EXPORTS)/patch_picture.log 2>&1 || { tail $(ECO_EXPORTS)/patch_picture.log; exit 1; }

eco-layout: eco-synth metal-eco eco-views eco-picture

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
picture: $(EXPORTS)/placed.png $(EXPORTS)/routed.png
$(EXPORTS)/placed.png: $(EXPORTS)/placed.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=520 PICTURE_FILE=$@ \
	openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail $(BUILD)/picture.log; exit 1; }

$(EXPORTS)/routed.png: $(EXPORTS)/final.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=520 PICTURE_FILE=$@ \
	openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/picture.tcl > $(BUILD)/routed_picture.log 2>&1 || { tail $(BUILD)/routed_picture.log; exit 1; }

# Sign-off starts from nothing, as a clean checkout would, and runs the project's
# checks on the layout beside it: the layout check, the floorplan check of the
# routed layout, the spare cells, the scan shift through every chain, the
# four-state run, and the delivered constraints and timing views against the
# block. Each runs even if another fails. A release
# run adds SIGNOFF_FLAGS=--record, which writes runs/signoff.csv. A metal-only
# revision is made on the signed-off base with make eco-layout, and signed off
# with a configuration of its own.
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD) $(EXPORTS) $(ECO_BUILD) $(ECO_EXPORTS) build/eco
	$(MAKE) --no-print-directory views picture
	status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(NAME) || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory check-places || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory check-sdc || status=1; \
	$(MAKE) --no-print-directory check-sdc-no-drive || status=1; \
	$(MAKE) --no-print-directory compare-liberty || status=1; \
	$(MAKE) --no-print-directory scan-enable-budget || status=1; \
	$(if $(filter $(GRADES),$(GRADE)),$(MAKE) --no-print-directory compare-lef || status=1;) \
	$(if $(filter $(DEEP_GRADES),$(GRADE)),$(MAKE) --no-print-directory check-gate-enables || status=1;) \
	echo "project checks and sign-off: $$(test $$status -eq 0 && echo passed || echo failed)"; \
	exit $$status

# figures for CORE_WIDTH and CORE_HEIGHT in flow/config.mk, taken at the first synthesis
core-size: $(EXPORTS)/synth.v
	utilization=$$(printf 'print:\n\t@echo $$(STARTING_UTILIZATION)\n' | $(MAKE) -s --no-print-directory -f flow/config.mk -f - print); \
	SIZE_LEFS="$(PICTURE_LEFS)" SIZE_NETLIST=$< SIZE_SITE=asap7sc7p5t SIZE_UTILIZATION=$$(echo "$$utilization / 100" | bc -l) \
	DESIGN_NAME=$(DESIGN_NAME) $(pnr) flow/scripts/core_size.tcl 2>&1 | grep -v "^read\|generated-by"

# each unit's cells in a synthesis that keeps the hierarchy, for the area budget of the floorplan
unit-area:
	$(call unit_area,$(SYNTH_DIR)/unit_area.txt)
	scripts/unit_area $(SYNTH_DIR)/unit_area.txt

# the speed grades' constraints and design files, derived from the 1.188 GHz ones
GRADE_SDC = $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),constraints/$(mode)_$(grade).sdc))
GRADE_DESIGNS = $(GRADES:%=designs/ame_%.json)
GRADE_DESIGNS_COLUMNS3 = $(GRADES:%=designs/ame_%_3_columns.json)
constraints: $(GRADE_SDC) $(GRADE_DESIGNS) $(GRADE_DESIGNS_COLUMNS3)
$(GRADE_DESIGNS): designs/ame_%.json: design.json signoff/ame_%.limits.toml scripts/grade_design
	scripts/grade_design $* design.json $@

$(GRADE_DESIGNS_COLUMNS3): designs/ame_%_3_columns.json: designs/ame_3_columns.json signoff/ame_%.limits.toml scripts/grade_design
	scripts/grade_design $* designs/ame_3_columns.json $@

$(GRADE_SDC): constraints/%.sdc: $(GRADES:%=signoff/ame_%.limits.toml) $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) scripts/grade_constraints
	scripts/grade_constraints signoff/ame_$(lastword $(subst _, ,$*)).limits.toml constraints/$(firstword $(subst _, ,$*)).sdc $@

FORCE:
