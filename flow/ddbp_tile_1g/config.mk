# The tile's flow at 1.0 GHz, with the 900 MHz settings as its base
include $(dir $(lastword $(MAKEFILE_LIST)))../ddbp_tile/config.mk

export DESIGN_NICKNAME = ddbp_tile_1g

# SOURCES
# Release 1.3's patched copy of rtl/ (flow/metal.mk)
GRADE_RTL_DIR ?= $(PROJECT_ROOT)/build/metal/source/rtl
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(GRADE_RTL_DIR)/%,$(VERILOG_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ddbp_tile_1g.sdc
export TILE_SDC_FILE = $(SDC_FILE)

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/ddbp_tile_1g/tree.tcl

# REPAIR
# Repair keeps 15% of the slew limit in hand. In the first routed tile at
# 1.0 ns, one net of 89 loads that timing repair had put on a BUFx24 read
# 333 ps at sign-off's extraction, against the Liberty's 320 ps.
export SLEW_MARGIN = 15

# Setup repair aims at 15 ps over the limit. The first routed tile at 1.0 ns
# read +0.8 ps in the flow after the tree and +1.8 ps at sign-off, too little
# for the sign-off's own extraction to move.
export SETUP_SLACK_MARGIN = 15
