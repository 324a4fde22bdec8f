FLOW_HOME ?= /opt/orfs/flow
# The level configurations find the platform through it.
export FLOW_HOME
OPENROAD ?= openroad
DESIGNS := ddbp_tile ddbp

# The platform assigns DONT_USE_CELLS outright, so an addition only holds from
# the command line. DFFHQx4 is kept out so that flops stay in the DFFHQN family,
# and the LVT lockup latches of the top's chains stay as they are placed. The
# updated kit bans XOR2 and XNOR2 below x2, and its Liberty marks them
# dont_use as well.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DFFHQx4* XOR2x1_ASAP7* XNOR2x1_ASAP7*

# UPDATED KIT
# Every session of both levels reads the updated kit (flow/kit.mk) in place of
# the installed one, from synthesis on.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(kit_flow)

results = build/$(1)/results/asap7/$(1)/$(or $(FLOW_VARIANT),base)
# The closed database of each level: the tile as routed, the top after its
# closing ECO (flow/eco.mk)
closed = build/$(1)/results/asap7/$(1)/$(if $(filter ddbp ddbp_1g,$(1)),eco,base)

.PHONY: all $(DESIGNS)
all: $(DESIGNS)

define design_rules
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-image $(1)-clean
$(1): $(1)-check $(1)-image

$(1)-synth $(1)-floorplan $(1)-place: $(KIT_DIR)/update.log
	$$(call orfs,$(1)) $$(patsubst $(1)-%,%,$$@)

