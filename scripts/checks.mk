CHECKS := build/checks$(if $(GRADE),/$(NAME))
PLACED_DEF ?= $(EXPORTS)/placed.def
FINAL_DEF ?= $(EXPORTS)/final.def
SIGNOFF_CONFIG := signoff/$(NAME).toml
SIGNOFF_JOBS ?= 2

.PHONY: check-gate-enables check-base base-digest eco-checks check-floorplan check-layout check-spares slvt early bench mutants bench-columns3 scan-shift four-state memory-idle compare-liberty check-sdc check-sdc-no-drive compare-lef check-constraints scan-enable-budget formal-queue formal-store

check-floorplan:
	scripts/check_floorplan $(PLACED_DEF)

check-layout:
	scripts/check_layout $(FINAL_DEF)

# SPARES_USED lists the spares that a metal-only revision connects, which the
# layout must use and no others
check-spares:
	scripts/check_spares $(if $(SPARES_USED),--used "$(SPARES_USED)") $(FINAL_DEF)

# The spare check must pass on the layout and fail reach on a copy in which the
# cluster nearest its farthest register is wired into the logic and declared.
.PHONY: check-spares-used
SPARES_USED_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF))
SPARES_USED_DIR = $(CHECKS)/spares_used
check-spares-used:
	mkdir -p $(SPARES_USED_DIR)
	scripts/check_spares $(SPARES_USED_DEF) > $(SPARES_USED_DIR)/layout.log || { cat $(SPARES_USED_DIR)/layout.log; exit 1; }
	tail -1 $(SPARES_USED_DIR)/layout.log
	cluster=$$(sed -n 's/^PASS reach: .* from \(spare_c[0-9]*\) .*/\1/p' $(SPARES_USED_DIR)/layout.log); \
	scripts/rewire_spares $(SPARES_USED_DEF) "$$cluster" $(SPARES_USED_DIR)/rewired.def > $(SPARES_USED_DIR)/used.txt || exit 1; \
	scripts/check_spares --used "$$(cat $(SPARES_USED_DIR)/used.txt)" $(SPARES_USED_DIR)/rewired.def > $(SPARES_USED_DIR)/rewired.log; \
	status=$$?; grep "^FAIL\|^check-spares" $(SPARES_USED_DIR)/rewired.log; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL ' $(SPARES_USED_DIR)/rewired.log)" = 1 ] && \
	  grep -q "^FAIL reach: .*beyond it; .*$$cluster.* would reach them with free spares" $(SPARES_USED_DIR)/rewired.log; then \
	  echo "check-spares-used: PASS reach fails with $$cluster in use"; \
	else \
	  echo "check-spares-used: FAIL the copy with $$cluster in use did not fail reach alone"; exit 1; \
	fi

slvt:
	scripts/slvt_share $(PLACED_DEF)

early:
	mkdir -p $(CHECKS)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CHECKS)/signoff-early

bench:
	mkdir -p $(CHECKS)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CHECKS)/signoff-bench

# The goals include the die area, which is measured on a layout, so every run that
# judges goals reads the placed layout of the four-column design. A placed layout
# gives no power figure, so these runs take the grade's configuration without its
# power goal, which sign-off of the routed layout judges.
PLACED_CONFIG := $(CHECKS)/$(NAME)_placed.toml
$(PLACED_CONFIG): $(SIGNOFF_CONFIG)
	mkdir -p $(CHECKS)
	sed '/^# power at the workload/,/^max = /d; s/^include = /name = "$(NAME)"\ninclude = /' $< > $@
	! grep -q power_mw $@

mutants: $(PLACED_DEF) $(PLACED_CONFIG)
	signoff run -j $(SIGNOFF_JOBS) $(PLACED_CONFIG) -D def=$(PLACED_DEF) --only lock,design,bench,goals,placement,coverage,mutants --out $(CHECKS)/signoff-mutants

# the same bench with three interpolation columns, on the same placed layout
bench-columns3: $(PLACED_DEF) $(PLACED_CONFIG)
	signoff run -j $(SIGNOFF_JOBS) $(PLACED_CONFIG) -D design=$(DESIGN_FILE_COLUMNS3) -D def=$(PLACED_DEF) --only lock,design,bench,goals,placement --out $(CHECKS)/signoff-bench-columns3

