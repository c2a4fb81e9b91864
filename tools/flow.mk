# synthesis, place and route, equivalence: the tools behind the make targets

SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
EQUIV_TOOL := eqcheck

# the stock flow runs every layout step in the place and route tool
ORFS_TOOL_VARIABLES = OPENROAD_EXE=$(PNR_TOOL)

# synthesis: LVT first, so that flops and clock buffers are LVT
SYNTH_VT := L R SL
define synthesize
	mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_DIR)/stages
	DESIGN_NAME=$(DESIGN_NAME) NUM_CORES=$(NUM_CORES) TECH_LEF="$(TECH_LEF)" \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC="$(abspath $(SDC))" \
	SYNTH_STAGES=$(abspath $(SYNTH_DIR))/stages SYNTH_REPORTS=$(abspath $(SYNTH_DIR))/reports \
	SYNTH_NETLIST=$(abspath $(SYNTH_DIR))/$(DESIGN_NAME).v \
	$(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep "FLOW-04[012]\|^cells\|^registers\|^area\|^worst" $(SYNTH_DIR)/synth.log
endef

# area of each unit in a synthesis that keeps the hierarchy, for the floorplan's area budget
define unit_area
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) NUM_CORES=$(NUM_CORES) TECH_LEF="$(TECH_LEF)" \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_SOURCES="$(abspath $(RTL_SOURCES))" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC="$(abspath $(SDC))" UNIT_AREA_REPORT=$(abspath $(1)) \
	$(SYNTH_TOOL) tools/unit_area.tcl > $(SYNTH_DIR)/unit_area.log 2>&1 || { tail -30 $(SYNTH_DIR)/unit_area.log; exit 1; }
endef

# layout scripts run in the place and route tool, pictures in openroad
define pnr
	$(PNR_TOOL) -exit -no_splash -threads $(NUM_CORES)
endef

# equivalence of the placed netlist with the rtl; scan is held off and its outputs are not compared.
# The checker refuses paths through symbolic links and inputs in its own folder.
# Reads past the end of three-entry arrays leave x in the reference (UTIL-014), so an x there
# may stand for any value; with golden_x free the proof had not ended after twelve minutes.
EQUIV_DIR = $(realpath $(BUILD))/equiv
define equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(foreach library,$(SYNTH_LIBERTY),--lib $(library)) \
	  --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) -o $(EQUIV_DIR)/in/ref.v $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	EQUIV_ODB=$(EXPORTS)/placed.odb EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(pnr) flow/scripts/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 3000"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# four-state simulation from unknown registers: top, sources, cell libraries and
# the optional macro definitions NAME=VALUE
# The kit's cell models run without their specify blocks, whose delays are all zero.
SIM_TOOL := poppy
define simulate
$(SIM_TOOL) sim --threads 1 --build-threads $(NUM_CORES) -nospecify --top $(1) $(addprefix -D ,$(4)) $(2) $(addprefix -v ,$(3))
endef
