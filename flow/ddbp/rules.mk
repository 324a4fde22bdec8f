# TILE VIEWS
# The top is placed against the placed tile for now, and against the routed
# one once it exists (TILE_VIEW_STAGE = 6_final).
TILE_VIEW_STAGE ?= 3_place
VIEWS_DIR := $(CURDIR)/build/views
TILE_VIEWS := $(VIEWS_DIR)/ddbp_tile.lef $(VIEWS_DIR)/ddbp_tile_srams.txt $(foreach corner,slow typical fast,$(VIEWS_DIR)/ddbp_tile_$(corner).lib)

view_rule = $(call orfs,ddbp_tile) WORK_HOME=$(VIEWS_DIR) \
	VIEW_SOURCE=$(CURDIR)/$(call results,ddbp_tile)/$(TILE_VIEW_STAGE).odb VIEWS_DIR=$(VIEWS_DIR) \
	RUN_SCRIPT=$(CURDIR)/flow/ddbp_tile/views.tcl OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 4'

.PHONY: ddbp_tile-views
ddbp_tile-views: $(TILE_VIEWS)

$(VIEWS_DIR)/ddbp_tile_slow.lib $(VIEWS_DIR)/ddbp_tile.lef $(VIEWS_DIR)/ddbp_tile_srams.txt &: $(call results,ddbp_tile)/$(TILE_VIEW_STAGE).odb flow/ddbp_tile/views.tcl flow/ddbp_tile/views.sdc
	$(view_rule) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow run

$(VIEWS_DIR)/ddbp_tile_typical.lib $(VIEWS_DIR)/ddbp_tile_fast.lib: $(VIEWS_DIR)/ddbp_tile_%.lib: $(call results,ddbp_tile)/$(TILE_VIEW_STAGE).odb flow/ddbp_tile/views.tcl flow/ddbp_tile/views.sdc
	$(view_rule) VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$* run

$(call results,ddbp_tile)/$(TILE_VIEW_STAGE).odb:
	$(call orfs,ddbp_tile) $(CURDIR)/$@

# TOP
# Every stage of the top reads the tile's views.
ddbp-synth ddbp-floorplan ddbp-place: $(TILE_VIEWS)

# PICTURE
# The top's cells drawn over the tile outlines, at twice the width of the
# placement image
.PHONY: ddbp-picture
ddbp-picture: ddbp-place
	ODB_FILE=$(call results,ddbp)/3_place.odb IMAGE_FILE=build/ddbp/ddbp_place_cells.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit -no_init -threads 4 flow/ddbp/picture.tcl
