export DESIGN_NAME = ddbp
export DESIGN_NICKNAME = ddbp
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/ddbp
VIEWS_DIR := $(PROJECT_ROOT)/build/views
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# SOURCES
# The tiles are black boxes from their Liberty, so ddbp_tile.sv and the lane
# files stay out. The metal change synthesizes its patched copy of rtl/
# (flow/metal.mk).
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
	ddbp_pkg.sv \
	ddbp_clock_gate.sv \
	ddbp_clock_reset.sv \
	ddbp_revision.sv \
	ddbp_axil.sv \
	ddbp_status.sv \
	ddbp_intake.sv \
	ddbp_divider.sv \
	ddbp_geometry.sv \
	ddbp_sequencer.sv \
	ddbp_drain.sv \
	ddbp.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ddbp.sdc

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

TILE_LEF = $(VIEWS_DIR)/ddbp_tile.lef
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(VIEWS_DIR)/ddbp_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEWS_DIR)/ddbp_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEWS_DIR)/ddbp_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(VIEWS_DIR)/ddbp_tile_typical.lib
# The tile's GDS holds the SRAMs as empty cells, since the kit has no layout for them.
export ADDITIONAL_GDS = $(VIEWS_DIR)/ddbp_tile.gds
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# The L follows the tile's LEF size, so both polygons are computed from it.
export DIE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl die $(TILE_LEF))
export CORE_AREA := $(shell tclsh $(TOP_FLOW)/outline.tcl core $(TILE_LEF))
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/revision.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/grid_check.tcl
export TILE_SRAMS = $(VIEWS_DIR)/ddbp_tile_srams.txt
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows are cut over the whole margin beside each tile, so the top's cells stay
# in its own slot and in the channels. The halo below a tile keeps one row
# pair clear of its pins.
export MACRO_ROWS_HALO_X := $(shell tclsh $(TOP_FLOW)/outline.tcl margin $(TILE_LEF))
export MACRO_ROWS_HALO_Y = 0.54

# PLACEMENT
export PLACE_DENSITY = 0.50
# The placer's congestion estimate spreads nets over the tiles, where the top
# has only M7, and finds about 30% of its bins overflowed where global routing
# finds none. In 1.1 its inflation rounds ended at their first snapshot after
# seven rounds, and on the netlist of 1.2 they inflated for twelve rounds and
# diverged (GPL-0305). Routability is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Long nets in the channels read slower once routed and extracted than repair
# sees them at global routing. The first full pass had 48 pins over the 320 ps
# limit at sign-off (worst 403 ps), where repair at global routing had found
# 29, so repair keeps a quarter of the limit in hand.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/chains.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place.tcl

# CLOCK TREE
# Repair runs in the hook, after the port budgets have been measured against
# the built tree.
export PRE_CTS_TCL = $(TOP_FLOW)/tree.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# The flow unsets SDC_FILE before the clock tree hook reads the constraints again.
export TOP_SDC_FILE = $(SDC_FILE)

# FINISH
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl

# RUN
export NUM_CORES = 6
export SKIP_REPORT_METRICS = 1
