# Hand-off views for chip integration

# HANDOFF_BUILD=no takes the views as they stand in HANDOFF_FROM, for a
# hand-off of views made earlier; HANDOFF_COMMIT names the commit where
# the folder is no git checkout
HANDOFF_OUT ?= build/handoff
HANDOFF_SELFTEST_OUT ?= build/handoff_selftest
HANDOFF_FROM ?= build
HANDOFF_BUILD ?= yes
HANDOFF_COMMIT ?=

.PHONY: handoff handoff_views handoff_selftest

# Views of both levels, as paths under build/ and in the hand-off
HANDOFF_TOP := kgde_top
HANDOFF_PARTITION := kgde_eq
HANDOFF_CORNERS := $(ABSTRACT_CORNERS)
HANDOFF_BUDGET_SETS := 1 2
handoff_level_views = $(1)/final.gds $(1)/final.v $(foreach c,$(HANDOFF_CORNERS),$(1)/final_$(c).spef)
HANDOFF_VIEWS := $(call handoff_level_views,$(HANDOFF_TOP)) $(call handoff_level_views,$(HANDOFF_PARTITION)) \
    $(HANDOFF_PARTITION)/final/$(HANDOFF_PARTITION).lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/final/$(HANDOFF_PARTITION)_$(c).lib)
HANDOFF_SDCS := $(foreach m,$(MODES),$(HANDOFF_TOP):$(m) $(foreach s,$(HANDOFF_BUDGET_SETS),$(HANDOFF_PARTITION):$(m):$(s)))

# Flat timing and flat IR reports of the build, as paths under build/ and in
# the hand-off
HANDOFF_REPORTS = $(patsubst build/%,%,$(FLAT_OUT)/flat_timing.rpt $(FLAT_IR_OUT)/flat_ir.txt)

# Build both levels, each in a make of its own with both levels' settings
# cleared from the environment: a level's configuration leaves some of the
# other's unset, and would take their values
handoff_make = $(call level_make,$(1)) $(2)

handoff_views:
ifeq ($(HANDOFF_BUILD),yes)
	$(if $(filter-out build,$(HANDOFF_FROM)),$(error HANDOFF_FROM=$(HANDOFF_FROM) needs HANDOFF_BUILD=no, since the flow builds only into build/))
	@echo "[handoff] building $(HANDOFF_PARTITION) and $(HANDOFF_TOP)"
	@+$(call handoff_make,$(HANDOFF_PARTITION),gds abstract_final)
	@+$(call handoff_make,$(HANDOFF_TOP),gds)
else
	@echo "[handoff] taking the views as they stand in $(HANDOFF_FROM)"
endif

# A level's Liberty at a corner, the partition's timing model under $(3)
# at the top
handoff_masters = $(shell sed -n 's/^export MACRO_MASTERS := //p' flow/config/$(1).mk)
handoff_sram_liberty = $(foreach m,$(call handoff_masters,$(1)),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(2)).lib)
handoff_liberty = $(CELL_LIB_$(2)) $(call handoff_sram_liberty,$(1),$(2)) \
    $(if $(filter $(HANDOFF_TOP),$(1)),$(3)$(HANDOFF_PARTITION)/final/$(HANDOFF_PARTITION)_$(2).lib)

# Flatten each SDC in OpenROAD on the level's layout and its parasitics at
# every corner, with the sign-off helper, from the checkout; the views are
# taken from folder $(2). Use OpenROAD, as sign-off does: the helper leaves
# the SRAMs' and partitions' clock pins out of the mean only where it sees
# the layout's macro masters.
handoff_flatten = env HANDOFF_DB=$(abspath $(HANDOFF_FROM))/$(1)/final.odb \
    HANDOFF_LIBERTY="$(foreach c,$(HANDOFF_CORNERS),$(c) {$(strip $(call handoff_liberty,$(1),$(c),$(2)/))})" \
    HANDOFF_SPEF="$(foreach c,$(HANDOFF_CORNERS),$(c) $(2)/$(1)/final_$(c).spef)" \
    openroad -no_init -no_splash -exit -threads 1 $(CURDIR)/scripts/handoff/flatten_sdc.tcl
comma := ,
handoff_field = $(word $(2),$(subst :, ,$(1)))
handoff_sdc_name = $(call handoff_field,$(1),1)_$(call handoff_field,$(1),2)$(if $(call handoff_field,$(1),3),_set$(call handoff_field,$(1),3))
handoff_title = $(call handoff_field,$(1),1) $(call handoff_field,$(1),2) mode$(if $(call handoff_field,$(1),3),$(comma) port budget set $(call handoff_field,$(1),3))
handoff_flat = HANDOFF_SDC=sdc/$(call handoff_field,$(1),1)_$(call handoff_field,$(1),2).sdc \
    HANDOFF_SET=$(or $(call handoff_field,$(1),3),none) HANDOFF_TITLE="$(call handoff_title,$(1))" \
    HANDOFF_FLAT=$(HANDOFF_OUT)/$(call handoff_field,$(1),1)/sdc/$(call handoff_sdc_name,$(1)).sdc HANDOFF_SCRATCH=$$scratch \
    scripts/handoff/flatten.sh $$scratch/flatten.log $(call handoff_flatten,$(call handoff_field,$(1),1),$(HANDOFF_OUT))

