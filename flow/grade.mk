# 1 GHZ GRADE
# Release 1.4 builds the block again at 1.0 GHz as levels of its own, from the
# RTL that the metal change synthesizes. Its settings, constraints and
# folders are its own, so that the 900 MHz levels build as before.
GRADE_LEVELS := ddbp_tile_1g ddbp_1g
$(foreach level,$(GRADE_LEVELS),$(eval $(call design_rules,$(level))))

# SOURCES
# Every stage reads release 1.3's patched copy of the RTL, which is written
# again first and changes only with its content. Two lanes of a build can
# ask for it at once, so each writes it under a lock.
.PHONY: grade-source
grade-source:
	mkdir -p $(METAL_DIR)
	flock $(METAL_DIR)/source.lock $(MAKE) --no-print-directory metal-source

$(foreach level,$(GRADE_LEVELS),$(foreach stage,synth floorplan place cts grt route finish,$(level)-$(stage))): grade-source
# TILE VIEWS
# The grade's top is built against the grade's routed tile, or an earlier
# stage while the tile is reworked (GRADE_VIEW_STAGE = 3_place).
GRADE_VIEW_STAGE ?= 6_final
GRADE_VIEWS_DIR := $(CURDIR)/build/views_1g
grade_tile_odb := $(call results,ddbp_tile_1g)/$(GRADE_VIEW_STAGE).odb
GRADE_VIEWS := $(GRADE_VIEWS_DIR)/ddbp_tile.lef $(GRADE_VIEWS_DIR)/ddbp_tile_srams.txt \
	$(foreach corner,slow typical fast,$(GRADE_VIEWS_DIR)/ddbp_tile_$(corner).lib) \
	$(if $(filter 6_final,$(GRADE_VIEW_STAGE)),$(GRADE_VIEWS_DIR)/ddbp_tile.gds)
grade_view_inputs := $(grade_tile_odb) flow/lib/views.tcl flow/ddbp_tile_1g/views.sdc flow/ddbp_tile/srams.tcl

grade_view_rule = $(call orfs,ddbp_tile_1g) WORK_HOME=$(GRADE_VIEWS_DIR) \
	VIEW_SOURCE=$(CURDIR)/$(grade_tile_odb) VIEW_OUT=$(GRADE_VIEWS_DIR) \
	VIEW_SDC=$(CURDIR)/flow/ddbp_tile_1g/views.sdc VIEW_EXTRA_TCL=$(CURDIR)/flow/ddbp_tile/srams.tcl \
	RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 4'

.PHONY: ddbp_tile_1g-views
ddbp_tile_1g-views: $(GRADE_VIEWS)

$(GRADE_VIEWS_DIR)/ddbp_tile_slow.lib $(GRADE_VIEWS_DIR)/ddbp_tile.lef $(GRADE_VIEWS_DIR)/ddbp_tile_srams.txt &: $(grade_view_inputs)
	$(grade_view_rule) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow run

$(GRADE_VIEWS_DIR)/ddbp_tile_typical.lib $(GRADE_VIEWS_DIR)/ddbp_tile_fast.lib: $(GRADE_VIEWS_DIR)/ddbp_tile_%.lib: $(grade_view_inputs)
	$(grade_view_rule) VIEW_CORNER=$* RUN_LOG_NAME_STEM=views_$* run

$(GRADE_VIEWS_DIR)/ddbp_tile.gds: $(call results,ddbp_tile_1g)/6_final.gds
	mkdir -p $(GRADE_VIEWS_DIR)
	cp $< $@

$(call final_files,ddbp_tile_1g) &: | grade-source
	$(call orfs,ddbp_tile_1g) finish

$(call final_files,ddbp_1g) &: $(GRADE_VIEWS) | grade-source
	$(call orfs,ddbp_1g) finish

ifneq ($(GRADE_VIEW_STAGE),6_final)
$(grade_tile_odb):
	$(call orfs,ddbp_tile_1g) $(CURDIR)/$@
endif

# TOP
ddbp_1g-synth ddbp_1g-floorplan ddbp_1g-place ddbp_1g-cts ddbp_1g-grt ddbp_1g-route ddbp_1g-finish: $(GRADE_VIEWS)

