# Kyoto-GDE implementation flow
# One level a run: make place LEVEL=kgde_top (default kgde_eq).

LEVEL ?= kgde_eq
include flow/config/common.mk
include flow/config/$(LEVEL).mk

export OUT := build/$(LEVEL)
CONFIG := flow/config/common.mk flow/config/$(LEVEL).mk
SETTINGS = corners=$(CORNERS)
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
STAMP := scripts/stamp

.PHONY: synth floorplan place abstract report check selftest ci clean script signoff FORCE
.DELETE_ON_ERROR:

$(OUT)/logs:
	@mkdir -p $@

# Run a step, keep its log and show the tail on failure
define run
	@echo "[$(LEVEL)] $(1)"
	@start=$$(date +%s); \
	$(2) > $(OUT)/logs/$(1).log 2>&1 || { tail -40 $(OUT)/logs/$(1).log; echo "[$(LEVEL)] $(1) failed, see $(OUT)/logs/$(1).log"; exit 1; }; \
	echo "[$(LEVEL)] $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
$(OUT)/synth.sum: $(RTL_FILES) rtl/kgde_params.vh flow/synth.tcl $(CONFIG) FORCE | $(OUT)/logs
	@$(STAMP) $@ "$(SETTINGS)" $(filter-out FORCE,$^)

$(OUT)/synth.v: $(OUT)/synth.sum
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)
	@python3 scripts/cell_classes.py $(OUT)/synth_stat.json | tee $(OUT)/synth_classes.txt

synth: $(OUT)/synth.v

# Antenna views of the cells and macros
define antenna_view
build/$(LEVEL)/antenna/$(notdir $(1)): $(1) scripts/antenna_lef.py
	@mkdir -p $$(@D)
	@python3 scripts/antenna_lef.py $$< $$@ --margin $(ANTENNA_VIEW_MARGIN)
endef
$(foreach f,$(CELL_LEF_SOURCE) $(MACRO_LEF_SOURCES),$(eval $(call antenna_view,$(f))))

# Physical stages, each from the database of the one before
BLOCK_VIEWS := $(foreach b,$(BLOCKS),build/$(b)/final/$(b).lef $(foreach c,$(CORNERS),build/$(b)/final/$(b)_$(c).lib))
BLOCK_GDS := $(foreach b,$(BLOCKS),build/$(b)/final.gds)
INPUT_scan_replace := $(OUT)/synth.v $(BLOCK_VIEWS) $(CELL_LEF) $(MACRO_LEF)
INPUT_floorplan := $(OUT)/scan_replace.odb $(BLOCK_VIEWS)
INPUT_macro_place := $(OUT)/floorplan.odb
INPUT_pin_place := $(OUT)/macro_place.odb
INPUT_pdn := $(OUT)/pin_place.odb
INPUT_global_place := $(OUT)/pdn.odb flow/scripts/port_diodes.tcl
INPUT_scan_stitch := $(OUT)/global_place.odb scripts/stitch_scan.tcl $(OUT)/synth.v
INPUT_repair_design := $(OUT)/scan_stitch.odb
INPUT_repair_timing := $(OUT)/repair_design.odb
INPUT_detail_place := $(OUT)/repair_timing.odb
STAGES := scan_replace floorplan macro_place pin_place pdn global_place scan_stitch repair_design repair_timing detail_place
STAGE_FILES := flow/scripts/common.tcl $(SDC_FILES) $(SDC_SHARED) $(CONFIG)

define stage
$(OUT)/$(1).sum: $$(INPUT_$(1)) flow/scripts/$(1).tcl $(STAGE_FILES) FORCE | $(OUT)/logs
	@$(STAMP) $$@ "$$(SETTINGS)" $$(filter-out FORCE,$$^)

$(OUT)/$(1).odb: $(OUT)/$(1).sum
	$$(call run,$(1),$(OPENROAD) flow/scripts/$(1).tcl)
endef
$(foreach s,$(STAGES),$(eval $(call stage,$(s))))

floorplan: $(OUT)/pdn.odb
place: $(OUT)/detail_place.odb report

# Timing at the report corner, one session a mode
MODES := func shift
$(OUT)/report.sum: $(OUT)/detail_place.odb flow/scripts/report.tcl $(STAGE_FILES) $(SHIFT_SDC_FILES) FORCE | $(OUT)/logs
	@$(STAMP) $@ "$(SETTINGS)" $(filter-out FORCE,$^)

