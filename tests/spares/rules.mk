# SPARE CELLS
# The spare pool of each level on its synthesised, placed and final databases,
# with the inventory for a metal change in build/spares. Until the final
# databases exist, SPARES_TILE_FINAL and SPARES_TOP_FINAL can name 3_place.odb.
SPARES_DIR := build/spares
SPARES_TILE_DIR ?= $(call results,ddbp_tile)
SPARES_TOP_DIR ?= $(call results,ddbp)
SPARES_TILE_FINAL ?= $(call results,ddbp_tile)/6_final.odb
SPARES_TOP_FINAL ?= $(CHECK_TOP_DIR)/6_final.odb

# A metal change on the top's final database is judged by its record
# (SPARES_ECO, eco/ddbp_metal.eco for release 1.3).
SPARES_ECO ?=

# The top's revision before any metal change, when it is not 0x01
SPARES_REVISION ?=

# level, folder of the synthesised and placed databases, final database, output folder, record
spares_check = $(odb_python) tests/spares/spares.py --level $(1) --synth $(2)/1_synth.odb \
	--placed $(2)/3_place.odb --final $(3) --out $(4) \
	$(if $(filter ddbp,$(1)),$(if $(or $(5),$(SPARES_ECO)),--eco $(or $(5),$(SPARES_ECO)))$(if $(SPARES_REVISION), --revision $(SPARES_REVISION)))

# Both levels are checked even when the first fails.
.PHONY: check-spares check-spares-broken
check-spares:
	mkdir -p $(SPARES_DIR)
	status=0; \
	$(call spares_check,ddbp_tile,$(SPARES_TILE_DIR),$(SPARES_TILE_FINAL),$(SPARES_DIR)) \
		> $(SPARES_DIR)/ddbp_tile.log 2>&1 || status=1; \
	cat $(SPARES_DIR)/ddbp_tile.log; \
	$(call spares_check,ddbp,$(SPARES_TOP_DIR),$(SPARES_TOP_FINAL),$(SPARES_DIR)) \
		> $(SPARES_DIR)/ddbp.log 2>&1 || status=1; \
	cat $(SPARES_DIR)/ddbp.log; \
	grep -q '^SPARES PASS ddbp_tile:' $(SPARES_DIR)/ddbp_tile.log || status=1; \
	grep -q '^SPARES PASS ddbp:' $(SPARES_DIR)/ddbp.log || status=1; \
	exit $$status

# BROKEN COPIES
# Copies of a level's final database with one fault each: a spare gate moved
# by three sites, a spare gate used (its output on a live net on the top, its
# input moved onto one on the tile), the top's spare_revision_3_high removed,
# and the same cell moved 20 um away from the read-path cell that its bit
# feeds. Each copy must fail the check, the FAIL lines that the unbroken
# database does not give must all name the changed cell, and one of them must
# give the reason. The unbroken run sets the baseline, so that a finding in
# the real pool does not hide or fake a result here.
SPARES_BROKEN := $(SPARES_DIR)/broken

# level, folder, final database
define spares_baseline
$(call spares_check,$(1),$(2),$(3),$(SPARES_BROKEN)/$(1)_clean) > $(SPARES_BROKEN)/$(1)_clean.log 2>&1; \
	grep '^FAIL ' $(SPARES_BROKEN)/$(1)_clean.log | LC_ALL=C sort > $(SPARES_BROKEN)/$(1)_clean.fail; \
	tail -n 1 $(SPARES_BROKEN)/$(1)_clean.log
endef

# level, folder, final database, fault, start of the expected reason
define spares_fault
$(odb_python) tests/spares/break.py --fault $(4) --input $(3) --output $(SPARES_BROKEN)/$(1)_$(4).odb \
	> $(SPARES_BROKEN)/$(1)_$(4).log 2>&1 || { cat $(SPARES_BROKEN)/$(1)_$(4).log; exit 1; }
$(call spares_check,$(1),$(2),$(SPARES_BROKEN)/$(1)_$(4).odb,$(SPARES_BROKEN)/$(1)_$(4)) \
	>> $(SPARES_BROKEN)/$(1)_$(4).log 2>&1; \
	status=$$?; \
	grep '^FAIL ' $(SPARES_BROKEN)/$(1)_$(4).log | LC_ALL=C sort \
		| LC_ALL=C comm -13 $(SPARES_BROKEN)/$(1)_clean.fail - > $(SPARES_BROKEN)/$(1)_$(4).fail; \
	grep '^BROKEN ' $(SPARES_BROKEN)/$(1)_$(4).log; \
	cat $(SPARES_BROKEN)/$(1)_$(4).fail; \
	tail -n 1 $(SPARES_BROKEN)/$(1)_$(4).log; \
	cell=$$(sed -n 's/^BROKEN [^ ]* [^ ]* \([^:]*\):.*/\1/p' $(SPARES_BROKEN)/$(1)_$(4).log); \
	[ $$status -eq 1 ] && [ -n "$$cell" ] && [ -s $(SPARES_BROKEN)/$(1)_$(4).fail ] \
	&& ! grep -v "^FAIL $(1) $$cell: " $(SPARES_BROKEN)/$(1)_$(4).fail > /dev/null \
	&& grep -q "^FAIL $(1) $$cell: $(5)" $(SPARES_BROKEN)/$(1)_$(4).fail \
	&& echo "caught $(4) on $(1) at $$cell"
