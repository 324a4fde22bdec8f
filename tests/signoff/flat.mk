# FLAT TIMING
FLOW_HOME ?= /opt/orfs/flow
FLAT_TILE_OUT ?= build/signoff/ddbp_tile
FLAT_TOP_OUT ?= build/signoff/ddbp
FLAT_FUNC_SDC ?= constraints/ddbp_func.sdc
FLAT_SHIFT_SDC ?= constraints/ddbp_shift.sdc
FLAT_TIMING_DIR ?= build/flat_timing
FLAT_TIMEOUT ?= 3600
FLAT_FLOW_VARS ?= $(kit_updated)
FLAT_THREADS := 2

FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
flat_session_targets := $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))
flat_sdc = $(if $(filter func,$(1)),$(FLAT_FUNC_SDC),$(FLAT_SHIFT_SDC))
flat_spef = $(if $(filter slow,$(1)),SS,FF).spef
flat_libs = $(if $(filter slow,$(1)),SLOW,FAST)_LIB_FILES
flat_inputs = $(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC) \
	$(foreach out,$(FLAT_TILE_OUT) $(FLAT_TOP_OUT),$(out)/layout/final.v $(out)/parasitics/SS.spef $(out)/parasitics/FF.spef)

# The corner's libraries are those of the tile's flow configuration on the
# updated kit: its NLDM files for the tile's threshold voltages and the
# typical SRAM view.
.PHONY: check-flat-timing $(flat_session_targets)
$(flat_session_targets): flat-timing-%:
	@rm -rf $(FLAT_TIMING_DIR)/$* $(FLAT_TIMING_DIR)/$*.log
	@mkdir -p $(FLAT_TIMING_DIR)/$*
	@libs="$$(MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ddbp_tile/config.mk \
		WORK_HOME=$(CURDIR)/$(FLAT_TIMING_DIR)/flow $(FLAT_FLOW_VARS) print-$(call flat_libs,$(call flat_corner,$*)) \
		| sed -n 's/^$(call flat_libs,$(call flat_corner,$*)): //p')"; \
	start=$$(date +%s); \
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_SDC=$(call flat_sdc,$(call flat_mode,$*)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(call flat_spef,$(call flat_corner,$*)) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_OUT)/layout/final.v FLAT_TILE_SPEF=$(FLAT_TILE_OUT)/parasitics/$(call flat_spef,$(call flat_corner,$*)) \
	FLAT_WORK=$(FLAT_TIMING_DIR)/$* FLAT_LIBS="$$libs" \
	timeout --foreground $(FLAT_TIMEOUT) sta -no_splash -no_init -threads $(FLAT_THREADS) -exit tests/signoff/flat_timing.tcl \
		> $(FLAT_TIMING_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "sta exit $$status after $$(( $$(date +%s) - start )) s" >> $(FLAT_TIMING_DIR)/$*.log; \
	exit $$status

# The four sessions run side by side. Each log must hold its result line,
# which is judged here again rather than by the script's verdict alone.
check-flat-timing:
	@missing=0; \
	for file in $(flat_inputs); do \
		[ -f $$file ] || { echo "missing input $$file"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j4 $(flat_session_targets); \
	status=$$?; \
	failed=0; \
	for session in $(FLAT_SESSIONS); do \
		log=$(FLAT_TIMING_DIR)/$$session.log; \
		line=$$(grep -E '^flat [a-z]+ [a-z]+: setup -?[0-9.]+ ps at [^ ]+, hold -?[0-9.]+ ps at [^ ]+, unannotated [0-9]+ top [0-9]+ tile: (PASS|FAIL)$$' $$log 2>/dev/null); \
		took=$$(sed -n 's/^sta exit [0-9]* after \([0-9]*\) s$$/\1 s/p' $$log 2>/dev/null); \
		if [ -z "$$line" ]; then \
			echo "$$session: no result line in $$log"; \
			tail -n 3 $$log 2>/dev/null; \
			failed=1; \
			continue; \
		fi; \
		echo "$$line ($$took)"; \
		echo "$$line" | awk '{ setup = $$5; hold = $$10; top = $$15; tile = $$17; \
			exit !(setup >= 0 && hold >= 0 && top == 0 && tile == 0 && $$NF == "PASS") }' || failed=1; \
	done; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# SETUP MARGIN
# The top's worst setup slack at SS in func on registers, tile pins and ports,
# and on the paths through the lockup latches into the tiles. The latches'
# own D pins borrow and read zero, so they are left out. A report, not a
# check: it fails only when it cannot give both figures.
SETUP_MARGIN_LOG ?= build/setup_margin.log
SETUP_MARGIN_CONFIG ?= flow/ddbp/config.mk

.PHONY: report-setup-margin
report-setup-margin:
	@mkdir -p $(dir $(SETUP_MARGIN_LOG))
	@libs="$$(MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SETUP_MARGIN_CONFIG) \
		WORK_HOME=$(CURDIR)/$(FLAT_TIMING_DIR)/flow $(FLAT_FLOW_VARS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	MARGIN_NETLIST=$(FLAT_TOP_OUT)/layout/final.v MARGIN_SPEF=$(FLAT_TOP_OUT)/parasitics/SS.spef MARGIN_SDC=$(FLAT_FUNC_SDC) \
	MARGIN_LIBS="$$libs" sta -no_splash -no_init -threads $(FLAT_THREADS) -exit tests/signoff/setup_margin.tcl \
		> $(SETUP_MARGIN_LOG) 2>&1; \
	status=$$?; \
	grep '^setup margin: ' $(SETUP_MARGIN_LOG); \
	[ $$status -eq 0 ] && [ $$(grep -c '^setup margin: \(registers\|latches into tiles\) -\?[0-9.]* ps at ' $(SETUP_MARGIN_LOG)) -eq 2 ]
