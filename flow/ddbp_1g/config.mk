# The top's flow at 1.0 GHz, with the 900 MHz settings as its base. The
# grade's tile views and its copy of the RTL take the place of 1.3's.
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
override VIEWS_DIR := $(GRADE_ROOT)/build/views_1g
RTL_DIR := $(GRADE_ROOT)/build/metal/source/rtl
include $(GRADE_ROOT)/flow/ddbp/config.mk

export DESIGN_NICKNAME = ddbp_1g
export SDC_FILE = $(PROJECT_ROOT)/constraints/ddbp_1g.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# SYNTHESIS
export SYNTH_CANONICALIZE_TCL = $(GRADE_ROOT)/flow/ddbp_1g/arms.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(GRADE_ROOT)/flow/ddbp_1g/tree.tcl

# PLACEMENT
# Each arm's registers are moved into its channel before the chains are
# stitched by place.
export POST_GLOBAL_PLACE_TCL = $(GRADE_ROOT)/flow/ddbp_1g/arms_place.tcl
