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

# The SDCs source the sign-off tool's own helper for at_mean_arrival, which
# stays out of the hand-off
HANDOFF_SIGNOFF_SDC := /opt/signoff/sdc.tcl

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

# Read each SDC back in OpenSTA from the hand-off folder, against its own
# netlist and the slow corner's views, and compare the late input delay on
# an rx port of the partition with the period less the set's share
handoff_masters = $(shell sed -n 's/^export MACRO_MASTERS := //p' flow/config/$(1).mk)
handoff_sram_liberty = $(foreach m,$(call handoff_masters,$(1)),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_slow).lib)
HANDOFF_LIBERTY_$(HANDOFF_PARTITION) := $(CELL_LIB_slow) $(call handoff_sram_liberty,$(HANDOFF_PARTITION))
HANDOFF_LIBERTY_$(HANDOFF_TOP) := $(CELL_LIB_slow) $(call handoff_sram_liberty,$(HANDOFF_TOP)) \
    $(HANDOFF_PARTITION)/final/$(HANDOFF_PARTITION)_slow.lib
HANDOFF_PORT := rx_valid
HANDOFF_GROUP := rx
handoff_sta = env HANDOFF_DESIGN=$(1) HANDOFF_NETLIST=$(1)/final.v HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(1))" \
    HANDOFF_BUDGETS=$(CURDIR)/sdc/$(HANDOFF_PARTITION)_budgets.tcl HANDOFF_PORT=$(HANDOFF_PORT) HANDOFF_GROUP=$(HANDOFF_GROUP) \
    sta -no_init -no_splash -exit $(CURDIR)/scripts/handoff/read_sdc.tcl
HANDOFF_READBACKS := $(foreach m,$(MODES),$(HANDOFF_TOP):$(HANDOFF_TOP)_$(m).sdc:load:none \
    $(foreach s,$(HANDOFF_BUDGET_SETS),$(HANDOFF_PARTITION):$(HANDOFF_PARTITION)_$(m)_set$(s).sdc:budget:$(s)))
handoff_field = $(word $(2),$(subst :, ,$(1)))
handoff_readback = HANDOFF_SDC=$(call handoff_field,$(1),1)/sdc/$(call handoff_field,$(1),2) HANDOFF_CHECK=$(call handoff_field,$(1),3) \
    HANDOFF_SET=$(call handoff_field,$(1),4) HANDOFF_SCRATCH=$$scratch scripts/handoff/readback.sh $(HANDOFF_OUT) $$scratch/read.log \
    $(call handoff_sta,$(call handoff_field,$(1),1))

# Hand-off folder: check and copy the views, flatten the SDCs, read them
# back, then list it all
handoff: handoff_views
	@python3 scripts/handoff/pack.py collect --from $(HANDOFF_FROM) --out $(HANDOFF_OUT) --scales "$(RC_CAP_SCALE)" \
	    --keep $(HANDOFF_SIGNOFF_SDC) $(addprefix --view ,$(HANDOFF_VIEWS)) $(addprefix --sdc ,$(HANDOFF_SDCS))
	@echo "[handoff] reading the SDCs back in OpenSTA from $(HANDOFF_OUT)"
	@scratch=$$(mktemp -d); status=0; \
	$(foreach item,$(HANDOFF_READBACKS),$(call handoff_readback,$(item)) >> $$scratch/verdicts.txt || status=1;) \
	sed 's/^read_sdc: //' $$scratch/verdicts.txt; mv $$scratch/verdicts.txt $(HANDOFF_OUT)/sdc_check.txt; rm -rf $$scratch; \
	test $$status -eq 0 || { rm -f $(HANDOFF_OUT)/sdc_check.txt; echo "[handoff] an SDC does not read back"; exit 1; }
	@python3 scripts/handoff/pack.py manifest --out $(HANDOFF_OUT) --readme scripts/handoff/README.md.in \
	    $(if $(HANDOFF_COMMIT),--commit $(HANDOFF_COMMIT)) $(addprefix --expect ,$(HANDOFF_VIEWS) sdc_check.txt)
	@echo "[handoff] done: $(HANDOFF_OUT)"

# Show that the hand-off stops on a missing, empty or unscaled view, an SDC
# it cannot flatten or that reads back wrong, and a commit it cannot read
handoff_selftest:
	@python3 scripts/handoff/selftest.py --out $(HANDOFF_SELFTEST_OUT) --from $(HANDOFF_FROM) --scales "$(RC_CAP_SCALE)" \
	    --keep $(HANDOFF_SIGNOFF_SDC) $(addprefix --view ,$(HANDOFF_VIEWS)) $(addprefix --sdc ,$(HANDOFF_SDCS)) \
	    --partition $(HANDOFF_PARTITION) --top $(HANDOFF_TOP) \
	    --sta-partition '$(call handoff_sta,$(HANDOFF_PARTITION))' --sta-top '$(call handoff_sta,$(HANDOFF_TOP))'