# vector queue occupancy, the fill control mutant that no port tells apart, the
# tasks of the 1.5 GHz grade's deep pipeline, and the CU order at three columns
# and the grade's compare there, each under a minute
FORMAL_DIR := $(CHECKS)/formal
FORMAL_TASKS ?= prove_columns4 prove_columns3 deep_columns4 fill_columns4 word_last word_last_cover \
	prove_deep_columns4 prove_deep_columns3 word_last_deep word_last_deep_columns3 word_last_cover_deep \
	stream_deep cu_order_deep cu_compare_deep store_drain_deep store_memory_deep \
	cu_order_columns3 cu_order_deep_columns3 cu_compare_deep_columns3 word_reads_deep word_reads_deep_columns3

# the lemmas by which the stuck write enable of vector memory 1 changes no port,
# the job stream, datapath timing and compare at three columns, and the miter of
# the fill control mutant, about 1.5 hours, so they stay out of the list above
FORMAL_STORE_CU_TASKS := $(addprefix store_cu_,live areas releases flight sizes target passes bounds queued timing readout written)
FORMAL_STORE_TASKS ?= stream cu_order timing timing_deep timing_deep_columns3 cu_compare store_drain $(FORMAL_STORE_CU_TASKS) store_memory store_readout store_readout_deep \
	stream_columns3 stream_deep_columns3 timing_columns3 cu_compare_columns3 word_miter_deep \
	$(addsuffix _deep,$(FORMAL_STORE_CU_TASKS))

define run_formal
	mkdir -p $(FORMAL_DIR)
	for task in $(1); do \
	  (cd formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/$$task queue.sby $$task) > $(FORMAL_DIR)/$$task.log 2>&1; status=$$?; \
	  grep "summary: *\(engine\|successful\|failed\|counterexample\|Elapsed clock\)\|DONE" $(FORMAL_DIR)/$$task.log; \
	  test $$status -eq 0 || exit 1; \
	done
endef

formal-queue:
	$(call run_formal,$(FORMAL_TASKS))

formal-store:
	$(call run_formal,$(FORMAL_STORE_TASKS))

# simulations
# The cell models come in RVT only, so the netlist's LVT and SLVT cells are
# renamed to their RVT twins for the run.
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS := tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv
SCAN_ODB ?= $(firstword $(wildcard $(EXPORTS)/final.odb) $(EXPORTS)/placed.odb)
SCAN_DIR := $(CHECKS)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/netlist.v
SCAN_CHAIN_FILE ?= $(EXPORTS)/scan_chains.csv
FOUR_STATE_DIR := $(CHECKS)/four_state

define need_simulator
$(if $(value simulate),,$(error the tools include defines no simulate, so $@ cannot run))
endef