# UNIT PATHS
# The worst setup endpoints at SS of a stage's database, by unit. A 900 MHz
# database can be read too (UNIT_ODB), against the grade's constraints, and
# UNIT_TEST_PORTS_AT_CORE gives scan_en and test_mode that input budget
# against clk.
UNIT_STAGE ?= 3_place
UNIT_TEST_PORTS_AT_CORE ?= 0
tile_units := stepper *u_stepper.* merge *u_merge.* weight *u_weight.* accumulate *u_accumulate.* \
	rmw *u_rmw.* prefetch *u_prefetch.* overlap *u_overlap.*
top_units := drain u_drain.* intake u_intake.* geometry u_geometry.* sequencer u_sequencer.* \
	regfile u_axil.* arms arm_* tiles g_tile*
top_flights := upper 0 lower_left 1 lower_right 2
unit_run = $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/unit_paths.tcl RUN_LOG_NAME_STEM=unit_paths_$(UNIT_STAGE) \
	UNIT_ODB=$(CURDIR)/$(or $(UNIT_ODB),$(call results,$(1))/$(UNIT_STAGE).odb) UNIT_SDC=$(CURDIR)/$(2) \
	UNIT_PATTERNS='$(3)' UNIT_GROUPS='$(4)' UNIT_FLIGHTS='$(5)' UNIT_TEST_PORTS_AT_CORE=$(UNIT_TEST_PORTS_AT_CORE) OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 4' run

.PHONY: ddbp_tile_1g-unit-paths ddbp_1g-unit-paths
ddbp_tile_1g-unit-paths:
	$(call unit_run,ddbp_tile_1g,constraints/ddbp_tile_1g.sdc,$(tile_units),clk) | grep '^unit\|^worst\|^flights\|^  '

ddbp_1g-unit-paths:
	$(call unit_run,ddbp_1g,constraints/ddbp_1g.sdc,$(top_units),clk lite_clk,$(top_flights)) | grep '^unit\|^worst\|^flights\|^  '

# 900 MHZ STAGE INPUTS
# Every 900 MHz stage must read what it read in release 1.3's release run, so
# that that run stands for those levels.
STAGE_INPUTS_RECORD := runs/release-1.3-inputs.txt
STAGE_INPUTS_COPY := build/stage_inputs

.PHONY: check-stage-inputs check-stage-inputs-broken
check-stage-inputs:
	python3 flow/lib/stage_inputs.py --record $(STAGE_INPUTS_RECORD)

# The same check on a copy of the checkout with one line added to the tile's
# placement hook must fail. Every stage of a level reads its whole flow
# folder, since the configuration names each hook.
check-stage-inputs-broken:
	rm -rf $(STAGE_INPUTS_COPY)
	mkdir -p $(STAGE_INPUTS_COPY)
	git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(STAGE_INPUTS_COPY)
	cd $(STAGE_INPUTS_COPY) && git init -q && git add -A
	echo "report_design_area" >> $(STAGE_INPUTS_COPY)/flow/ddbp_tile/place.tcl
	if python3 flow/lib/stage_inputs.py --root $(STAGE_INPUTS_COPY) --record $(STAGE_INPUTS_RECORD) \
		> $(STAGE_INPUTS_COPY).log; then cat $(STAGE_INPUTS_COPY).log; echo "FAIL a changed input passed"; exit 1; fi
	grep '^FAIL\|^stage inputs' $(STAGE_INPUTS_COPY).log
	grep -q '^FAIL ddbp_tile-place ' $(STAGE_INPUTS_COPY).log
	rm -rf $(STAGE_INPUTS_COPY)

# CLOSING ECO
# The grade's top is repaired on its final database as 1.3's is, with the
# same margins (flow/eco.mk).
ECO_SLEW_MARGIN_ddbp_1g := $(ECO_SLEW_MARGIN_ddbp)
ECO_HOLD_MARGIN_ddbp_1g := $(ECO_HOLD_MARGIN_ddbp)
$(eval $(call eco_rules,ddbp_1g,eco,$(call results,ddbp_1g)/6_final.odb,ddbp_1g-eco))

