# KIT ECO
# The kit update on the closed levels, as the ECO variant kit: the tile from
# its closed base database, the top from its closing ECO. Every session reads
# the updated Liberty and RC files from KIT_DIR in place of the installed
# ones. The final report's own load reads LAYER_PARASITICS_FILE, not
# SET_RC_TCL, so both are set.
kit_flow = $(kit_updated) LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl
kit_start_ddbp_tile := $(call eco_results,ddbp_tile,base)/6_final.odb
kit_start_ddbp := $(call eco_results,ddbp,eco)/6_final.odb

# Every banned XOR2 and XNOR2 takes the x2 of its own flavour. The x2 is 0.594
# um wide against 0.648 for the x1, so it stays on the x1's site, and the
# SLVT share does not move. Any other banned cell stops the ECO (FLW-0993),
# since the flow's DONT_USE_CELLS has kept every xp drive out from synthesis.
KIT_SWAPS := $(foreach function,XOR2 XNOR2,$(foreach flavour,L R SL,\
	$(function)x1_ASAP7_75t_$(flavour) $(function)x2_ASAP7_75t_$(flavour)))

$(KIT_DIR)/update.log:
	$(MAKE) --no-print-directory kit-update

# TILE VIEWS
# The top's kit ECO and sign-off time the tiles by views of the ECO'd tile,
# written like the closed tile's, one corner a session, on the updated kit.
KIT_VIEWS_DIR := $(CURDIR)/build/views-kit
KIT_TILE_VIEWS := $(KIT_VIEWS_DIR)/ddbp_tile.lef $(KIT_VIEWS_DIR)/ddbp_tile_srams.txt $(KIT_VIEWS_DIR)/ddbp_tile.gds \
	$(foreach corner,slow typical fast,$(KIT_VIEWS_DIR)/ddbp_tile_$(corner).lib)
kit_tile := $(call eco_results,ddbp_tile,kit)/6_final

kit_view_rule = $(call orfs,ddbp_tile) $(kit_flow) WORK_HOME=$(KIT_VIEWS_DIR) \
	VIEW_SOURCE=$(CURDIR)/$(kit_tile).odb VIEW_OUT=$(KIT_VIEWS_DIR) \
	VIEW_SDC=$(CURDIR)/flow/ddbp_tile/views.sdc VIEW_EXTRA_TCL=$(CURDIR)/flow/ddbp_tile/srams.tcl \
	RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 4'

.PHONY: ddbp_tile-kit-views
ddbp_tile-kit-views: $(KIT_TILE_VIEWS)

$(KIT_VIEWS_DIR)/ddbp_tile_slow.lib $(KIT_VIEWS_DIR)/ddbp_tile.lef $(KIT_VIEWS_DIR)/ddbp_tile_srams.txt &: $(kit_tile).odb flow/lib/views.tcl flow/ddbp_tile/views.sdc flow/ddbp_tile/srams.tcl
	$(kit_view_rule) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow run

$(KIT_VIEWS_DIR)/ddbp_tile_typical.lib $(KIT_VIEWS_DIR)/ddbp_tile_fast.lib: $(KIT_VIEWS_DIR)/ddbp_tile_%.lib: $(kit_tile).odb flow/lib/views.tcl flow/ddbp_tile/views.sdc flow/ddbp_tile/srams.tcl
	$(kit_view_rule) VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$* run

$(KIT_VIEWS_DIR)/ddbp_tile.gds: $(kit_tile).gds
	mkdir -p $(@D)
	cp $< $@

# STAGES
eco_settings_kit_ddbp_tile = $(kit_flow) ECO_SWAPS='$(KIT_SWAPS)'
eco_settings_kit_ddbp = $(kit_flow) ECO_SWAPS='$(KIT_SWAPS)' VIEWS_DIR=$(KIT_VIEWS_DIR)
eco_inputs_kit_ddbp_tile := $(KIT_DIR)/update.log
eco_inputs_kit_ddbp := $(KIT_DIR)/update.log $(KIT_TILE_VIEWS)