# Read each SDC back in OpenSTA from the hand-off folder alone, against its
# own netlist and the slow corner's views, and compare every port delay and
# every other constraint with the project SDC as flattening read it; for the
# partition, compare the late input delay on an rx port with the period less
# the set's share too
HANDOFF_PORT := rx_valid
HANDOFF_GROUP := rx
handoff_sta = env HANDOFF_DESIGN=$(1) HANDOFF_NETLIST=$(1)/final.v HANDOFF_LIBERTY="$(strip $(call handoff_liberty,$(1),slow))" \
    HANDOFF_BUDGETS=$(CURDIR)/sdc/$(HANDOFF_PARTITION)_budgets.tcl HANDOFF_PORT=$(HANDOFF_PORT) HANDOFF_GROUP=$(HANDOFF_GROUP) \
    sta -no_init -no_splash -exit $(CURDIR)/scripts/handoff/read_sdc.tcl
handoff_readback = HANDOFF_SDC=$(call handoff_field,$(1),1)/sdc/$(call handoff_sdc_name,$(1)).sdc \
    HANDOFF_PROJECT=$$scratch/$(call handoff_sdc_name,$(1)).project.sdc \
    HANDOFF_CHECK=$(if $(call handoff_field,$(1),3),budget,load) HANDOFF_SET=$(or $(call handoff_field,$(1),3),none) \
    HANDOFF_SCRATCH=$$scratch scripts/handoff/readback.sh $(HANDOFF_OUT) $$scratch/read.log \
    $(call handoff_sta,$(call handoff_field,$(1),1))

# Hand-off folder: check and copy the views and reports, flatten the SDCs,
# read them back, then list it all
handoff: handoff_views
	@python3 scripts/handoff/pack.py collect --from $(HANDOFF_FROM) --out $(HANDOFF_OUT) --scales "$(RC_CAP_SCALE)" \
	    $(addprefix --view ,$(HANDOFF_VIEWS)) $(addprefix --report ,$(HANDOFF_REPORTS))
	@echo "[handoff] flattening $(words $(HANDOFF_SDCS)) SDCs with the sign-off helper, then reading them back in OpenSTA from $(HANDOFF_OUT)"
	@scratch=$$(mktemp -d); status=0; \
	$(foreach item,$(HANDOFF_SDCS),$(call handoff_flat,$(item)) || status=1;) \
	test $$status -eq 0 || { rm -rf $$scratch; echo "[handoff] an SDC does not flatten"; exit 1; }; \
	$(foreach item,$(HANDOFF_SDCS),$(call handoff_readback,$(item)) >> $$scratch/verdicts.txt || status=1;) \
	sed 's/^read_sdc: //' $$scratch/verdicts.txt; mv $$scratch/verdicts.txt $(HANDOFF_OUT)/sdc_check.txt; rm -rf $$scratch; \
	test $$status -eq 0 || { rm -f $(HANDOFF_OUT)/sdc_check.txt; echo "[handoff] an SDC does not read back"; exit 1; }
	@python3 scripts/handoff/pack.py manifest --out $(HANDOFF_OUT) --readme scripts/handoff/README.md.in \
	    $(if $(HANDOFF_COMMIT),--commit $(HANDOFF_COMMIT)) \
	    $(addprefix --expect ,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(foreach item,$(HANDOFF_SDCS),$(call handoff_field,$(item),1)/sdc/$(call handoff_sdc_name,$(item)).sdc) sdc_check.txt)
	@echo "[handoff] done: $(HANDOFF_OUT)"

# Show that the hand-off stops on a missing, empty or unscaled view, a
# missing, unfinished or stale report, an SDC it cannot flatten or that
# reads back wrong, and a commit it cannot read
handoff_selftest:
	@python3 scripts/handoff/selftest.py --out $(HANDOFF_SELFTEST_OUT) --from $(HANDOFF_FROM) --scales "$(RC_CAP_SCALE)" \
	    $(addprefix --view ,$(HANDOFF_VIEWS)) $(addprefix --report ,$(HANDOFF_REPORTS)) \
	    --partition $(HANDOFF_PARTITION) --top $(HANDOFF_TOP) \
	    --flatten-partition '$(call handoff_flatten,$(HANDOFF_PARTITION),$(abspath $(HANDOFF_FROM)))' \
	    --flatten-top '$(call handoff_flatten,$(HANDOFF_TOP),$(abspath $(HANDOFF_FROM)))' \
	    --sta-partition '$(call handoff_sta,$(HANDOFF_PARTITION))' --sta-top '$(call handoff_sta,$(HANDOFF_TOP))'
