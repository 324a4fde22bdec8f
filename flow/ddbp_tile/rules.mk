# SCAN SHIFT
# The chains are simulated on the netlist of SCAN_STAGE, with the chain
# lengths that the stitching step logged.
SCAN_STAGE ?= 4_cts
SCAN_DIR := build/scan_shift
scan_netlist := $(SCAN_DIR)/ddbp_tile_$(SCAN_STAGE).v
scan_lengths = $$(sed -n 's/.*FLW-0940\] chain \([0-9]\): \([0-9]*\) flops.*/+length\1=\2/p' \
	build/ddbp_tile/logs/asap7/ddbp_tile/$(or $(FLOW_VARIANT),base)/3_3_place_gp.log)
scan_sources := tests/scan_shift/scan_shift_tb.sv $(SCAN_DIR)/cells.v model/fakeregfile_128x64.sv

.PHONY: ddbp_tile-scan-shift ddbp_tile-scan-shift-broken

$(SCAN_DIR)/cells.v: tests/scan_shift/cell_models.py
	mkdir -p $(SCAN_DIR)
	python3 $< $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

$(scan_netlist): $(call results,ddbp_tile)/$(SCAN_STAGE).odb tests/scan_shift/netlist.tcl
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
