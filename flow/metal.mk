# METAL CHANGE
# Release 1.3 changes the top's function with spare cells and routing alone,
# on the final databases of release 1.2. rtl/ and tb/ stay as 1.2 has them;
# the change is a pair of patches in eco/, applied to a copy under build/.
METAL_DIR := build/metal
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCHES := eco/halt_rtl.patch eco/halt_tb.patch

# PATCHED COPY
# The copy is written afresh each time, and a file in it is replaced only
# when its content changes, so that what reads the copy is redone only then.
.PHONY: metal-source
metal-source:
	rm -rf $(METAL_DIR)/source.new
	mkdir -p $(METAL_DIR)/source.new $(METAL_SOURCE)
	cp -r rtl tb $(METAL_DIR)/source.new/
	for patch in $(METAL_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(METAL_DIR)/source.new < $$patch || exit 1; \
	done
	cd $(METAL_DIR)/source.new && for file in $$(find . -type f); do \
		cmp -s $$file ../source/$$file || { mkdir -p ../source/$$(dirname $$file); cp $$file ../source/$$file; }; \
	done
	cd $(METAL_SOURCE) && for file in $$(find . -type f); do \
		[ -e ../source.new/$$file ] || rm $$file; \
	done
	rm -rf $(METAL_DIR)/source.new

# SYNTHESIS
# The patched copy goes through the top's own synthesis, as the variant
# metal_rtl. Its netlist is what sign-off compares the metal change with.
METAL_RTL_RESULTS := build/ddbp/results/asap7/ddbp/metal_rtl
metal_orfs = $(call orfs,ddbp) FLOW_VARIANT=metal_rtl RTL_DIR=$(CURDIR)/$(METAL_SOURCE)/rtl

# The copy's files change only with their content, so the flow's own
# dependencies decide whether synthesis runs again. A target that reads the
# netlist runs metal-synth first.
.PHONY: metal-synth
metal-synth: $(TILE_VIEWS)
	$(MAKE) --no-print-directory metal-source
	$(metal_orfs) synth

$(METAL_RTL_RESULTS)/1_synth.odb $(METAL_RTL_RESULTS)/1_2_yosys.v:
	$(MAKE) --no-print-directory metal-synth

# BASE
# The change starts from 1.2's final databases as this checkout builds them,
# and only when both equal the ones of 1.2's release run by SHA-1.
METAL_BASE_RECORD := runs/release-1.2.rst
METAL_BASE_TILE := $(call results,ddbp_tile)/6_final.odb
METAL_BASE_TOP := $(call closed,ddbp)/6_final.odb

# folder that stands for build/
metal_base_check = test $$(grep -cE '^ +[0-9a-f]{40}  build/' $(METAL_BASE_RECORD)) -eq 2 && \
	grep -E '^ +[0-9a-f]{40}  build/' $(METAL_BASE_RECORD) | sed -e 's/^ *//' -e 's|  build/|  $(1)/|' | sha1sum --check --strict

$(METAL_DIR)/base.txt: $(METAL_BASE_TILE) $(METAL_BASE_TOP) $(METAL_BASE_RECORD)
	mkdir -p $(@D)
	$(call metal_base_check,build) > $@.new 2>&1 || { cat $@.new; echo "FAIL the base is not 1.2's release"; exit 1; }
	mv $@.new $@
	cat $@

# The same check on a copy of the top with one byte changed must fail.
.PHONY: metal-base-broken
metal-base-broken:
	rm -rf $(METAL_DIR)/broken_base
	mkdir -p $(METAL_DIR)/broken_base/$(patsubst build/%,%,$(dir $(METAL_BASE_TILE))) $(METAL_DIR)/broken_base/$(patsubst build/%,%,$(dir $(METAL_BASE_TOP)))
	ln -s $(CURDIR)/$(METAL_BASE_TILE) $(METAL_DIR)/broken_base/$(patsubst build/%,%,$(METAL_BASE_TILE))
	cp $(METAL_BASE_TOP) $(METAL_DIR)/broken_base/$(patsubst build/%,%,$(METAL_BASE_TOP))
	printf 'x' | dd of=$(METAL_DIR)/broken_base/$(patsubst build/%,%,$(METAL_BASE_TOP)) bs=1 seek=1000000 conv=notrunc status=none
	if $(call metal_base_check,$(METAL_DIR)/broken_base); then echo "FAIL a changed top passed the base check"; exit 1; fi
	rm -rf $(METAL_DIR)/broken_base
	echo "caught a changed top database"

# METAL STAGE
# The variant metal of the top's ECO stage (flow/eco.mk) starts from the
# edited database: routing, routing again where violations are left,
# extraction, the checks at each corner and the flow's own final report and
# GDS merge. No filler is placed again.
METAL_RECORD := eco/ddbp_metal.eco
METAL_ECO := $(call eco_dir,ddbp,metal)
METAL_RESULTS := $(call eco_results,ddbp,metal)
eco_settings_metal_ddbp := ECO_FILL=0
# The router's first pass covers the whole top however few nets change (47
# minutes on 4 threads), so the variant's sessions take 8.
eco_threads_metal_ddbp := 8

$(METAL_ECO)/edit.odb: $(METAL_DIR)/base.txt $(METAL_BASE_TOP) $(METAL_RECORD) flow/ddbp/metal.tcl
	mkdir -p $(@D)
	$(call orfs,ddbp) FLOW_VARIANT=metal RUN_SCRIPT=$(CURDIR)/flow/ddbp/metal.tcl \
		OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 4' RUN_LOG_NAME_STEM=metal_0_edit \
		ECO_DIR=$(CURDIR)/$(METAL_ECO) ECO_INPUT=$(CURDIR)/$(METAL_BASE_TOP) ECO_OUTPUT=$(CURDIR)/$@ \
		METAL_RECORD=$(CURDIR)/$(METAL_RECORD) run

$(METAL_ECO)/route.odb: $(METAL_ECO)/edit.odb flow/lib/eco.tcl
	$(call eco_session,ddbp,metal,route,1_route,$<,$@)

$(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_1_fill.sdc &: $(METAL_ECO)/route.odb
	$(call eco_session,ddbp,metal,route_again,2_route_again,$<,$(METAL_RESULTS)/6_1_fill.odb)
	cp $(call closed,ddbp)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc

$(METAL_ECO)/6_1_fill.spef: $(METAL_RESULTS)/6_1_fill.odb
	$(call eco_session,ddbp,metal,extract,3_extract,$<,$@)

# The final report also writes the netlist and parasitics that the hand-off
# copies.
$(addprefix $(METAL_RESULTS)/6_final.,odb gds v spef) &: $(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_1_fill.sdc
	$(call orfs,ddbp) FLOW_VARIANT=metal $(eco_settings_metal_ddbp) do-6_report do-gds

# Functional mode only, as in the closing ECO: shift is left to sign-off.
METAL_CHECKS := $(foreach corner,slow fast,$(METAL_ECO)/check_func_$(corner).tsv)

$(foreach mode,func,$(foreach corner,slow fast,$(eval \
$(METAL_ECO)/check_$(mode)_$(corner).tsv: $(METAL_RESULTS)/6_1_fill.odb $(METAL_ECO)/6_1_fill.spef constraints/ddbp_$(mode).sdc ; \
	$$(call eco_session,ddbp,metal,check,4_check_$(mode)_$(corner),$$<,$$@,$$(call eco_timing,$(corner),$(METAL_ECO)/6_1_fill.spef,constraints/ddbp_$(mode).sdc) ECO_MODE=$(mode)))))

.PHONY: ddbp-metal
ddbp-metal: $(METAL_RESULTS)/6_final.gds $(METAL_CHECKS)

# CHANGED REGISTERS
# The registers whose next state differs between 1.2's synthesized top and
# the patched copy's, with the size of each cone. eco/ddbp_metal_cones.tsv is
# this file as committed.
.PHONY: metal-cones
metal-cones: $(METAL_DIR)/cones.tsv

$(METAL_DIR)/cones.tsv: $(call results,ddbp)/1_synth.odb $(METAL_RTL_RESULTS)/1_synth.odb flow/lib/register_cones.py
	mkdir -p $(@D)
	$(odb_python) flow/lib/register_cones.py --before $(call results,ddbp)/1_synth.odb \
		--after $(METAL_RTL_RESULTS)/1_synth.odb --liberty '$(KIT_DIR)/lib/*_SS_*.lib*' --out $@

# CLOCK ARRIVAL
# At the tile clock pins and the port registers, on the start database and
# on the metal change, at SS and FF
METAL_CLOCKS := $(foreach state,start metal,$(foreach corner,slow fast,$(METAL_ECO)/clocks_$(state)_$(corner).tsv))

$(foreach corner,slow fast,$(eval \
$(METAL_ECO)/clocks_start_$(corner).tsv: $(METAL_BASE_TOP) $(METAL_ECO)/start.spef flow/lib/eco.tcl ; \
	$$(call eco_session,ddbp,metal,clocks,5_clocks_start_$(corner),$$<,$$@,$$(call eco_timing,$(corner),$(METAL_ECO)/start.spef,constraints/ddbp_func.sdc))))
$(foreach corner,slow fast,$(eval \
$(METAL_ECO)/clocks_metal_$(corner).tsv: $(METAL_RESULTS)/6_1_fill.odb $(METAL_ECO)/6_1_fill.spef flow/lib/eco.tcl ; \
	$$(call eco_session,ddbp,metal,clocks,5_clocks_metal_$(corner),$$<,$$@,$$(call eco_timing,$(corner),$(METAL_ECO)/6_1_fill.spef,constraints/ddbp_func.sdc))))

$(METAL_ECO)/start.spef: $(METAL_BASE_TOP)
	$(call eco_session,ddbp,metal,extract,5_extract_start,$<,$@)

# WIRES
# Every net whose wires differ between the start and the metal change, by
# layer, against the nets that the change edited
$(METAL_ECO)/wires.txt: $(METAL_BASE_TOP) $(METAL_RESULTS)/6_final.odb $(METAL_ECO)/edit.odb flow/lib/wire_diff.py
	$(odb_python) flow/lib/wire_diff.py --before $(METAL_BASE_TOP) --after $(METAL_RESULTS)/6_final.odb \
		--edited $(METAL_ECO)/metal_nets.txt --out $@

.PHONY: metal-record
metal-record: $(METAL_CLOCKS) $(METAL_ECO)/wires.txt
	for file in $(METAL_CLOCKS); do echo "$$file"; cat $$file; done
	cat $(METAL_ECO)/wires.txt

# The edited nets' slew, span and endpoint slack at SS and FF
METAL_NET_REPORTS := $(foreach corner,slow fast,$(METAL_ECO)/nets_$(corner).tsv)

$(foreach corner,slow fast,$(eval \
$(METAL_ECO)/nets_$(corner).tsv: $(METAL_RESULTS)/6_1_fill.odb $(METAL_ECO)/6_1_fill.spef flow/ddbp/metal_report.tcl ; \
	$$(call orfs,ddbp) FLOW_VARIANT=metal RUN_SCRIPT=$(CURDIR)/flow/ddbp/metal_report.tcl \
		OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads 4' RUN_LOG_NAME_STEM=metal_6_nets_$(corner) \
		ECO_INPUT=$(CURDIR)/$$< ECO_OUTPUT=$(CURDIR)/$$@ ECO_CORNER=$(corner) ECO_SPEF=$(CURDIR)/$(METAL_ECO)/6_1_fill.spef \
		ECO_SDC=$(CURDIR)/constraints/ddbp_func.sdc METAL_NETS=$(CURDIR)/$(METAL_ECO)/metal_nets.txt run))

metal-record: $(METAL_NET_REPORTS)

# PICTURE
# The register file's corner after the change, for the README
.PHONY: metal-picture
metal-picture: $(METAL_RESULTS)/6_final.odb $(METAL_ECO)/edit.odb
	ODB_FILE=$(METAL_RESULTS)/6_final.odb IMAGE_FILE=$(METAL_DIR)/metal_change.png \
		METAL_NETS=$(METAL_ECO)/metal_nets.txt METAL_RECORD=$(METAL_RECORD) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -exit -no_init -threads 4 flow/ddbp/metal_picture.tcl