# The ORFS run target pipes through tee: pipefail keeps the script's exit status.
# The top's outline, pin and strap checks stop its own floorplan stage instead.
$(1)-check: $(1)-place
	$(if $(filter ddbp_tile%,$(1)),$$(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/tests/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
		OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 4' run,true)

$(1)-image: $(1)-place
	ODB_FILE=$$(call results,$(1))/3_place.odb IMAGE_FILE=build/$(1)/$(1)_place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit -no_init -threads 4 flow/lib/image.tcl

$(1)-clean:
	rm -rf build/$(1)

# Any other ORFS target, for example ddbp_tile-gui_place or ddbp_tile-print-CORE_AREA
$(1)-%: $(KIT_DIR)/update.log
	$$(call orfs,$(1)) $$*
endef

include flow/kit.mk
$(foreach design,$(DESIGNS),$(eval $(call design_rules,$(design))))

include flow/ddbp/rules.mk
include flow/ddbp_tile/rules.mk
include flow/ir.mk
include flow/integration.mk
include flow/eco.mk
include flow/metal.mk
include flow/grade.mk
# The hand-off reads the closed databases.
include flow/handoff.mk
include tests/signoff/rules.mk
include tests/spares/rules.mk
include tests/spares/grade.mk
include tests/signoff/flat.mk
include tests/power/rules.mk
include tests/signoff/sram_skew.mk
include tests/xsim/rules.mk

# MODEL
MODEL_DIR := build/model
.PHONY: model-check
model-check:
	mkdir -p $(MODEL_DIR)
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal --Mdir $(MODEL_DIR)/obj \
		--top-module model_geometry_tb rtl/ddbp_pkg.sv model/ddbp_model_pkg.sv tests/model_geometry_tb.sv
	$(MODEL_DIR)/obj/Vmodel_geometry_tb

# SIGN-OFF
# Each partial run gets its own folder, since a run empties the one it writes.
SIGNOFF_CORES ?= 6
tile_place_odb := $(call results,ddbp_tile)/3_place.odb
top_synth_netlist := $(call results,ddbp)/1_2_yosys.v

.PHONY: signoff-function-ddbp signoff-function-ddbp_tile signoff-function-ddbp_metal early-ddbp_tile early-ddbp
signoff-function-ddbp:
	signoff run signoff/ddbp.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/function.ddbp

signoff-function-ddbp_tile:
	signoff run signoff/ddbp_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/function.ddbp_tile

# Release 1.3's bench on its patched copy of the RTL
signoff-function-ddbp_metal: metal-source
	signoff run signoff/ddbp_metal.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/function.ddbp_metal

early-ddbp_tile: ddbp_tile-check
	signoff run signoff/ddbp_tile.toml --early $(tile_place_odb) -j 4 --out build/signoff/early.ddbp_tile

early-ddbp: ddbp-synth
	signoff run signoff/ddbp.toml --early $(top_synth_netlist) -j 4 --out build/signoff/early.ddbp

# FULL SIGN-OFF
# Both levels from a clean checkout to GDS, then the command at each level and
# the project's own checks. A failing step does not stop the others, and the
# target fails at the end if any did. The tile's run must be whole and in its
# default folder, since the top's levels check reads it there.
# SIGNOFF_MODE=--release applies the release bars at every level: nothing
# may be open, and each figure must match the one recorded in runs/signoff.csv.
SIGNOFF_MODE ?= --record
signoff_run = signoff run signoff/$(1).toml $(SIGNOFF_MODE) -j $(SIGNOFF_CORES)
SIGNOFF_LOGS := build/signoff-logs

# The project's own checks on the final databases. The IR sum and flat timing
# read both levels' runs, so they follow the top's, and the SRAM power check
# reads the tile's.
OWN_CHECKS := check-slvt check-floorplan-targets check-banned check-spares check-spares-broken \
	check-spare-reach check-spare-reach-broken \
	check-four-state check-four-state-broken \
	ddbp_tile-scan-shift ddbp_tile-scan-shift-broken ddbp-scan-shift ddbp-scan-shift-broken
final_stages := SCAN_STAGE=6_final TOP_SCAN_STAGE=6_final \
	TOP_SCAN_DIR=$(call closed,ddbp) CHECK_TOP_DIR=$(call closed,ddbp) XSIM_TOP_ODB=$(call closed,ddbp)/6_final.odb

# The same checks on the top of release 1.3, changed in metal, with its own
# sign-off run and folders, and those of the metal change itself
METAL_OWN_CHECKS := $(OWN_CHECKS) metal-base-broken metal-record
metal_stages := SCAN_STAGE=6_final TOP_SCAN_STAGE=6_final TOP_SCAN_DIR=$(METAL_RESULTS) \
	CHECK_TOP_DIR=$(METAL_RESULTS) XSIM_TOP_ODB=$(METAL_RESULTS)/6_final.odb XSIM_DIR=$(METAL_DIR)/xsim \
	SPARES_ECO=$(METAL_RECORD) IR_TOP_RUN=build/signoff/ddbp_metal \
	FLAT_TOP_OUT=build/signoff/ddbp_metal FLAT_TIMING_DIR=$(METAL_DIR)/flat_timing

.PHONY: signoff signoff-1.3 signoff-ddbp_tile signoff-ddbp signoff-ddbp_metal
signoff-ddbp_tile: $(call results,ddbp_tile)/6_final.odb
	$(call signoff_run,ddbp_tile)

# The sign-off runs on the ECO's result even where the ECO's own checks
# stopped it, so that the misses are judged and recorded.
signoff-ddbp: $(call closed,ddbp)/6_final.gds
	$(call signoff_run,ddbp)

signoff-ddbp_metal: $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory metal-source
	$(call signoff_run,ddbp_metal)

TILE_STEPS := signoff-ddbp_tile check-macro-power sram-skew check-macro-power-broken

# Release 1.4 is the 1 GHz grade (flow/grade.mk).
signoff: signoff-1g

# Release 1.3, the 900 MHz grade: the tile and 1.2's top are built and judged
# as 1.2 had them, and the top changed in metal is built from 1.2's and
# judged with every own check. The 1.2 top's sign-off runs beside the metal
# change.
signoff-1.3:
	$(MAKE) ddbp_tile-finish
	STEPS_LOG_DIR=$(SIGNOFF_LOGS)/levels tests/steps.sh "$(TILE_STEPS)" "ddbp-finish ddbp-eco"; \
	levels=$$?; \
	$(metal_stages) STEPS_LOG_DIR=$(SIGNOFF_LOGS)/top tests/steps.sh "signoff-ddbp $(METAL_OWN_CHECKS)" \
		"metal-synth metal-cones ddbp-metal signoff-ddbp_metal check-ir-sum check-flat-timing report-setup-margin handoff pin-order"; \
	top=$$?; \
	[ $$levels -eq 0 ] && [ $$top -eq 0 ]

# Release: the same runs with the release bars. The release of 1.4 does not
# build the 900 MHz levels, whose release stands on 1.3's run.
.PHONY: release release-1.3
release:
	$(MAKE) signoff-1g SIGNOFF_MODE=--release

release-1.3:
	$(MAKE) signoff-1.3 SIGNOFF_MODE=--release

# CI
# Function checks and the flow run side by side, about fourteen cores in all,
# and the same for the 1 GHz grade. Coverage and mutants are measured on the
# RTL that ships, the patched copy, through the grade's two levels; the
# other function checks run the bench alone.
# The top is placed against the views of the placed tile, so that CI does not
# route the tile. The updated kit is written first, since both the flow and
# the sign-off configurations read it.
.PHONY: ci
ci: $(KIT_DIR)/update.log
	TILE_VIEW_STAGE=3_place GRADE_VIEW_STAGE=3_place tests/steps.sh \
		"model-check signoff-function-ddbp_tile_1g signoff-function-ddbp signoff-function-ddbp_tile signoff-function-ddbp_metal check-stage-inputs check-stage-inputs-broken" \
		"early-ddbp_tile early-ddbp ddbp-floorplan" \
		"signoff-function-ddbp_1g early-ddbp_tile_1g early-ddbp_1g"

# PICTURES
# The committed pictures in doc/images are these, scaled down for the README.
.PHONY: doc-images
# The routed pictures are the flow's own final report images of the closed
# databases.
final_image = build/$(1)/reports/asap7/$(1)/$(notdir $(call closed,$(1)))/final_all.webp.png

doc-images: ddbp_tile-image ddbp-picture metal-picture
	convert build/ddbp_tile/ddbp_tile_place.png -resize 400x -colors 64 doc/images/ddbp_tile_place.png
	convert build/ddbp/ddbp_place_cells.png -resize 600x -colors 64 doc/images/ddbp_place.png
	convert $(call final_image,ddbp_tile) -resize 400x -colors 64 doc/images/ddbp_tile_route.png
	convert $(call final_image,ddbp) -resize 600x -colors 64 doc/images/ddbp_route.png
	convert $(METAL_DIR)/metal_change.png -resize 450x -colors 64 doc/images/ddbp_metal.png
