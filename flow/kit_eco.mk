# KIT ECO
# The kit update on the closed levels, as the ECO variant kit: the tile from
# its closed base database, the top from its closing ECO. Every session reads
# the updated Liberty and RC files from KIT_DIR in place of the installed
# ones. The final report's own load reads LAYER_PARASITICS_FILE, not
# SET_RC_TCL, so both are set.
kit_flow = $(kit_updated) LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl
kit_start_ddbp_tile := $(call eco_results,ddbp_tile,base)/6_final.odb

# Every banned XOR2 and XNOR2 takes the x2 of its own flavour. The x2 is 0.594
# um wide against 0.648 for the x1, so it stays on the x1's site, and the
# SLVT share does not move. Any other banned cell stops the ECO (FLW-0993),
# since the flow's DONT_USE_CELLS has kept every xp drive out from synthesis.
KIT_SWAPS := $(foreach function,XOR2 XNOR2,$(foreach flavour,L R SL,\
	$(function)x1_ASAP7_75t_$(flavour) $(function)x2_ASAP7_75t_$(flavour)))

$(KIT_DIR)/update.log:
	$(MAKE) --no-print-directory kit-update

# STAGES
eco_settings_kit_ddbp_tile = $(kit_flow) ECO_SWAPS='$(KIT_SWAPS)'
eco_inputs_kit_ddbp_tile := $(KIT_DIR)/update.log

$(eval $(call eco_rules,ddbp_tile,kit,$(kit_start_ddbp_tile),ddbp_tile-kit-eco))

# BANNED CELLS
kit_tile := $(call eco_results,ddbp_tile,kit)/6_final

.PHONY: ddbp_tile-kit-banned
ddbp_tile-kit-banned: $(kit_tile).odb
	$(MAKE) --no-print-directory check-banned BANNED_TILE=$< BANNED_TOP=
