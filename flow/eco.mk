# CLOSING ECO
# The last misses of a routed level are repaired on its final database, one
# corner a session (flow/lib/eco.tcl): slew, capacitance and fanout at SS,
# then hold at FF. Only the nets on new and resized cells are routed again.
# The result is timed at both corners on parasitics extracted from it, and
# the flow's own final report and GDS merge finish the variant eco, where
# sign-off can read it.
ECO_CORNERS := slow fast

# Shift is left to sign-off. With scan_en held high, OpenSTA passes no edge
# through the kit's clock gate model, so the top's lite clock loses its
# latency up to the gate and hold reads 220 ps short.
ECO_MODES := func

# Design repair estimates the nets it changes from their global routes, which
# read slews up to 37% under extraction on the top's long nets. A margin of
# 20% covered every pin over at extraction there, and the tile's worst slew
# (268 ps) stays clear of its 15%.
ECO_SLEW_MARGIN_ddbp := 20
ECO_SLEW_MARGIN_ddbp_tile := 15
ECO_CAP_MARGIN := 10

# A net with more loads than this and a load over the slew margin is split
# into groups of at most this many loads, each behind a buffer of its own.
# The top's scan enable reached 395 ps at the far end of 90 SE loads that
# design repair had left on one BUFx6f (flow/lib/eco.tcl, LOAD SLEW).
ECO_SPLIT_FANOUT := 24
ECO_SPLIT_BUFFER := BUFx4f_ASAP7_75t_L

# The top's hold repair keeps a margin against what routing the new buffers'
# nets does to its estimate. With 5 ps, the top with the latches' own clock
# buffers was repaired to +5.0 ps at FF on estimated nets and read -1.9 ps
# once routed (scan_in[19] to u_axil.write_word[4], SI). The tile meets hold
# at FF by 1.2 ps, so its ECO should change nothing.
ECO_HOLD_MARGIN_ddbp := 12
ECO_HOLD_MARGIN_ddbp_tile := 0

# A variant of the stage starts from any routed database of its level. Each
# variant may give its sessions further settings (eco_settings_VARIANT_LEVEL)
# and files that they read (eco_inputs_VARIANT_LEVEL).
eco_dir = build/$(1)/$(2)
eco_results = build/$(1)/results/asap7/$(1)/$(2)
eco_checks = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(call eco_dir,$(1),$(2))/$(3)check_$(mode)_$(corner).tsv))

# level, variant, step, log name, input, output, further settings
eco_session = $(call orfs,$(1)) FLOW_VARIANT=$(2) $(eco_settings_$(2)_$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl \
	OPENROAD_CMD='set -o pipefail; $(OPENROAD) -exit -no_init -threads $(or $(eco_threads_$(2)_$(1)),4)' \
	ECO_DIR=$(CURDIR)/$(call eco_dir,$(1),$(2)) ECO_STEP=$(3) RUN_LOG_NAME_STEM=$(2)_$(4) \
	ECO_INPUT=$(CURDIR)/$(5) ECO_OUTPUT=$(CURDIR)/$(6) $(7) run

eco_timing = ECO_CORNER=$(1) ECO_SPEF=$(CURDIR)/$(2) ECO_SDC=$(CURDIR)/$(3)

# level, variant, start database, target
define eco_rules
.PHONY: $(4) $(4)-before
$(4): $(call eco_results,$(1),$(2))/6_final.gds $(call eco_checks,$(1),$(2))

# The same checks on the start database, for the figures before the ECO
$(4)-before: $(call eco_checks,$(1),$(2),start_)

$(call eco_dir,$(1),$(2))/6_final.spef: $(3) flow/lib/eco.tcl $(eco_inputs_$(2)_$(1))
	mkdir -p $$(@D)
	$$(call eco_session,$(1),$(2),extract,1_extract,$$<,$$@)

$(call eco_dir,$(1),$(2))/slow.odb: $(3) $(call eco_dir,$(1),$(2))/6_final.spef constraints/$(1)_func.sdc
	$$(call eco_session,$(1),$(2),slow,2_slow,$$<,$$@,$$(call eco_timing,slow,$(call eco_dir,$(1),$(2))/6_final.spef,constraints/$(1)_func.sdc) \
		ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN_$(1)) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
		ECO_SPLIT_FANOUT=$(ECO_SPLIT_FANOUT) ECO_SPLIT_BUFFER=$(ECO_SPLIT_BUFFER))

