PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = ame
export PLATFORM = asap7

# the speed grade's exports, build/ame for the 1.188 GHz macro
EXPORTS_DIR := $(PROJECT_DIR)/build/ame$(if $(GRADE),_$(GRADE))

# level: the compact derivative fills 65%. Its row is 18.7 um too short for both the pin
# gap and a channel before the vector memories, so the pins stand in that channel
# and the original pair follows the reference pairs two row halos apart. Each
# edge keeps the release table's pin order on the span given here (um). More of
# the spare grid falls on memories, so a finer one keeps the spares above 1% of
# the cells.
ifeq ($(GRADE),compact)
export STARTING_UTILIZATION = 65
export CORE_WIDTH = 185.058
export CORE_HEIGHT = 123.390
export MEMORY_GAP = 2.16
export PIN_SPANS = north 95.040 188.016 south 153.000 169.000 west 88.236 124.500 east 90.348 124.500
export SPARE_GRID = 9 7
endif

# level: the 1.5 GHz grade keeps the 1.188 GHz macro's core and die, so that it
# drops into the same slot, and its added register stages and faster cells fill
# that core to about 54% at the first synthesis
ifeq ($(GRADE),1500)
export STARTING_UTILIZATION = 54
endif

# synthesis
export SYNTH_NETLIST_FILES = $(EXPORTS_DIR)/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# corners: slow for setup, fast for hold, each with the memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# 3:2 core in which cells and memories fill 52% at the synthesis of the frozen RTL (make core-size):
# 32,394 cells without buffers and ties, 5,008.9 um2 of cells and 9,831.4 um2 of memories.
# The clock, reset, ring and scan pins stand in a 20 um gap in the middle of the
# memory row, and pin channels are 15 um wide. A level's settings above come first.
export STARTING_UTILIZATION ?= 52
export CORE_WIDTH ?= 206.928
export CORE_HEIGHT ?= 137.970
export MEMORY_CHANNEL = 15
export MEMORY_GAP ?= 20
export PIN_SPANS ?=

# The die is the outline that the chip sees, so it is the 3:2 rectangle. The core
# starts 2.16 um from the south-west corner, which keeps the rows and the memories'
# M4 pins on the track grid; the die's north edge lies four rows above the core and
# its width follows from the ratio.
export CORE_MARGIN_X = 2.16
export CORE_MARGIN_Y = 2.16
CORE_MARGIN_NORTH = 1.08
OUTLINE_HEIGHT := $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y) + $(CORE_MARGIN_NORTH)" | bc)
OUTLINE_WIDTH := $(shell echo "1.5 * $(OUTLINE_HEIGHT)" | bc)
export DIE_AREA = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_start.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/floorplan_finish.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export PIN_PLACEMENT = $(FLOW_DIR)/pin_placement.tcl
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts

# bit slices: each interpolation column with its residual and hadamard coefficient registers
export SLICE_COLUMNS = $(shell sed -n "s/.*localparam int COLUMNS = \([0-9]*\);.*/\1/p" $(PROJECT_DIR)/rtl/ame_pkg.sv)
export SLICE_PATTERNS = u_datapath.u_column[%d]. \
                        u_datapath.u_residual.original[%d] \
                        u_datapath.u_residual.difference[%d] \
                        u_datapath.u_residual.coefficient[%d]. \
                        u_datapath.u_residual.coefficient_magnitude[%d]
export SLICE_FILE = $(EXPORTS_DIR)/slices.csv

# routing: signals on M1 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS_CLK = 16
export SCAN_CHAINS_RING_CLK = 1
export SCAN_CHAIN_FILE = $(EXPORTS_DIR)/scan_chains.csv

# spare cells: the mix of a cluster, a grid of clusters over the core, and one
# cluster at the centre of each control unit
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spares.tcl
export SPARE_CELLS = $(FLOW_DIR)/spare_cells.csv
export SPARE_GRID ?= 8 6
export SPARE_UNITS = u_ring u_sequencer
export SPARE_MACRO_SPACING = 5
export SPARE_REACH_UM = 30

# clock tree, routing and finish, kept apart so that their changes leave placement standing
include $(FLOW_DIR)/route.mk