$(OUT)/timing_func.rpt $(OUT)/timing_shift.rpt &: $(OUT)/report.sum
	$(call run,report_func,env MODE=func REPORT_SDC="$(SDC_FILES)" QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/report.tcl)
	$(call run,report_shift,env MODE=shift REPORT_SDC="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/scripts/report.tcl)
	@grep -h "^worst\|^total" $(OUT)/timing_func.rpt $(OUT)/timing_shift.rpt

report: $(OUT)/timing_func.rpt

# Abstract of the placed block: LEF, and a timing model per corner, each
# written in a session of its own so that no corner takes another's delays
ABSTRACT_FILES := $(OUT)/$(DESIGN).lef $(foreach c,$(CORNERS),$(OUT)/$(DESIGN)_$(c).lib)
$(OUT)/abstract.sum: $(OUT)/detail_place.odb flow/scripts/abstract.tcl $(STAGE_FILES) FORCE | $(OUT)/logs
	@$(STAMP) $@ "$(SETTINGS)" $(filter-out FORCE,$^)

$(ABSTRACT_FILES) &: $(OUT)/abstract.sum
	$(call run,abstract,sh -c 'for corner in $(CORNERS); do CORNERS=$$corner $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done')

abstract: $(ABSTRACT_FILES)

# Views of hardened blocks come from their own level's run: the routed
# abstract and the streamed layout. Clear this level's settings from the
# environment first: a block's configuration leaves some of them unset,
# and would take this level's values.
# BLOCK_REBUILD=no takes the views as they stand in build/, for a level
# run against blocks made earlier; the level's stamps still follow their
# content.
BLOCK_REBUILD ?= yes
ifneq ($(BLOCKS),)
ifeq ($(BLOCK_REBUILD),yes)
LEVEL_SETTINGS := $(shell sed -n 's/^export \([A-Za-z_]*\) .*/\1/p' flow/config/$(LEVEL).mk)
$(BLOCK_VIEWS) $(BLOCK_GDS) &: FORCE
	@$(foreach b,$(BLOCKS),env $(addprefix -u ,$(LEVEL_SETTINGS)) $(MAKE) --no-print-directory LEVEL=$(b) abstract_final build/$(b)/final.gds &&) true
endif
endif

# Floorplan, placement and scan against the plan
CHECK_STAGE ?= detail_place
check: $(OUT)/$(CHECK_STAGE).odb
	$(call run,check_floorplan,env CHECK_DB=$(OUT)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl)
	@tail -3 $(OUT)/logs/check_floorplan.log

clean:
	rm -rf $(OUT)

# Run a script of one's own in the level's settings
SCRIPT ?=
script:
	$(OPENROAD) $(SCRIPT)

# Show that each own check fails on a spoiled input
GUARDS := constraint unconstrained macro supply
BREAKS := pin orientation keepout chain layer utilization $(if $(BLOCKS),store aspect channel partition) $(if $(filter $(STAGES),$(CHECK_STAGE)),crowding,outline)
selftest: $(OUT)/$(CHECK_STAGE).odb
	@passed=0; failed=0; \
	for guard in $(GUARDS); do \
		if GUARD=$$guard CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/guard_selftest.tcl > $(OUT)/logs/guard_$$guard.log 2>&1; then \
			echo "FAIL  guard $$guard passed a spoiled design"; failed=$$((failed + 1)); \
		else \
			echo "pass  guard $$guard stops: $$(grep -m1 -i 'error' $(OUT)/logs/guard_$$guard.log | cut -c1-100)"; passed=$$((passed + 1)); \
		fi; \
	done; \
	for item in $(BREAKS); do \
		if CHECK_BREAK=$$item CHECK_DB=$(OUT)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/logs/break_$$item.log 2>&1; then \
			echo "FAIL  check_floorplan passed a spoiled $$item"; failed=$$((failed + 1)); \
		else \
			echo "pass  check_floorplan finds a spoiled $$item: $$(grep -m1 '^FAIL' $(OUT)/logs/break_$$item.log | cut -c1-90)"; passed=$$((passed + 1)); \
		fi; \
	done; \
	echo "selftest: $$passed passed, $$failed failed"; test $$failed -eq 0

# Continuous integration: sources, bench and mutants, the partition through
# placement, the early sign-off of both levels, the own checks and the bench
# at CORRELATORS = 3
SIGNOFF_CI := build/signoff_ci
ci:
	signoff run signoff/kgde_eq.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/kgde_eq
	signoff run signoff/kgde_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/kgde_top
	$(MAKE) --no-print-directory LEVEL=kgde_eq build/kgde_eq/detail_place.odb
	$(MAKE) --no-print-directory LEVEL=kgde_top synth
	signoff run signoff/kgde_eq.toml --early build/kgde_eq/detail_place.odb --out $(SIGNOFF_CI)/kgde_eq.early
	signoff run signoff/kgde_top.toml --early build/kgde_top/synth.v --out $(SIGNOFF_CI)/kgde_top.early
	$(MAKE) --no-print-directory LEVEL=kgde_eq check CHECK_STAGE=detail_place
	$(MAKE) --no-print-directory LEVEL=kgde_eq selftest CHECK_STAGE=detail_place
	$(MAKE) --no-print-directory held_proof
	$(MAKE) --no-print-directory LEVEL=kgde_top reset_skew
	$(MAKE) --no-print-directory bench_correlators3

# Stages after placement
include flow/backend.mk

# Own checks beyond sign-off
include flow/checks_sim.mk
include flow/checks_layout.mk
include flow/checks_flat.mk
include flow/handoff.mk
include flow/checks_formal.mk

# Run make on one level with both levels' settings cleared from the
# environment: a level's configuration leaves some of the other's unset,
# and would take their values
ALL_LEVEL_SETTINGS := $(sort $(shell sed -n 's/^export \([A-Za-z_]*\) .*/\1/p' flow/config/kgde_eq.mk flow/config/kgde_top.mk))
level_make = env $(addprefix -u ,$(ALL_LEVEL_SETTINGS)) $(MAKE) --no-print-directory LEVEL=$(1)

# Whole sign-off: every level to GDS from a clean checkout, the sign-off
# command on each, then the own checks; each step's verdict is kept and the
# run goes on past a failing one, and fails at its end. The partition's
# checks run beside the top's build, and once the top is streamed four
# strands run side by side, since none reads what another writes: the
# sign-off command on the top (which reads the partition's report, so it
# waits for the partition's strand), the bench's power runs and the flat IR
# that reads their activity, the stricter antenna deck, and the other own
# checks. The top's steps take the partition as eq_gds built it.
SIGNOFF_OUT := build/signoff_full
SIGNOFF_STEPS := eq_gds top_gds eq_signoff top_signoff idle_power flat_ir eq_antenna top_antenna eq_scan top_scan \
    eq_four_state top_four_state outline_eq outline_top flat_timing clock_slew handoff
top_make = $(call level_make,kgde_top) BLOCK_REBUILD=no
signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/verdicts.txt; start=$$(date +%s); \
	step() { name=$$1; shift; echo "[signoff] $$name started at $$(date -u +%H:%M:%S)"; \
		if "$$@" > $(SIGNOFF_OUT)/$$name.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
		echo "$$verdict $$name $$(tail -1 $(SIGNOFF_OUT)/$$name.log | cut -c1-120)" | tee -a $(SIGNOFF_OUT)/verdicts.txt; }; \
	step eq_gds $(call level_make,kgde_eq) gds abstract_final; \
	{ step eq_signoff signoff run signoff/kgde_eq.toml --out $(SIGNOFF_OUT)/kgde_eq; \
	  step eq_antenna $(call level_make,kgde_eq) antenna_strict; \
	  step eq_scan $(call level_make,kgde_eq) scan_shift; \
	  step eq_four_state $(call level_make,kgde_eq) four_state; \
	  step outline_eq $(call level_make,kgde_eq) outline; } & \
	partition=$$!; \
	step top_gds $(top_make) gds; \
	{ step idle_power $(top_make) idle_power; \
	  step flat_ir $(top_make) flat_ir; } & \
	{ step top_antenna $(top_make) antenna_strict; } & \
	{ step top_scan $(top_make) scan_shift; \
	  step top_four_state $(top_make) four_state; \
	  step outline_top $(top_make) outline; \
	  step flat_timing $(top_make) flat_timing; \
	  step clock_slew $(top_make) clock_slew; } & \
	wait $$partition; \
	step top_signoff signoff run signoff/kgde_top.toml --out $(SIGNOFF_OUT)/kgde_top; \
	wait; \
	step handoff $(MAKE) --no-print-directory handoff HANDOFF_BUILD=no; \
	for name in $(SIGNOFF_STEPS); do grep -q " $$name " $(SIGNOFF_OUT)/verdicts.txt \
		|| echo "FAIL $$name gave no verdict" | tee -a $(SIGNOFF_OUT)/verdicts.txt; done; \
	echo "[signoff] done in $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_OUT)/verdicts.txt; \
	! grep -q '^FAIL' $(SIGNOFF_OUT)/verdicts.txt