# SIGN-OFF
.PHONY: signoff-ddbp_tile_1g signoff-ddbp_1g signoff-function-ddbp_tile_1g signoff-function-ddbp_1g
signoff-ddbp_tile_1g: $(call results,ddbp_tile_1g)/6_final.odb
	$(MAKE) --no-print-directory grade-source
	$(call signoff_run,ddbp_tile_1g)

signoff-ddbp_1g: $(call closed,ddbp_1g)/6_final.gds
	$(MAKE) --no-print-directory grade-source
	$(call signoff_run,ddbp_1g)

signoff-function-ddbp_tile_1g: grade-source
	signoff run signoff/ddbp_tile_1g.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function.ddbp_tile_1g

signoff-function-ddbp_1g: grade-source
	signoff run signoff/ddbp_1g.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function.ddbp_1g

# OWN CHECKS
# The checks of 1.3 on the grade's final databases and sign-off runs, with
# folders of their own. The metal change's base and record checks have
# nothing to judge here.
grade_tile := $(call results,ddbp_tile_1g)
grade_top := $(call closed,ddbp_1g)
grade_stages := CHECK_TILE_DIR=$(grade_tile) CHECK_TOP_DIR=$(grade_top) CHECK_TOP_BASE_DIR=$(call results,ddbp_1g) \
	SCAN_STAGE=6_final TOP_SCAN_STAGE=6_final SCAN_DIR=build/scan_shift_1g \
	SCAN_TILE_ODB=$(grade_tile)/6_final.odb SCAN_TILE_LOG=build/ddbp_tile_1g/logs/asap7/ddbp_tile_1g/base/3_3_place_gp.log \
	TOP_SCAN_DIR=$(grade_top) TOP_SCAN_LOG=build/ddbp_1g/logs/asap7/ddbp_1g/base/3_3_place_gp.log \
	XSIM_TILE_ODB=$(grade_tile)/6_final.odb XSIM_TOP_ODB=$(grade_top)/6_final.odb XSIM_DIR=build/xsim_1g \
	IR_TILE_RUN=build/signoff/ddbp_tile_1g IR_TOP_RUN=build/signoff/ddbp_1g \
	FLAT_TILE_OUT=build/signoff/ddbp_tile_1g FLAT_TOP_OUT=build/signoff/ddbp_1g FLAT_TIMING_DIR=build/flat_timing_1g \
	FLAT_FUNC_SDC=constraints/ddbp_1g_func.sdc FLAT_SHIFT_SDC=constraints/ddbp_1g_shift.sdc SETUP_MARGIN_LOG=build/setup_margin_1g.log SETUP_MARGIN_CONFIG=flow/ddbp_1g/config.mk \
	SRAM_SKEW_RUN=build/signoff/ddbp_tile_1g SRAM_SKEW_DIR=build/sram_skew_1g SRAM_SKEW_SDC=constraints/ddbp_tile_1g_func.sdc \
	MACRO_POWER_RUN=build/signoff/ddbp_tile_1g MACRO_POWER_LEVEL=ddbp_tile_1g MACRO_POWER_PERIOD=1.0

GRADE_TILE_STEPS := signoff-ddbp_tile_1g check-macro-power sram-skew check-macro-power-broken
GRADE_OWN_CHECKS := check-slvt check-floorplan-targets check-banned check-spares-1g check-spares-1g-broken \
	check-spare-reach-1g check-spare-reach-1g-broken check-four-state check-four-state-broken \
	ddbp_tile-scan-shift ddbp_tile-scan-shift-broken ddbp-scan-shift ddbp-scan-shift-broken
GRADE_TOP_STEPS := signoff-ddbp_1g check-ir-sum check-flat-timing report-setup-margin handoff-1g pin-order-1g pin-order-1g-broken

