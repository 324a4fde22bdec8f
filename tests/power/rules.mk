# PORT SHARE
# The locked bench's workload on the RTL, with a monitor bound to every SRAM
# wrapper. The kit's clock gate has no simulation model in the RTL's file
# list, so the bench gets a behavioural one of its own.
PORT_SHARE_DIR := build/port_share
SRAM_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
bench_sources := $(shell python3 -c 'import json; design = json.load(open("designs/ddbp.json")); \
	print(" ".join(design["files"] + ["model/fakeregfile_128x64.sv"] + design["bench"]["files"]))')
port_share_sources := $(bench_sources) tests/power/clock_gate_model.sv tests/power/port_share_monitor.sv

$(PORT_SHARE_DIR)/obj/bench: $(port_share_sources)
	mkdir -p $(PORT_SHARE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
		--Mdir $(PORT_SHARE_DIR)/obj --top-module ddbp_tb -o bench $(port_share_sources) > $(PORT_SHARE_DIR)/build.log 2>&1

.PHONY: port-share
port-share: $(PORT_SHARE_DIR)/obj/bench tests/power/port_share.py
	$(PORT_SHARE_DIR)/obj/bench +verilator+seed+1 +test=workload > $(PORT_SHARE_DIR)/run.log 2>&1 \
		|| { tail -20 $(PORT_SHARE_DIR)/run.log; exit 1; }
	python3 tests/power/port_share.py --log $(PORT_SHARE_DIR)/run.log --out tests/power/port_share.tsv \
		--liberty $(SRAM_LIBERTY)

# MACRO POWER
# Each macro's internal power in a sign-off power run against the port shares
# of the tile that the run simulates.
MACRO_POWER_RUN ?= build/signoff/ddbp_tile
MACRO_POWER_PERIOD ?=
macro_power = python3 tests/signoff/macro_power.py --power $(1)/power/instances.tsv \
	--shares tests/power/port_share.tsv --liberty $(SRAM_LIBERTY)$(if $(MACRO_POWER_PERIOD), --period-ns $(MACRO_POWER_PERIOD))

.PHONY: check-macro-power check-macro-power-broken
check-macro-power:
	$(call macro_power,$(MACRO_POWER_RUN))

# The tile's final database with one gate held open and another macro's clock
# pin taken off its gate, in the variant broken_gates. The power check must
# fail on exactly those two macros and pass the other four. The variant has no
# GDS, which a run of the power check alone does not read.
MACRO_POWER_LEVEL ?= ddbp_tile
broken_gates_tile := build/$(MACRO_POWER_LEVEL)/results/asap7/$(MACRO_POWER_LEVEL)/broken_gates
BROKEN_GATES_RUN := build/signoff/$(MACRO_POWER_LEVEL)_broken_gates

$(broken_gates_tile)/6_final.odb: $(call results,$(MACRO_POWER_LEVEL))/6_final.odb tests/power/break_gates.tcl
	mkdir -p $(@D)
	ODB_IN=$< ODB_OUT=$@.part $(OPENROAD) -no_init -exit -threads 1 tests/power/break_gates.tcl > $(@D)/break_gates.log 2>&1 \
		|| { cat $(@D)/break_gates.log; exit 1; }
	cat $(@D)/break_gates.log
	mv $@.part $@

# A power check that fails its own bars still writes the report judged here,
# so only a run that could not start (exit 2) stops the target.
check-macro-power-broken: $(broken_gates_tile)/6_final.odb
	signoff run signoff/$(MACRO_POWER_LEVEL).toml --only power -D tile_variant=broken_gates -j 4 --out $(BROKEN_GATES_RUN); \
		[ $$? -le 1 ]
	$(call macro_power,$(BROKEN_GATES_RUN)) > $(BROKEN_GATES_RUN)/macro_power.log; \
		status=$$?; cat $(BROKEN_GATES_RUN)/macro_power.log; [ $$status -ne 0 ]
	sed -n 's/^BROKEN \([^ ]*\) .*/\1/p' $(broken_gates_tile)/break_gates.log | sort > $(BROKEN_GATES_RUN)/broken.txt
	sed -n 's/^FAIL \([^ ]*\) internal .*/\1/p' $(BROKEN_GATES_RUN)/macro_power.log | sort > $(BROKEN_GATES_RUN)/failed.txt
	[ $$(wc -l < $(BROKEN_GATES_RUN)/broken.txt) -eq 2 ]
	diff $(BROKEN_GATES_RUN)/broken.txt $(BROKEN_GATES_RUN)/failed.txt
	[ $$(grep -c '^PASS ' $(BROKEN_GATES_RUN)/macro_power.log) -eq 4 ]
	[ $$(grep -c '^FAIL ' $(BROKEN_GATES_RUN)/macro_power.log) -eq 2 ]