$(foreach design,$(DESIGNS),$(eval $(call eco_rules,$(design),kit,$(kit_start_$(design)),$(design)-kit-eco)))

# BANNED CELLS AND SIGN-OFF
# Each level's kit database must hold no banned instance, and has its own
# sign-off configuration on the updated kit. The top's levels check reads the
# tile's run from build/signoff/ddbp_tile_kit, so the tile goes first.
KIT_SIGNOFF_CORES ?= 6

.PHONY: ddbp_tile-kit-banned ddbp-kit-banned signoff-ddbp_tile-kit signoff-ddbp-kit signoff-kit
ddbp_tile-kit-banned: $(kit_tile).odb
	$(MAKE) --no-print-directory check-banned BANNED_TILE=$< BANNED_TOP=

ddbp-kit-banned: $(call eco_results,ddbp,kit)/6_final.odb
	$(MAKE) --no-print-directory check-banned BANNED_TILE= BANNED_TOP=$<

signoff-ddbp_tile-kit: $(kit_tile).odb $(kit_tile).gds
	signoff run signoff/ddbp_tile_kit.toml $(SIGNOFF_MODE) -j $(KIT_SIGNOFF_CORES) --out build/signoff/ddbp_tile_kit

signoff-ddbp-kit: $(call eco_results,ddbp,kit)/6_final.odb $(call eco_results,ddbp,kit)/6_final.gds $(KIT_TILE_VIEWS)
	signoff run signoff/ddbp_kit.toml $(SIGNOFF_MODE) -j $(KIT_SIGNOFF_CORES) --out build/signoff/ddbp_kit

# OWN CHECKS ON THE KIT LEVELS
# The SLVT share, the IR sum and flat timing again, on the ECO'd databases and
# their sign-off runs, with the updated Liberty.
.PHONY: check-kit-slvt check-kit-ir-sum check-kit-flat-timing
check-kit-slvt: $(kit_tile).odb $(call eco_results,ddbp,kit)/6_final.odb
	$(odb_python) tests/signoff/slvt_share.py --tile $(kit_tile).odb --top $(call eco_results,ddbp,kit)/6_final.odb

check-kit-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum IR_TILE_RUN=build/signoff/ddbp_tile_kit IR_TOP_RUN=build/signoff/ddbp_kit

check-kit-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TILE_OUT=build/signoff/ddbp_tile_kit FLAT_TOP_OUT=build/signoff/ddbp_kit \
		FLAT_TIMING_DIR=build/flat_timing_kit FLAT_FLOW_VARS='$(kit_updated)'

# The scan chains and the four-state check on the ECO'd netlists
kit_netlists = SCAN_DIR=build/scan_shift_kit SCAN_STAGE=6_final SCAN_TILE_ODB=$(kit_tile).odb \
	TOP_SCAN_DIR=$(call eco_results,ddbp,kit) TOP_SCAN_STAGE=6_final \
	XSIM_DIR=build/xsim_kit XSIM_TILE_ODB=$(kit_tile).odb XSIM_TOP_ODB=$(call eco_results,ddbp,kit)/6_final.odb

.PHONY: check-kit-scan-shift check-kit-four-state
check-kit-scan-shift:
	$(MAKE) --no-print-directory ddbp_tile-scan-shift ddbp-scan-shift $(kit_netlists)

check-kit-four-state:
	$(MAKE) --no-print-directory check-four-state $(kit_netlists)

# The kit steps of make signoff alone, from the closed levels. A failing step
# does not stop the others, and the target fails at the end if any did.
signoff-kit:
	STEPS_LOG_DIR=$(SIGNOFF_LOGS)/kit tests/steps.sh "$(KIT_TILE_STEPS) $(KIT_TOP_STEPS)"