# FULL BUILD OF THE GRADE
# Both levels from a clean checkout to GDS, the command at each level and the
# own checks, as for 1.3 (signoff-1.3). The own checks on the databases run
# beside the top's sign-off.
.PHONY: signoff-1g
signoff-1g:
	$(MAKE) ddbp_tile_1g-finish
	$(grade_stages) STEPS_LOG_DIR=$(SIGNOFF_LOGS)/levels_1g tests/steps.sh "$(GRADE_TILE_STEPS)" "ddbp_1g-finish ddbp_1g-eco"; \
	levels=$$?; \
	$(grade_stages) STEPS_LOG_DIR=$(SIGNOFF_LOGS)/top_1g tests/steps.sh "$(GRADE_TOP_STEPS)" "$(GRADE_OWN_CHECKS)"; \
	top=$$?; \
	[ $$levels -eq 0 ] && [ $$top -eq 0 ]

# EARLY SIGN-OFF
.PHONY: early-ddbp_tile_1g early-ddbp_1g
early-ddbp_tile_1g: ddbp_tile_1g-check
	signoff run signoff/ddbp_tile_1g.toml --early $(call results,ddbp_tile_1g)/3_place.odb -j 4 --out build/signoff/early.ddbp_tile_1g

early-ddbp_1g: ddbp_1g-synth
	signoff run signoff/ddbp_1g.toml --early $(call results,ddbp_1g)/1_2_yosys.v -j 4 --out build/signoff/early.ddbp_1g

# HAND-OFF
# The grade's views in build/handoff_1g, under the cell names that the chip
# instantiates (flow/handoff.mk).
handoff_flow_grade_ddbp_tile = ddbp_tile_1g
handoff_flow_grade_ddbp = ddbp_1g
handoff_source_grade = $(call closed,$(call handoff_flow,$(1),grade))
handoff_out_grade = $(CURDIR)/build/handoff_1g/$(1)
handoff_settings_grade =
handoff_views_grade = $(GRADE_VIEWS_DIR)
handoff_tile_views_grade = $(GRADE_VIEWS)
handoff_target_grade = handoff-1g

# PIN ORDER
# The grade claims 1.3's pins and their order, so the table written from its
# hand-off views must list the committed one's pins, edges and places.
.PHONY: pin-order-1g
pin-order-1g:
	mkdir -p build/pin_order_1g
	$(MAKE) --no-print-directory pin-order PIN_ORDER_LEF=build/handoff_1g/ddbp/ddbp.lef \
		PIN_ORDER_TILE_LEF=build/handoff_1g/ddbp_tile/ddbp_tile.lef PIN_ORDER_RST=build/pin_order_1g/pin_order.rst
	grep -E '^ +[0-9]+, ' doc/pin_order.rst > build/pin_order_1g/committed.txt
	grep -E '^ +[0-9]+, ' build/pin_order_1g/pin_order.rst > build/pin_order_1g/grade.txt
	test -s build/pin_order_1g/grade.txt
	cmp build/pin_order_1g/committed.txt build/pin_order_1g/grade.txt
	echo "pin order of the grade equals doc/pin_order.rst"

.PHONY: pin-order-1g-broken
pin-order-1g-broken:
	$(MAKE) --no-print-directory pin-order-broken PIN_ORDER_LEF=build/handoff_1g/ddbp/ddbp.lef \
		PIN_ORDER_TILE_LEF=build/handoff_1g/ddbp_tile/ddbp_tile.lef

# PICTURES
.PHONY: ddbp_1g-picture doc-images-1g
ddbp_1g-picture: ddbp_1g-place
	ODB_FILE=$(call results,ddbp_1g)/3_place.odb IMAGE_FILE=build/ddbp_1g/ddbp_1g_place_cells.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit -no_init -threads 4 flow/ddbp/picture.tcl

doc-images-1g: ddbp_tile_1g-image ddbp_1g-picture
	convert build/ddbp_tile_1g/ddbp_tile_1g_place.png -resize 400x -colors 64 doc/images/ddbp_tile_1g_place.png
	convert build/ddbp_1g/ddbp_1g_place_cells.png -resize 600x -colors 64 doc/images/ddbp_1g_place.png
	convert $(call final_image,ddbp_tile_1g) -resize 400x -colors 64 doc/images/ddbp_tile_1g_route.png
	convert $(call final_image,ddbp_1g) -resize 600x -colors 64 doc/images/ddbp_1g_route.png
