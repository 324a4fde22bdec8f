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