$(call eco_dir,$(1),$(2))/slow.spef: $(call eco_dir,$(1),$(2))/slow.odb
	$$(call eco_session,$(1),$(2),extract,3_extract,$$<,$$@)

$(call eco_dir,$(1),$(2))/fast.odb: $(call eco_dir,$(1),$(2))/slow.odb $(call eco_dir,$(1),$(2))/slow.spef
	$$(call eco_session,$(1),$(2),fast,4_fast,$$<,$$@,$$(call eco_timing,fast,$(call eco_dir,$(1),$(2))/slow.spef,constraints/$(1)_func.sdc) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)))

# The route is saved with any violations left, and the next step routes
# those again and fills. The constraints come from the start variant's fill
# stage: a variant that this stage finished has no 6_final.sdc.
$(call eco_dir,$(1),$(2))/route.odb: $(call eco_dir,$(1),$(2))/fast.odb
	$$(call eco_session,$(1),$(2),route,5_route,$$<,$$@)

$(call eco_results,$(1),$(2))/6_1_fill.odb $(call eco_results,$(1),$(2))/6_1_fill.sdc &: $(call eco_dir,$(1),$(2))/route.odb
	$$(call eco_session,$(1),$(2),route_again,5_route_again,$$<,$(call eco_results,$(1),$(2))/6_1_fill.odb)
	cp $(dir $(3))6_1_fill.sdc $(call eco_results,$(1),$(2))/6_1_fill.sdc

$(call eco_dir,$(1),$(2))/6_1_fill.spef: $(call eco_results,$(1),$(2))/6_1_fill.odb
	$$(call eco_session,$(1),$(2),extract,6_extract,$$<,$$@)

$(call eco_results,$(1),$(2))/6_final.odb $(call eco_results,$(1),$(2))/6_final.gds &: $(call eco_results,$(1),$(2))/6_1_fill.odb $(call eco_results,$(1),$(2))/6_1_fill.sdc
	$$(call orfs,$(1)) FLOW_VARIANT=$(2) $$(eco_settings_$(2)_$(1)) do-6_report do-gds

$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),
$(call eco_dir,$(1),$(2))/check_$(mode)_$(corner).tsv: $(call eco_results,$(1),$(2))/6_1_fill.odb $(call eco_dir,$(1),$(2))/6_1_fill.spef constraints/$(1)_$(mode).sdc
	$$(call eco_session,$(1),$(2),check,7_check_$(mode)_$(corner),$$<,$$@,$$(call eco_timing,$(corner),$(call eco_dir,$(1),$(2))/6_1_fill.spef,constraints/$(1)_$(mode).sdc) ECO_MODE=$(mode))

$(call eco_dir,$(1),$(2))/start_check_$(mode)_$(corner).tsv: $(3) $(call eco_dir,$(1),$(2))/6_final.spef constraints/$(1)_$(mode).sdc
	$$(call eco_session,$(1),$(2),check,0_check_$(mode)_$(corner),$$<,$$@,$$(call eco_timing,$(corner),$(call eco_dir,$(1),$(2))/6_final.spef,constraints/$(1)_$(mode).sdc) ECO_MODE=$(mode))
))
endef

$(foreach design,$(DESIGNS),$(eval $(call eco_rules,$(design),eco,$(call results,$(design))/6_final.odb,$(design)-eco)))
