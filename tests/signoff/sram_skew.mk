# SRAM CLOCK SKEW
FLOW_HOME ?= /opt/orfs/flow
SRAM_SKEW_RUN ?= build/signoff/ddbp_tile
SRAM_SKEW_DIR ?= build/sram_skew
SRAM_SKEW_SDC ?= constraints/ddbp_tile_func.sdc
SRAM_SKEW_FLOW_VARS ?= $(kit_updated)
SRAM_SKEW_TIMEOUT ?= 1800
SRAM_SKEW_THREADS := 2

SRAM_SKEW_CORNERS := SS FF
sram_skew_targets := $(addprefix sram-skew-,$(SRAM_SKEW_CORNERS))
sram_skew_libs = $(if $(filter SS,$(1)),SLOW,FAST)_LIB_FILES

# The corner's libraries come from the tile's flow configuration, as for
# flat timing. Each corner has its own session, because OpenSTA with several
# corners loaded gives the fast view slow delays.
.PHONY: sram-skew $(sram_skew_targets)
$(sram_skew_targets): sram-skew-%:
	@mkdir -p $(SRAM_SKEW_DIR)
	@rm -f $(SRAM_SKEW_DIR)/$*.tsv $(SRAM_SKEW_DIR)/$*.log
	@libs="$$(MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ddbp_tile/config.mk \
		WORK_HOME=$(CURDIR)/$(SRAM_SKEW_DIR)/flow $(SRAM_SKEW_FLOW_VARS) print-$(call sram_skew_libs,$*) \
		| sed -n 's/^$(call sram_skew_libs,$*): //p')"; \
	SRAM_SKEW_CORNER=$* SRAM_SKEW_NETLIST=$(SRAM_SKEW_RUN)/layout/final.v SRAM_SKEW_SPEF=$(SRAM_SKEW_RUN)/parasitics/$*.spef \
	SRAM_SKEW_SDC=$(SRAM_SKEW_SDC) SRAM_SKEW_TABLE=$(SRAM_SKEW_DIR)/$*.tsv SRAM_SKEW_LIBS="$$libs" \
	timeout --foreground $(SRAM_SKEW_TIMEOUT) sta -no_splash -no_init -threads $(SRAM_SKEW_THREADS) -exit tests/signoff/sram_skew.tcl \
		> $(SRAM_SKEW_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "sta exit $$status" >> $(SRAM_SKEW_DIR)/$*.log; \
	exit $$status

# Both corners run side by side. The tables are judged here again: each of
# the 12 SRAM clock pins (rclk and wclk of 6 macros) needs a register path.
sram-skew:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j2 $(sram_skew_targets); \
	status=$$?; \
	failed=0; \
	for corner in $(SRAM_SKEW_CORNERS); do \
		table=$(SRAM_SKEW_DIR)/$$corner.tsv; \
		log=$(SRAM_SKEW_DIR)/$$corner.log; \
		if ! grep -q "^sram skew $$corner: .*: PASS$$" $$log 2>/dev/null || [ ! -f $$table ]; then \
			echo "$$corner: no passing result in $$log"; \
			tail -n 3 $$log 2>/dev/null; \
			failed=1; \
			continue; \
		fi; \
		awk -F'\t' 'NR > 1 { paths[$$2 " " $$3] += $$9 } \
			END { for (pin in paths) { pins++; if (!paths[pin]) bad++ }; exit !(pins == 12 && bad == 0) }' $$table \
			|| { echo "$$corner: $$table lacks a register path or an SRAM clock pin"; failed=1; }; \
	done; \
	for corner in $(SRAM_SKEW_CORNERS); do \
		[ -f $(SRAM_SKEW_DIR)/$$corner.tsv ] || continue; \
		echo "$$corner (ps)"; \
		cut -f2-18 $(SRAM_SKEW_DIR)/$$corner.tsv | column -t; \
		echo; \
	done > $(SRAM_SKEW_DIR)/summary.txt; \
	cat $(SRAM_SKEW_DIR)/summary.txt; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]
