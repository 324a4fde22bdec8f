# KIT UPDATE
# The updated views are written from the installed kit at build time into
# KIT_DIR and are never committed. The flow prints each level's settings, so
# that exactly the libraries and RC files that it reads are updated.
KIT_DIR ?= build/kit
KIT_SETTINGS_DIR := build/kit-settings
KIT_LOG := build/kit-update.log
KIT_SETTINGS := WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES TC_NLDM_LIB_FILES SET_RC_TCL RCX_RULES TECH_LEF

# The flow's settings for the updated kit. The final report's own load reads
# LAYER_PARASITICS_FILE, not SET_RC_TCL, so both are set.
kit_updated = LIB_DIR=$(CURDIR)/$(KIT_DIR)/lib RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
	SET_RC_TCL=$(CURDIR)/$(KIT_DIR)/setRC.tcl
kit_flow = $(kit_updated) LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl

$(KIT_DIR)/update.log:
	$(MAKE) --no-print-directory kit-update

kit_print = MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) $(2)

.PHONY: kit-update
kit-update:
	@rm -rf $(KIT_SETTINGS_DIR)
	@mkdir -p $(KIT_SETTINGS_DIR)
	@$(foreach level,$(DESIGNS),$(call kit_print,$(level),$(addprefix print-,$(KIT_SETTINGS))) > $(KIT_SETTINGS_DIR)/$(level).txt &&) true
	@python3 flow/kit/update.py --settings $(foreach level,$(DESIGNS),$(KIT_SETTINGS_DIR)/$(level).txt) --out $(KIT_DIR) \
		> $(KIT_LOG) 2>&1; status=$$?; cat $(KIT_LOG); exit $$status
	@KIT_DIR=$(KIT_DIR) sta -no_init -no_splash -threads 1 -exit flow/kit/dont_use.tcl 2>&1 | tee -a $(KIT_LOG) | grep '^dont_use\|listed'; \
		grep -q '^dont_use PASS' $(KIT_LOG)
	@cp $(KIT_LOG) $(KIT_DIR)/update.log

# KIT TRIAL
# Each level's closed database is extracted with the stock and the updated
# rules and timed in func, setup at SS and hold at FF. Every session has one
# corner and one thread, and two run at a time. The updated sessions read the
# flow's settings with the updated kit in place of the installed one.
KIT_TRIAL_DIR ?= build/kit-trial
KIT_TRIAL_THREADS := 1
KIT_TRIAL_RULES := stock updated
kit_setting = $$(sed -n 's/^$(2): //p' $(1))
kit_trial_tables := $(foreach level,$(DESIGNS),$(foreach rules,$(KIT_TRIAL_RULES),\
	$(foreach corner,slow fast,$(KIT_TRIAL_DIR)/$(level)/$(rules)-$(corner).tsv)))

.PRECIOUS: $(KIT_TRIAL_DIR)/%.txt $(KIT_TRIAL_DIR)/%.spef

$(KIT_TRIAL_DIR)/%.txt:
	@mkdir -p $(@D)
	$(call kit_print,$(*D),$(if $(filter updated,$(*F)),$(kit_updated)) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES) > $@

$(KIT_TRIAL_DIR)/%.spef: $(KIT_TRIAL_DIR)/%.txt
	TRIAL_ODB=$(call results,$(*D))/6_final.odb TRIAL_RULES=$(call kit_setting,$<,RCX_RULES) TRIAL_SPEF=$@ \
		$(OPENROAD) -exit -no_init -no_splash -threads $(KIT_TRIAL_THREADS) flow/kit/extract.tcl > $(@:.spef=-extract.log) 2>&1

kit_timing = TRIAL_LIBS="$(call kit_setting,$(KIT_TRIAL_DIR)/$*.txt,$(1))" TRIAL_ODB=$(call results,$(*D))/6_final.odb \
	TRIAL_SPEF=$< TRIAL_SDC=constraints/$(*D)_func.sdc TRIAL_SIDE=$(2) TRIAL_TABLE=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads $(KIT_TRIAL_THREADS) flow/kit/timing.tcl > $(@:.tsv=.log) 2>&1

$(KIT_TRIAL_DIR)/%-slow.tsv: $(KIT_TRIAL_DIR)/%.spef
	$(call kit_timing,SLOW_LIB_FILES,max)

$(KIT_TRIAL_DIR)/%-fast.tsv: $(KIT_TRIAL_DIR)/%.spef
	$(call kit_timing,FAST_LIB_FILES,min)

.PHONY: kit-trial
kit-trial:
	@test -f $(KIT_DIR)/rcx_patterns.rules || { echo "no updated kit in $(KIT_DIR): run make kit-update first"; exit 1; }
	rm -rf $(KIT_TRIAL_DIR)
	$(MAKE) --no-print-directory -j2 $(kit_trial_tables)
	python3 flow/kit/trial.py $(KIT_TRIAL_DIR) $(DESIGNS) > $(KIT_TRIAL_DIR)/summary.txt; status=$$?; cat $(KIT_TRIAL_DIR)/summary.txt; exit $$status