endef

# A broken copy of the metal change's record, against the unbroken database:
# fault, sed script that breaks the record, cell and start of the reason that
# must be among the new FAIL lines
define spares_record_fault
sed -e '$(2)' $(SPARES_ECO) > $(SPARES_BROKEN)/record_$(1).eco
cmp -s $(SPARES_ECO) $(SPARES_BROKEN)/record_$(1).eco && { echo "the record fault $(1) changed nothing"; exit 1; }; \
	$(call spares_check,ddbp,$(SPARES_TOP_DIR),$(SPARES_TOP_FINAL),$(SPARES_BROKEN)/record_$(1),$(SPARES_BROKEN)/record_$(1).eco) \
	> $(SPARES_BROKEN)/record_$(1).log 2>&1; \
	status=$$?; \
	grep '^FAIL ' $(SPARES_BROKEN)/record_$(1).log | LC_ALL=C sort \
		| LC_ALL=C comm -13 $(SPARES_BROKEN)/ddbp_clean.fail - > $(SPARES_BROKEN)/record_$(1).fail; \
	cat $(SPARES_BROKEN)/record_$(1).fail; \
	tail -n 1 $(SPARES_BROKEN)/record_$(1).log; \
	[ $$status -eq 1 ] && grep -q "^FAIL ddbp $(3): $(4)" $(SPARES_BROKEN)/record_$(1).fail \
	&& echo "caught record fault $(1) at $(3)"
endef

check-spares-broken:
	rm -rf $(SPARES_BROKEN)
	mkdir -p $(SPARES_BROKEN)
	$(call spares_baseline,ddbp,$(SPARES_TOP_DIR),$(SPARES_TOP_FINAL))
	$(call spares_fault,ddbp,$(SPARES_TOP_DIR),$(SPARES_TOP_FINAL),moved,moved from)
	$(call spares_fault,ddbp,$(SPARES_TOP_DIR),$(SPARES_TOP_FINAL),used,used)
	$(call spares_fault,ddbp,$(SPARES_TOP_DIR),$(SPARES_TOP_FINAL),removed,revision bit 3 lacks its high tie cell)
	$(call spares_fault,ddbp,$(SPARES_TOP_DIR),$(SPARES_TOP_FINAL),strayed,away from the load of revision bit 3)
	$(if $(SPARES_ECO),$(call spares_record_fault,unlisted,/^gate spare_regfile_1_17 /d,spare_regfile_1_17,used))
	$(if $(SPARES_ECO),$(call spares_record_fault,unused,$$a gate spare_regfile_1_02 BUFx2_ASAP7_75t_R A=header_hold Y=header_spare,spare_regfile_1_02,listed in the ECO record but unused))
	$(if $(SPARES_ECO),$(call spares_record_fault,revision,/^revision /d,spare_revision_0_low,used))
	$(call spares_baseline,ddbp_tile,$(SPARES_TILE_DIR),$(SPARES_TILE_FINAL))
	$(call spares_fault,ddbp_tile,$(SPARES_TILE_DIR),$(SPARES_TILE_FINAL),moved,moved from)
	$(call spares_fault,ddbp_tile,$(SPARES_TILE_DIR),$(SPARES_TILE_FINAL),retied,input A on)

# REACH
# A fix in one top unit of about 150 cells, about 20 of them flops, must find
# them in the clusters within about 100 um of the unit. The broken target
# asks the same within 20 um and passes only when that fails.
.PHONY: check-spare-reach check-spare-reach-broken
check-spare-reach: check-spares
	$(odb_python) tests/spares/reach.py --odb $(SPARES_TOP_FINAL) --clusters $(SPARES_DIR)/ddbp_clusters.tsv

check-spare-reach-broken: check-spares
	! $(odb_python) tests/spares/reach.py --odb $(SPARES_TOP_FINAL) --clusters $(SPARES_DIR)/ddbp_clusters.tsv --radius 20