scan-shift: NUM_CORES := 1
scan-shift:
	$(need_simulator)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/*.log $(SCAN_DIR)/chains.txt
	SCAN_ODB=$(SCAN_ODB) SCAN_TABLE=$(SCAN_DIR)/chains.txt SCAN_NETLIST=$(SCAN_DIR)/netlist.v \
	$(pnr) scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail $(SCAN_DIR)/netlist.log; exit 1; }
	@echo "scan-shift: chains of $(SCAN_ODB), netlist $(SCAN_NETLIST)"
	awk -F, 'NR == FNR { traced[$$1] = $$2; next } FNR > 1 && traced[$$1] != $$3 { print "scan-shift: chain " $$1 " has " traced[$$1] " flip-flops where the flow stitched " $$3; bad = 1 } END { exit bad }' \
	  FS=' ' $(SCAN_DIR)/chains.txt FS=, $(SCAN_CHAIN_FILE)
	sed 's/_ASAP7_75t_\(L\|SL\) /_ASAP7_75t_R /' $(SCAN_NETLIST) > $(SCAN_DIR)/netlist_rvt.v
	$(call simulate,scan_shift_tb,$(SCAN_DIR)/netlist_rvt.v $(MACRO_MODELS) scripts/scan_shift_tb.sv,$(CELL_MODELS)) \
	  +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	grep "^SCAN\|FAIL" $(SCAN_DIR)/sim.log | head -25; \
	test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/sim.log

four-state:
	$(need_simulator)
	mkdir -p $(FOUR_STATE_DIR)
	rm -f $(FOUR_STATE_DIR)/sim.log
	$(call simulate,four_state_tb,$(RTL_SOURCES) $(MACRO_MODELS) scripts/four_state_tb.sv,$(CELL_MODELS),$(RTL_DEFINES)) \
	  > $(FOUR_STATE_DIR)/sim.log 2>&1; status=$$?; \
	grep "^FOUR-STATE\|FAIL" $(FOUR_STATE_DIR)/sim.log | head -15; \
	test $$status -eq 0 && grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/sim.log

# The bench with every memory clocked in every cycle, as release 1.2's wrappers
# were: the memory models make the word unknown after an edge that neither reads
# nor writes, so a reader that took a word later than the cycle after its read
# fails, where the clock gates hide it by holding the word. The wrappers are
# copied with their memory's clock taken from the ungated clock, and every run of
# the design file runs at its core period with its macro definitions
# (MEMORY_IDLE_DESIGN=designs/ame_3_columns.json for three columns).
MEMORY_IDLE_DESIGN ?= $(DESIGN_FILE)
MEMORY_IDLE_DIR = $(CHECKS)/memory_idle$(if $(filter-out design.json,$(MEMORY_IDLE_DESIGN)),_$(basename $(notdir $(MEMORY_IDLE_DESIGN))))
MEMORY_IDLE_WRAPPERS := rtl/sram_256x128.sv rtl/sram_256x64.sv
MEMORY_IDLE_SOURCES ?= $(filter-out $(MEMORY_IDLE_WRAPPERS),$(RTL_SOURCES))
memory_idle_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(MEMORY_IDLE_DESIGN))
memory-idle: MEMORY_IDLE_PERIOD = $(call memory_idle_field,d["clocks"][0]["period_ns"])
memory-idle: MEMORY_IDLE_DEFINES = $(call memory_idle_field," ".join(d.get("defines", [])))
memory-idle:
	$(need_simulator)
	test -n "$(MEMORY_IDLE_PERIOD)" || { echo "MEMORY-IDLE FAIL no core period in $(MEMORY_IDLE_DESIGN)"; exit 1; }
	rm -rf $(MEMORY_IDLE_DIR)
	mkdir -p $(MEMORY_IDLE_DIR)
	for wrapper in $(MEMORY_IDLE_WRAPPERS); do \
	  copy=$(MEMORY_IDLE_DIR)/$$(basename $$wrapper); \
	  sed 's/^\( *\.clk *\)(memory_clk)/\1(clk)/' $$wrapper > $$copy; \
	  test "$$(grep -c '^ *\.clk *(clk)' $$copy)" = 2 || { echo "MEMORY-IDLE FAIL $$wrapper: its memory's clock pin was not found"; exit 1; }; \
	done
	python3 -c 'import json, sys; [print(a) for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(MEMORY_IDLE_DESIGN) > $(MEMORY_IDLE_DIR)/runs.txt
	@runs=0; passed=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); log=$(MEMORY_IDLE_DIR)/run$$runs.log; \
	  $(call simulate,ame_tb,$(MEMORY_IDLE_SOURCES) $(addprefix $(MEMORY_IDLE_DIR)/,$(notdir $(MEMORY_IDLE_WRAPPERS))) $(MACRO_MODELS) tb/ame_tb.sv,$(CELL_MODELS),$(MEMORY_IDLE_DEFINES)) \
	    $$args +period_ns=$(MEMORY_IDLE_PERIOD) > $$log 2>&1 < /dev/null; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$args"; \
	  else \
	    echo "FAIL $$args: $$(grep -m1 "BENCH FAIL\|error" $$log | cut -c1-160 || echo "exit $$status, no verdict")"; \
	  fi; \
	done < $(MEMORY_IDLE_DIR)/runs.txt; \
	verdict=$$(test $$runs -gt 0 && test $$passed -eq $$runs && echo PASS || echo FAIL); \
	echo "MEMORY-IDLE $$verdict $$passed of $$runs bench runs of $(MEMORY_IDLE_DESIGN) with every memory clocked in every cycle, at $(MEMORY_IDLE_PERIOD) ns"; \
	test $$verdict = PASS

# the timing views against the block's own timing at each corner
compare-liberty:
	scripts/compare_liberty

# the delivered constraints in a timing session without the sign-off installation
SDC_VIEWS ?= $(EXPORTS)/views
check-sdc:
	scripts/check_sdc $(SDC_VIEWS)

# The file checks of check-sdc must pass on the level's views and fail, once a
# mode and on nothing else, on a copy of the project's constraints without the
# set_driving_cell and set_load lines. This proves that the check refuses a
# project file that states no drive or load rather than comparing the delivered
# files with nothing. Only the file checks run, which takes seconds.
.PHONY: check-sdc-no-drive
SDC_NO_DRIVE_DIR = $(CHECKS)/sdc_no_drive
check-sdc-no-drive:
	rm -rf $(SDC_NO_DRIVE_DIR)
	mkdir -p $(SDC_NO_DRIVE_DIR)/constraints
	CHECK_SDC_FILES_ONLY=1 CHECK_SDC_DIR=$(SDC_NO_DRIVE_DIR)/project scripts/check_sdc $(SDC_VIEWS) \
	  > $(SDC_NO_DRIVE_DIR)/project.log || { cat $(SDC_NO_DRIVE_DIR)/project.log; exit 1; }
	tail -1 $(SDC_NO_DRIVE_DIR)/project.log
	$(foreach mode,$(VIEW_MODES),\
	grep -v "^ *\(set_driving_cell\|set_load\) " $(call mode_sdc,$(mode)) > $(SDC_NO_DRIVE_DIR)/$(call mode_sdc,$(mode)); \
	test "$$(diff $(call mode_sdc,$(mode)) $(SDC_NO_DRIVE_DIR)/$(call mode_sdc,$(mode)) | grep -c '^<')" = 2 || \
	  { echo "check-sdc-no-drive: FAIL $(call mode_sdc,$(mode)) has not exactly one drive and one load line"; exit 1; };)
	CHECK_SDC_FILES_ONLY=1 CHECK_SDC_CONSTRAINTS=$(SDC_NO_DRIVE_DIR)/constraints CHECK_SDC_DIR=$(SDC_NO_DRIVE_DIR)/copy \
	  scripts/check_sdc $(SDC_VIEWS) > $(SDC_NO_DRIVE_DIR)/copy.log; \
	status=$$?; grep "FAIL" $(SDC_NO_DRIVE_DIR)/copy.log; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^check_sdc: FAIL ' $(SDC_NO_DRIVE_DIR)/copy.log)" = $(words $(VIEW_MODES)) ] && \
	  [ "$$(grep -c '^check_sdc: FAIL .* states no driving cell or load$$' $(SDC_NO_DRIVE_DIR)/copy.log)" = $(words $(VIEW_MODES)) ]; then \
	  echo "check-sdc-no-drive: PASS the check fails on the constraints without drive and load"; \
	else \
	  echo "check-sdc-no-drive: FAIL the copy without drive and load did not fail that check alone"; exit 1; \
	fi

# levels whose RTL keeps every core input off the clock-gate enables
DEEP_GRADES := 1500
GATE_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF))
check-gate-enables:
	mkdir -p $(CHECKS)
	GATE_DEF=$(GATE_DEF) GATE_SDC=$(SDC) openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_gate_enables.tcl \
	  > $(CHECKS)/gate_enables.log 2>&1; status=$$?; grep "^check_gate_enables" $(CHECKS)/gate_enables.log; \
	test $$status -eq 0 && grep -q "^check_gate_enables: PASS" $(CHECKS)/gate_enables.log

# the grade against the 1.188 GHz macro: abstract and slices, which must be drop-ins
REFERENCE_VIEWS := build/ame/views
compare-lef:
	$(if $(GRADE),,$(error compare-lef compares a grade with the 1.188 GHz macro: give GRADE))
	$(MAKE) --no-print-directory GRADE= views
	scripts/compare_lef $(REFERENCE_VIEWS)/ame.lef $(EXPORTS)/views/$(NAME).lef \
	  $(REFERENCE_VIEWS)/ame_slices.csv $(EXPORTS)/views/$(NAME)_slices.csv

# the grades' constraints follow the 1.188 GHz ones
check-constraints:
	$(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),\
	scripts/grade_constraints signoff/ame_$(grade).limits.toml constraints/$(mode).sdc constraints/$(mode)_$(grade).sdc --check &&)) true
	$(foreach grade,$(GRADES),scripts/grade_design $(grade) design.json designs/ame_$(grade).json --check &&) true
	$(foreach grade,$(GRADES),scripts/grade_design $(grade) designs/ame_3_columns.json designs/ame_$(grade)_3_columns.json --check &&) true

# the arrival of scan_en that the layout needs before a capture edge
scan-enable-budget:
	scripts/scan_enable_budget $(FINAL_DEF)

# the base layout that a metal-only revision starts from, against its record at sign-off
BASE_DIGEST := runs/base_digest.csv
check-base:
	scripts/layout_digest $(FINAL_DEF) --name $(NAME) --record $(BASE_DIGEST)

base-digest:
	scripts/layout_digest $(FINAL_DEF) --name $(NAME) --write $(BASE_DIGEST)

# each unit's place on the routed layout, and against the places recorded from
# the signed-off layouts; the 1.5 GHz grade has the 1.188 GHz macro's floorplan
UNIT_PLACES := runs/unit_places.csv
PLACES_LEVEL = $(NAME)
PLACES_TOLERANCE_UM ?= 25
define unit_places
	PLACES_DEF=$(FINAL_DEF) $(1) openroad -no_init -no_splash -threads 1 -exit scripts/unit_places.tcl
endef

.PHONY: unit-places check-places unit-places-record
unit-places:
	$(call unit_places)

check-places:
	$(call unit_places,PLACES_LEVEL=$(PLACES_LEVEL) PLACES_CHECK=$(UNIT_PLACES) PLACES_TOLERANCE_UM=$(PLACES_TOLERANCE_UM))

unit-places-record:
	$(call unit_places,PLACES_LEVEL=$(NAME) PLACES_WRITE=$(UNIT_PLACES))

# the metal-only revision: every layout check of its base on the patched layout,
# the spares that its recipe names and no other, and its abstract and slices
# against the base's
ECO_LAYOUT = build/$(NAME)_eco
ECO_CHECKS = build/checks/$(NAME)_eco
eco-checks:
	status=0; \
	$(MAKE) --no-print-directory check-base || status=1; \
	LAYOUT_SPEF=$(ECO_LAYOUT)/final.spef LAYOUT_REPORT=build/signoff/$(NAME)_eco/report.json LAYOUT_LEF=$(ECO_LAYOUT)/views/$(NAME).lef \
	  $(MAKE) --no-print-directory check-layout FINAL_DEF=$(ECO_LAYOUT)/final.def || status=1; \
	$(MAKE) --no-print-directory check-spares FINAL_DEF=$(ECO_LAYOUT)/final.def SPARES_USED="$(ECO_SPARES)" || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_LAYOUT)/final.odb CHECKS=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory four-state RTL_SOURCES="$(ECO_RTL_SOURCES)" CHECKS=$(ECO_CHECKS) || status=1; \
	CHECK_SDC_DIR=$(ECO_CHECKS)/sdc $(MAKE) --no-print-directory check-sdc SDC_VIEWS=$(ECO_LAYOUT)/views || status=1; \
	scripts/compare_liberty --views $(ECO_LAYOUT)/views --netlist $(ECO_LAYOUT)/final.v --spef $(ECO_LAYOUT)/final.spef \
	  --logs $(ECO_CHECKS)/liberty || status=1; \
	LAYOUT_SPEF=$(ECO_LAYOUT)/final.spef $(MAKE) --no-print-directory scan-enable-budget FINAL_DEF=$(ECO_LAYOUT)/final.def || status=1; \
	scripts/compare_lef $(EXPORTS)/views/$(NAME).lef $(ECO_LAYOUT)/views/$(NAME).lef \
	  $(EXPORTS)/views/$(NAME)_slices.csv $(ECO_LAYOUT)/views/$(NAME)_slices.csv || status=1; \
	echo "metal-only revision checks: $$(test $$status -eq 0 && echo passed || echo failed)"; \
	exit $$status
