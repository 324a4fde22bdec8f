# SCAN SHIFT
# The chains are simulated on the netlist of SCAN_STAGE, with the chain
# lengths that the stitching step logged. SCAN_TILE_ODB and SCAN_TILE_LOG can
# name a tile built elsewhere.
SCAN_STAGE ?= 4_cts
SCAN_DIR ?= build/scan_shift
SCAN_TILE_ODB ?= $(call results,ddbp_tile)/$(SCAN_STAGE).odb
SCAN_TILE_LOG ?= build/ddbp_tile/logs/asap7/ddbp_tile/$(or $(FLOW_VARIANT),base)/3_3_place_gp.log
scan_netlist := $(SCAN_DIR)/ddbp_tile_$(SCAN_STAGE).v
chain_lengths = $$(sed -n 's/.*FLW-$(2)\] chain \([0-9]*\): \([0-9]*\) flops.*/+$(1)\1=\2/p' $(3))
scan_lengths = $(call chain_lengths,length,0940,$(SCAN_TILE_LOG))
scan_sources := tests/scan_shift/scan_shift_tb.sv $(SCAN_DIR)/cells.v model/fakeregfile_128x64.sv

.PHONY: ddbp_tile-scan-shift ddbp_tile-scan-shift-broken

$(SCAN_DIR)/cells.v: tests/scan_shift/cell_models.py
	mkdir -p $(SCAN_DIR)
	python3 $< $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

$(scan_netlist): $(SCAN_TILE_ODB) tests/scan_shift/netlist.tcl
	mkdir -p $(SCAN_DIR)
	ODB_FILE=$< NETLIST_FILE=$@ $(OPENROAD) -exit -no_init -threads 4 tests/scan_shift/netlist.tcl

ddbp_tile-scan-shift: $(scan_netlist) $(SCAN_DIR)/cells.v
	iverilog -g2012 -o $(SCAN_DIR)/shift.vvp -s scan_shift_tb $(scan_sources) $(scan_netlist)
	vvp -n $(SCAN_DIR)/shift.vvp $(scan_lengths) | tee $(SCAN_DIR)/shift.log
	grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/shift.log

# The same bench on a copy of the netlist with one scan input tied low. It
# passes only when the bench reports the broken chain.
ddbp_tile-scan-shift-broken: $(scan_netlist) $(SCAN_DIR)/cells.v
	awk '/\.SI\(/ && ++count == 400 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' $(scan_netlist) > $(SCAN_DIR)/broken.v
	! cmp -s $(scan_netlist) $(SCAN_DIR)/broken.v
	iverilog -g2012 -o $(SCAN_DIR)/broken.vvp -s scan_shift_tb $(scan_sources) $(SCAN_DIR)/broken.v
	vvp -n $(SCAN_DIR)/broken.vvp $(scan_lengths) | tee $(SCAN_DIR)/broken.log
	grep -q "SCAN SHIFT FAIL" $(SCAN_DIR)/broken.log

# TOP SCAN SHIFT
# The top's placed netlist with the tile netlist above in every slot. Each
# chain is the top segment that the top's stitching step logged followed by
# one tile chain.
TOP_SCAN_STAGE ?= 3_place
TOP_SCAN_DIR ?= $(call results,ddbp)
TOP_SCAN_LOG ?= build/ddbp/logs/asap7/ddbp/$(or $(FLOW_VARIANT),base)/3_3_place_gp.log
top_scan_netlist := $(SCAN_DIR)/ddbp_$(notdir $(TOP_SCAN_DIR))_$(TOP_SCAN_STAGE).v
top_scan_lengths = $(call chain_lengths,top_length,0960,$(TOP_SCAN_LOG)) \
	$(call chain_lengths,tile_length,0940,$(SCAN_TILE_LOG))
top_scan_sources := tests/scan_shift/ddbp_scan_shift_tb.sv $(SCAN_DIR)/cells.v model/fakeregfile_128x64.sv $(scan_netlist)

.PHONY: ddbp-scan-shift ddbp-scan-shift-broken

$(top_scan_netlist): $(TOP_SCAN_DIR)/$(TOP_SCAN_STAGE).odb tests/scan_shift/netlist.tcl
	mkdir -p $(SCAN_DIR)
	ODB_FILE=$< NETLIST_FILE=$@ $(OPENROAD) -exit -no_init -threads 4 tests/scan_shift/netlist.tcl

ddbp-scan-shift: $(top_scan_netlist) $(scan_netlist) $(SCAN_DIR)/cells.v
	iverilog -g2012 -o $(SCAN_DIR)/top_shift.vvp -s ddbp_scan_shift_tb $(top_scan_sources) $(top_scan_netlist)
	vvp -n $(SCAN_DIR)/top_shift.vvp $(top_scan_lengths) | tee $(SCAN_DIR)/top_shift.log
	grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/top_shift.log

# The same bench with one scan input of the top tied low. It passes only when
# the bench reports the broken chain.
ddbp-scan-shift-broken: $(top_scan_netlist) $(scan_netlist) $(SCAN_DIR)/cells.v
	awk '/\.SI\(/ && ++count == 400 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' $(top_scan_netlist) > $(SCAN_DIR)/top_broken.v
	! cmp -s $(top_scan_netlist) $(SCAN_DIR)/top_broken.v
	iverilog -g2012 -o $(SCAN_DIR)/top_broken.vvp -s ddbp_scan_shift_tb $(top_scan_sources) $(SCAN_DIR)/top_broken.v
	vvp -n $(SCAN_DIR)/top_broken.vvp $(top_scan_lengths) | tee $(SCAN_DIR)/top_broken.log
	grep -q "SCAN SHIFT FAIL" $(SCAN_DIR)/top_broken.log
