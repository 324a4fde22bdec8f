# FOUR-STATE RESET CHECK
# Both netlists are written from the odb of XSIM_STAGE. Until the top and the
# tile reach the same stage, each can be set on its own. XSIM_TILE_ODB and
# XSIM_TOP_ODB name databases of another variant, with a folder of their own.
XSIM_STAGE ?= 6_final
XSIM_TILE_STAGE ?= $(XSIM_STAGE)
XSIM_TOP_STAGE ?= $(XSIM_STAGE)
XSIM_TILE_ODB ?= $(call results,ddbp_tile)/$(XSIM_TILE_STAGE).odb
XSIM_TOP_ODB ?= $(call results,ddbp)/$(XSIM_TOP_STAGE).odb
XSIM_DIR ?= build/xsim
xsim_tile_netlist := $(XSIM_DIR)/ddbp_tile_$(XSIM_TILE_STAGE).v
xsim_top_netlist := $(XSIM_DIR)/ddbp_$(XSIM_TOP_STAGE).v
xsim_sources := tests/xsim/xsim_tb.sv $(XSIM_DIR)/cells.v model/fakeregfile_128x64.sv $(xsim_tile_netlist)

.PHONY: check-four-state check-four-state-broken

$(XSIM_DIR)/cells.v: tests/scan_shift/cell_models.py
	mkdir -p $(XSIM_DIR)
	python3 $< $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# The netlist is written under a temporary name, so that a failed run leaves
# no file that make would take as up to date.
$(xsim_tile_netlist): $(XSIM_TILE_ODB) tests/scan_shift/netlist.tcl
	mkdir -p $(XSIM_DIR)
	ODB_FILE=$< NETLIST_FILE=$@.part $(OPENROAD) -exit -no_init -threads 4 tests/scan_shift/netlist.tcl > $(@:.v=.log) 2>&1
	mv $@.part $@

$(xsim_top_netlist): $(XSIM_TOP_ODB) tests/scan_shift/netlist.tcl
	mkdir -p $(XSIM_DIR)
	ODB_FILE=$< NETLIST_FILE=$@.part $(OPENROAD) -exit -no_init -threads 4 tests/scan_shift/netlist.tcl > $(@:.v=.log) 2>&1
	mv $@.part $@

check-four-state: $(xsim_top_netlist) $(xsim_tile_netlist) $(XSIM_DIR)/cells.v
	iverilog -g2012 -o $(XSIM_DIR)/xsim.vvp -s xsim_tb $(xsim_sources) $(xsim_top_netlist)
	vvp -n $(XSIM_DIR)/xsim.vvp | tee $(XSIM_DIR)/xsim.log
	grep -q "^FOUR STATE PASS" $(XSIM_DIR)/xsim.log

# The same bench on a copy of the top netlist in which the registered lite
# reset no longer reaches the logic of s_axil_awready. It passes only when the
# bench reports that output unknown. A cut behind s_axil_bvalid would go
# unseen, because with s_axil_bready high that register clears itself.
check-four-state-broken: $(xsim_top_netlist) $(xsim_tile_netlist) $(XSIM_DIR)/cells.v
	rm -f $(XSIM_DIR)/broken.v
	python3 tests/xsim/cut_reset.py $(XSIM_DIR)/cells.v $(xsim_top_netlist) $(XSIM_DIR)/broken.v s_axil_awready s_axil_aresetn
	! cmp -s $(xsim_top_netlist) $(XSIM_DIR)/broken.v
	iverilog -g2012 -o $(XSIM_DIR)/broken.vvp -s xsim_tb $(xsim_sources) $(XSIM_DIR)/broken.v
	vvp -n $(XSIM_DIR)/broken.vvp | tee $(XSIM_DIR)/broken.log
	grep -q "^FOUR STATE FAIL" $(XSIM_DIR)/broken.log
	grep -q "^s_axil_awready  *control  unknown" $(XSIM_DIR)/broken.log
