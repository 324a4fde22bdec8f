# HAND-OFF VIEWS
# Each level gets its database, GDS, abstract LEF, Liberty for each corner,
# netlist, SPEF for each corner and sign-off SDC for each mode, in
# build/handoff/LEVEL, all on the updated kit. The tile's timing views are the
# ones that the top was built with. The top's are written the same way, one
# corner a session, with the tiles as their own views.
#
# The kit's extraction rules hold one RC corner, so each level's SPEF is one
# extraction, written under the name of each corner.
HANDOFF_DIR := $(CURDIR)/build/handoff
CORNERS_ALL := slow typical fast
HANDOFF_MODES := func shift

# variant: its source folder, output folder, flow settings, the tile views
# that the top reads and the name of its targets. Release 1.3 is the top
# changed in metal (flow/metal.mk) over 1.2's tile, in build/handoff; the
# views of 1.2's own top stay buildable, in build/handoff/1.2.
handoff_source_metal = $(if $(filter ddbp,$(1)),$(METAL_RESULTS),$(call closed,$(1)))
handoff_out_metal = $(HANDOFF_DIR)/$(1)
handoff_settings_metal =
handoff_views_metal = $(VIEWS_DIR)
handoff_tile_views_metal = $(TILE_VIEWS)
handoff_target_metal = handoff

handoff_source_closed = $(call closed,$(1))
handoff_out_closed = $(HANDOFF_DIR)/1.2/$(1)
handoff_settings_closed =
handoff_views_closed = $(VIEWS_DIR)
handoff_tile_views_closed = $(TILE_VIEWS)
handoff_target_closed = handoff-1.2
HANDOFF_VARIANTS := metal closed grade

# The flow level of a variant's cell, where it is not the cell's own name
handoff_flow = $(or $(handoff_flow_$(2)_$(1)),$(1))

handoff_files = $(foreach suffix,odb gds v,$(call handoff_out_$(2),$(1))/$(1).$(suffix)) \
	$(foreach corner,$(CORNERS_ALL),$(call handoff_out_$(2),$(1))/$(1)_$(corner).spef $(call handoff_out_$(2),$(1))/$(1)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_out_$(2),$(1))/$(1)_$(mode).sdc) \
	$(call handoff_out_$(2),$(1))/$(1).lef

.PHONY: $(foreach variant,$(HANDOFF_VARIANTS),$(handoff_target_$(variant)) \
	$(foreach level,$(DESIGNS),$(handoff_target_$(variant))-$(level)))
$(foreach variant,$(HANDOFF_VARIANTS),$(eval \
$(handoff_target_$(variant)): $(foreach level,$(DESIGNS),$(handoff_target_$(variant))-$(level))))

# level, variant
define handoff_level
$(call handoff_out_$(2),$(1))/$(1).%: $(call handoff_source_$(2),$(1))/6_final.%
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(CORNERS_ALL),
$(call handoff_out_$(2),$(1))/$(1)_$(corner).spef: $(call handoff_source_$(2),$(1))/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@
)

# The mode's constraints, written flat by OpenSTA with the port budgets
# resolved against the final tree
$(call handoff_out_$(2),$(1))/$(1)_%.sdc: constraints/$(call handoff_flow,$(1),$(2))_%.sdc $(call handoff_source_$(2),$(1))/6_final.odb \
		flow/lib/handoff_sdc.tcl $(if $(filter ddbp,$(1)),$(handoff_tile_views_$(2)))
	mkdir -p $$(@D)
	$$(call orfs,$(call handoff_flow,$(1),$(2))) $(handoff_settings_$(2)) VIEWS_DIR=$(handoff_views_$(2)) \
		WORK_HOME=$(HANDOFF_DIR)/work/$(2)_$(1) RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$* \
		HANDOFF_ODB=$(CURDIR)/$(call handoff_source_$(2),$(1))/6_final.odb \
		HANDOFF_SPEF=$(CURDIR)/$(call handoff_source_$(2),$(1))/6_final.spef \
		HANDOFF_MODE_SDC=$(CURDIR)/$$< HANDOFF_SDC=$$@ OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 2' run
endef
$(foreach level,$(DESIGNS),$(foreach variant,$(HANDOFF_VARIANTS),$(eval $(call handoff_level,$(level),$(variant)))))

# THE TILE
# Its abstract and timing views are the ones that the top read.
define handoff_tile
$(handoff_target_$(1))-ddbp_tile: $(call handoff_files,ddbp_tile,$(1))

$(call handoff_out_$(1),ddbp_tile)/ddbp_tile.lef: $(handoff_views_$(1))/ddbp_tile.lef
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(CORNERS_ALL),
$(call handoff_out_$(1),ddbp_tile)/ddbp_tile_$(corner).lib: $(handoff_views_$(1))/ddbp_tile_$(corner).lib
	mkdir -p $$(@D)
	cp $$< $$@
)
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(eval $(call handoff_tile,$(variant))))

# THE TOP
# Written from its final database, one corner a session
define handoff_top
$(handoff_target_$(1))-ddbp: $(call handoff_files,ddbp,$(1))

top_view_rule_$(1) = $(call orfs,$(call handoff_flow,ddbp,$(1))) $(handoff_settings_$(1)) VIEWS_DIR=$(handoff_views_$(1)) \
	WORK_HOME=$(HANDOFF_DIR)/work/$(1)_views \
	VIEW_SOURCE=$(CURDIR)/$(call handoff_source_$(1),ddbp)/6_final.odb VIEW_OUT=$(call handoff_out_$(1),ddbp) \
	VIEW_SDC=$(CURDIR)/flow/$(call handoff_flow,ddbp,$(1))/views.sdc \
	RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 4'

$(call handoff_out_$(1),ddbp)/ddbp.lef $(call handoff_out_$(1),ddbp)/ddbp_slow.lib &: $(call handoff_source_$(1),ddbp)/6_final.odb \
		flow/lib/views.tcl flow/$(call handoff_flow,ddbp,$(1))/views.sdc $(handoff_tile_views_$(1))
	$$(top_view_rule_$(1)) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow run

$(call handoff_out_$(1),ddbp)/ddbp_typical.lib $(call handoff_out_$(1),ddbp)/ddbp_fast.lib: $(call handoff_out_$(1),ddbp)/ddbp_%.lib: \
		$(call handoff_source_$(1),ddbp)/6_final.odb flow/lib/views.tcl flow/$(call handoff_flow,ddbp,$(1))/views.sdc $(handoff_tile_views_$(1))
	$$(top_view_rule_$(1)) VIEW_CORNER=$$* RUN_LOG_NAME_STEM=views_$$* run
endef
$(foreach variant,$(HANDOFF_VARIANTS),$(eval $(call handoff_top,$(variant))))
