export DESIGN_NAME = ddbp_tile
export DESIGN_NICKNAME = ddbp_tile
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/ddbp_tile
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
	ddbp_pkg.sv \
	ddbp_clock_gate.sv \
	ddbp_sram_2p.sv \
	ddbp_stepper.sv \
	ddbp_prefetch.sv \
	ddbp_merge.sv \
	ddbp_overlap.sv \
	ddbp_weight.sv \
	ddbp_accumulate.sv \
	ddbp_rmw.sv \
	ddbp_lane.sv \
	ddbp_tile.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ddbp_tile.sdc
# The flow unsets SDC_FILE before the clock tree hook reads the constraints again.
export TILE_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# LVT comes first, so flops, ties, taps and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

SRAM_LIB = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Synthesis gives 2683 um2 of cells and six SRAMs of 280.9 um2, 4368 um2 in
# all, so 54% needs a core of 8090 um2. Three macros of 33.6 um stack to
# 100.8 um, and 400 rows (108 um) leave 3.6 um between them. The width is then
# 74.9 um (1387 sites). A margin of two rows keeps the rails off the edge.
export CORE_AREA = 0.54 0.54 75.438 108.54
export DIE_AREA = 0 0 75.978 109.08
export FOOTPRINT_TCL = $(TILE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/chains.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/place.tcl

# CLOCK TREE
# Repair runs in the hook, after the port budgets have been measured against
# the built tree. The hold margin covers the few ps that flat timing of the
# top reads worse than the tile alone.
export PRE_CTS_TCL = $(TILE_FLOW)/tree.tcl
export POST_CTS_TCL = $(TILE_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# RUN
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
