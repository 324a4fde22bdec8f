FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
DESIGNS := ddbp_tile ddbp

# The platform assigns DONT_USE_CELLS outright, so an addition only holds from
# the command line. DFFHQx4 is kept out so that flops stay in the DFFHQN family.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = build/$(1)/results/asap7/$(1)/$(or $(FLOW_VARIANT),base)

.PHONY: all $(DESIGNS)
all: $(DESIGNS)

define design_rules
.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-image $(1)-clean
$(1): $(1)-check $(1)-image

$(1)-synth $(1)-floorplan $(1)-place:
	$$(call orfs,$(1)) $$(patsubst $(1)-%,%,$$@)

# The ORFS run target pipes through tee: pipefail keeps the script's exit status.
$(1)-check: $(1)-place
	$$(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/tests/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
		OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 4' run

$(1)-image: $(1)-place
	ODB_FILE=$$(call results,$(1))/3_place.odb IMAGE_FILE=build/$(1)/$(1)_place.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit -no_init -threads 4 flow/lib/image.tcl

$(1)-clean:
	rm -rf build/$(1)

# Any other ORFS target, for example ddbp_tile-gui_place or ddbp_tile-print-CORE_AREA
$(1)-%:
	$$(call orfs,$(1)) $$*
endef

$(foreach design,$(DESIGNS),$(eval $(call design_rules,$(design))))

include flow/ddbp/rules.mk
