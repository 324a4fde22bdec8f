# 1 GHZ SPARE CELLS
# The same checks and broken copies as check-spares and check-spares-broken,
# run again on the grade's folders with the output in build/spares_1g. The
# grade's top is synthesized from the RTL of the metal change, so its
# revision reads 0x02 from synthesis on. It has no metal record, and a record
# given on the command line is dropped here. Until the final databases exist,
# SPARES_1G_TILE_FINAL and SPARES_1G_TOP_FINAL can name 3_place.odb.
SPARES_1G_DIR := build/spares_1g
SPARES_1G_TILE_DIR ?= $(call results,ddbp_tile_1g)
SPARES_1G_TOP_DIR ?= $(call results,ddbp_1g)
SPARES_1G_TILE_FINAL ?= $(SPARES_1G_TILE_DIR)/6_final.odb
SPARES_1G_TOP_FINAL ?= build/ddbp_1g/results/asap7/ddbp_1g/eco/6_final.odb
SPARES_1G_REVISION := 0x02

spares_1g_settings = SPARES_DIR=$(SPARES_1G_DIR) \
	SPARES_TILE_DIR=$(SPARES_1G_TILE_DIR) SPARES_TOP_DIR=$(SPARES_1G_TOP_DIR) \
	SPARES_TILE_FINAL=$(SPARES_1G_TILE_FINAL) SPARES_TOP_FINAL=$(SPARES_1G_TOP_FINAL) \
	SPARES_REVISION=$(SPARES_1G_REVISION) SPARES_ECO=

.PHONY: check-spares-1g check-spares-1g-broken check-spare-reach-1g check-spare-reach-1g-broken
check-spares-1g:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares $(spares_1g_settings)

check-spares-1g-broken:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-broken $(spares_1g_settings)

check-spare-reach-1g:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spare-reach $(spares_1g_settings)

check-spare-reach-1g-broken:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spare-reach-broken $(spares_1g_settings)
