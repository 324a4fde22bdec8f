# STAGES
# The checks read the final databases. Earlier stages can stand in until the
# flow reaches them, for example CHECK_TILE_STAGE=4_cts CHECK_TOP_STAGE=3_place.
CHECK_TILE_STAGE ?= 6_final
CHECK_TOP_STAGE ?= 6_final
CHECK_TOP_DIR ?= $(call results,ddbp)
CHECK_TILE_DIR ?= $(call results,ddbp_tile)
CHECK_TOP_BASE_DIR ?= $(call results,ddbp)
IR_TILE_RUN ?= build/signoff/ddbp_tile
IR_TOP_RUN ?= build/signoff/ddbp

# TARGETS
odb_python = $(OPENROAD) -python -no_init -no_splash -exit -threads 1

.PHONY: check-slvt check-floorplan-targets check-ir-sum power-sources
check-slvt:
	$(odb_python) tests/signoff/slvt_share.py \
		--tile $(CHECK_TILE_DIR)/$(CHECK_TILE_STAGE).odb \
		--top $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb

check-floorplan-targets:
	$(odb_python) tests/signoff/floorplan_targets.py \
		--tile-synth $(CHECK_TILE_DIR)/1_synth.odb \
		--tile $(CHECK_TILE_DIR)/2_floorplan.odb \
		--top $(CHECK_TOP_BASE_DIR)/2_floorplan.odb

check-ir-sum:
	python3 tests/signoff/ir_sum.py --tile $(IR_TILE_RUN) --top $(IR_TOP_RUN)

# The top's straps over the tiles and on M9 exist from its floorplan on.
power-sources:
	$(odb_python) tests/signoff/power_sources.py \
		--top $(call results,ddbp)/2_floorplan.odb \
		--tile $(call results,ddbp_tile)/2_floorplan.odb \
		--setup flow/ddbp/setup.tcl \
		--tile-out signoff/ddbp_tile.power.toml \
		--top-out signoff/ddbp.power.toml

# BANNED CELLS
# The kit update's ban (flow/kit/ban.py) on each level's final database. Point
# the variables at the ECO'd databases, or at final netlists (.v), to check those.
BANNED_TILE ?= $(CHECK_TILE_DIR)/$(CHECK_TILE_STAGE).odb
BANNED_TOP ?= $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb

.PHONY: check-banned
check-banned:
	$(odb_python) tests/signoff/banned_cells.py $(BANNED_TILE) $(BANNED_TOP)
