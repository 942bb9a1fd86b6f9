# Own layout checks

LAYOUT_OUT := build/checks/layout
LAYOUT_THREADS ?= 3
LAYOUT_PYTHON ?= python3
LAYOUT_OPENROAD = env THREADS=$(LAYOUT_THREADS) openroad -no_init -no_splash -exit

.PHONY: abstract_antenna_check antenna_strict clock_slew outline flat_ir flat_ir_inputs flat_ir_partition flat_ir_top flat_ir_compose netlist_of_db selftest_layout

# Slow-corner views of both levels' cells and SRAMs
LAYOUT_MACROS = $(sort $(foreach level,kgde_eq kgde_top,$(shell sed -n 's/^export MACRO_MASTERS := //p' flow/config/$(level).mk)))
LAYOUT_LIBS = $(CELL_LIB_slow) $(foreach m,$(LAYOUT_MACROS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_slow).lib)

# Outline
OUTLINE_DB ?= build/$(LEVEL)/final.odb
OUTLINE_LIMITS ?= signoff/$(LEVEL).limits.toml
OUTLINE_CHANNEL ?= 40
outline:
	@mkdir -p $(LAYOUT_OUT)/outline
	@echo "[$(LEVEL)] outline of $(OUTLINE_DB)"
	@env OUTLINE_DB=$(OUTLINE_DB) OUTLINE_LEVEL=$(LEVEL) OUTLINE_LIMITS=$(OUTLINE_LIMITS) OUTLINE_CHANNEL=$(OUTLINE_CHANNEL) \
	    OUTLINE_HALO=$(MACRO_HALO) OUTLINE_BLOCKS="$(BLOCKS)" OUTLINE_SPOIL=$(OUTLINE_SPOIL) \
	    $(LAYOUT_OPENROAD) scripts/layout_checks/outline.tcl > $(LAYOUT_OUT)/outline/$(LEVEL).log 2>&1; \
	status=$$?; grep -v '^\[INFO ODB' $(LAYOUT_OUT)/outline/$(LEVEL).log; exit $$status

# Flat static IR drop, the partition's drop below its pins added to the
# top's drop at the vias onto them, both at the workload's activity
LAYOUT_PARTITION := kgde_eq
LAYOUT_PARTITION_PIN_LAYER = $(shell sed -n 's/^export SUPPLY_PIN_LAYER := //p' flow/config/$(LAYOUT_PARTITION).mk)
FLAT_IR_PARTITION_DB ?= build/kgde_eq/final.odb
FLAT_IR_PARTITION_SPEF ?= build/kgde_eq/final_slow.spef
FLAT_IR_PARTITION_SDC ?= sdc/kgde_eq_func.sdc
FLAT_IR_PARTITION_LIB ?= build/kgde_eq/final/kgde_eq_slow.lib
FLAT_IR_TOP_DB ?= build/kgde_top/final.odb
FLAT_IR_TOP_SPEF ?= build/kgde_top/final_slow.spef
FLAT_IR_TOP_SDC ?= sdc/kgde_top_func.sdc
FLAT_IR_SUPPLY ?= $(shell echo $(notdir $(CELL_LIB_slow)) | sed -n 's/.*_\([0-9]\)p\([0-9]*\)V_.*/\1.\2/p')
FLAT_IR_ACTIVITY ?= $(POWER_OUT)/workload.saif
FLAT_IR_SCOPE ?= $(POWER_SCOPE)
FLAT_IR_INSTANCES ?= $(FLAT_INSTANCES)
FLAT_IR_ANNOTATED_MIN ?= $(POWER_ANNOTATED_MIN)
FLAT_IR_LIMIT_PCT ?= 3
FLAT_IR_SOURCES ?= edge
FLAT_IR_EDGE ?= 2.0
FLAT_IR_OUT ?= $(LAYOUT_OUT)/flat_ir
FLAT_IR_SPOIL ?= none
FLAT_IR_ENV = IR_SUPPLY=$(FLAT_IR_SUPPLY) IR_ACTIVITY=$(FLAT_IR_ACTIVITY) IR_ANNOTATED_MIN=$(FLAT_IR_ANNOTATED_MIN) \
    IR_EDGE=$(FLAT_IR_EDGE) RC_SETTINGS=$(RC_SETTINGS)

# Bring the workload's activity up to date through the idle power rules,
# then check every input before the first solve. The activity path is
# known only once checks_flat.mk is read, so it is made by a second make
# rather than named as a prerequisite.
flat_ir_inputs:
	@echo "flat_ir: activity $(FLAT_IR_ACTIVITY)"
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLAT_IR_ACTIVITY) \
	    || { echo "flat_ir: no workload activity $(FLAT_IR_ACTIVITY), so neither half can run"; exit 1; }
	@for file in $(FLAT_IR_ACTIVITY) $(FLAT_IR_PARTITION_DB) $(FLAT_IR_PARTITION_LIB) $(FLAT_IR_TOP_DB) \
	    $(filter-out placement,$(FLAT_IR_PARTITION_SPEF) $(FLAT_IR_TOP_SPEF)); do \
	    test -s $$file || { echo "flat_ir: $$file does not exist, so the check cannot run"; exit 1; }; done
	@test -n "$(FLAT_IR_SCOPE)" -a -n "$(FLAT_IR_INSTANCES)" || { echo "flat_ir: no activity scope or partition instance named"; exit 1; }

flat_ir_partition: flat_ir_inputs
	@mkdir -p $(FLAT_IR_OUT)/partition
	@rm -rf $(FLAT_IR_OUT)/partition/*
	@echo "flat_ir: partition half on $(FLAT_IR_PARTITION_DB) at the activity of $(FLAT_IR_INSTANCES)"
	@env $(FLAT_IR_ENV) IR_ROLE=partition IR_OUT=$(FLAT_IR_OUT)/partition IR_DB=$(FLAT_IR_PARTITION_DB) \
	    IR_SPEF=$(FLAT_IR_PARTITION_SPEF) IR_SDC="$(FLAT_IR_PARTITION_SDC)" IR_LIBS="$(LAYOUT_LIBS)" \
	    IR_SCOPES="$(addprefix $(FLAT_IR_SCOPE)/,$(FLAT_IR_INSTANCES))" IR_SOURCES=pins IR_SPOIL=$(FLAT_IR_SPOIL) \
	    $(LAYOUT_OPENROAD) scripts/layout_checks/ir_level.tcl > $(FLAT_IR_OUT)/partition/ir.log 2>&1 \
	    || { tail -20 $(FLAT_IR_OUT)/partition/ir.log; echo "flat_ir: partition half failed, see $(FLAT_IR_OUT)/partition/ir.log"; exit 1; }
	@grep -E '^(u_|VDD:|VSS:)' $(FLAT_IR_OUT)/partition/ir.log | sed 's/^/flat_ir:   /'

flat_ir_top: flat_ir_partition
	@mkdir -p $(FLAT_IR_OUT)/top
	@rm -f $(FLAT_IR_OUT)/top/*
	@echo "flat_ir: top half on $(FLAT_IR_TOP_DB)"
	@power=$$(sed -n 's/^total_w //p' $(FLAT_IR_OUT)/partition/power.txt); \
	test -n "$$power" || { echo "flat_ir: no partition power in $(FLAT_IR_OUT)/partition/power.txt"; exit 1; }; \
	env $(FLAT_IR_ENV) IR_ROLE=top IR_OUT=$(FLAT_IR_OUT)/top IR_DB=$(FLAT_IR_TOP_DB) \
	    IR_SPEF=$(FLAT_IR_TOP_SPEF) IR_SDC="$(FLAT_IR_TOP_SDC)" IR_LIBS="$(LAYOUT_LIBS) $(FLAT_IR_PARTITION_LIB)" \
	    IR_SCOPES=$(FLAT_IR_SCOPE) IR_SOURCES=$(FLAT_IR_SOURCES) IR_SPOIL=none IR_BLOCK_MASTER=$(LAYOUT_PARTITION) \
	    IR_BLOCK_PIN_LAYER=$(LAYOUT_PARTITION_PIN_LAYER) IR_BLOCK_POWER=$$power \
	    $(LAYOUT_OPENROAD) scripts/layout_checks/ir_level.tcl > $(FLAT_IR_OUT)/top/ir.log 2>&1 \
	    || { tail -20 $(FLAT_IR_OUT)/top/ir.log; echo "flat_ir: top half failed, see $(FLAT_IR_OUT)/top/ir.log"; exit 1; }

flat_ir_compose: flat_ir_top
	@$(LAYOUT_PYTHON) scripts/layout_checks/flat_ir.py --partition $(FLAT_IR_OUT)/partition --top $(FLAT_IR_OUT)/top \
	    --limit-pct $(FLAT_IR_LIMIT_PCT) --top-db $(FLAT_IR_TOP_DB) > $(FLAT_IR_OUT)/flat_ir.txt; \
	status=$$?; cat $(FLAT_IR_OUT)/flat_ir.txt; exit $$status

flat_ir: flat_ir_compose

# Flat clock-pin slew inside the partitions, in each mode at each corner.
# Signoff times each level alone, so it sees the partition's clock pins only
# behind its SDC's driving cell and never under the top's tree.
CLOCK_SLEW_TOP_NETLIST ?= build/kgde_top/final.v
# Each corner's SPEF, @CORNER@ standing for the corner's name
CLOCK_SLEW_TOP_SPEF ?= build/kgde_top/final_@CORNER@.spef
CLOCK_SLEW_PARTITION_NETLIST ?= build/kgde_eq/final.v
CLOCK_SLEW_PARTITION_SPEF ?= build/kgde_eq/final_@CORNER@.spef
CLOCK_SLEW_SDC_func ?= sdc/kgde_top_func.sdc
CLOCK_SLEW_SDC_shift ?= sdc/kgde_top_shift.sdc
CLOCK_SLEW_CORNERS ?= slow typ fast
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_OUT ?= $(LAYOUT_OUT)/clock_slew
CLOCK_SLEW_LIBS = $(CELL_LIB_$(1)) $(foreach m,$(LAYOUT_MACROS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(1)).lib)
CLOCK_SLEW_SESSIONS = $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(mode)/$(corner)))

clock_slew_%:
	@mode=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	echo "clock_slew: $$mode at $$corner"; \
	env SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_LIBS="$(call CLOCK_SLEW_LIBS,$(word 2,$(subst ., ,$*)))" \
	    SLEW_NETLISTS="$(CLOCK_SLEW_TOP_NETLIST) $(CLOCK_SLEW_PARTITION_NETLIST)" SLEW_TOP=kgde_top SLEW_PARTITION=$(LAYOUT_PARTITION) \
	    SLEW_TOP_SPEF=$(subst @CORNER@,$$corner,$(CLOCK_SLEW_TOP_SPEF)) SLEW_PARTITION_SPEF=$(subst @CORNER@,$$corner,$(CLOCK_SLEW_PARTITION_SPEF)) \
	    SLEW_SDC="$(CLOCK_SLEW_SDC_$(word 1,$(subst ., ,$*)))" SLEW_OUT=$(CLOCK_SLEW_OUT) \
	    sta -no_init -no_splash -exit scripts/layout_checks/clock_slew.tcl > $(CLOCK_SLEW_OUT)/$$mode.$$corner.log 2>&1 \
	    || { tail -5 $(CLOCK_SLEW_OUT)/$$mode.$$corner.log; echo "clock_slew: $$mode at $$corner failed"; }

clock_slew:
	@if [ "$(LEVEL)" != kgde_top ]; then echo "clock_slew runs flat at the top (LEVEL=kgde_top); a level alone is signoff's"; exit 1; fi
	@for file in $(CLOCK_SLEW_TOP_NETLIST) $(CLOCK_SLEW_PARTITION_NETLIST) \
	    $(foreach c,$(CLOCK_SLEW_CORNERS),$(subst @CORNER@,$(c),$(CLOCK_SLEW_PARTITION_SPEF) $(filter-out none,$(CLOCK_SLEW_TOP_SPEF)))); do \
	    test -f $$file || { echo "clock_slew: $$file does not exist"; exit 1; }; done
	@mkdir -p $(CLOCK_SLEW_OUT)
	@rm -f $(CLOCK_SLEW_OUT)/*.result
	@start=$$(date +%s); \
	echo $(subst /,.,$(CLOCK_SLEW_SESSIONS)) | tr ' ' '\n' | \
	    xargs -P $(LAYOUT_THREADS) -I{} $(MAKE) --no-print-directory clock_slew_{}; \
	$(LAYOUT_PYTHON) scripts/layout_checks/clock_slew_table.py $(CLOCK_SLEW_OUT) $(CLOCK_SLEW_SESSIONS) > $(CLOCK_SLEW_OUT)/table.txt; \
	status=$$?; cat $(CLOCK_SLEW_OUT)/table.txt; echo "clock_slew: $$(( $$(date +%s) - start )) s"; exit $$status

# Netlist of an existing database, for runs on earlier or reference
# layouts, and with LAYOUT_NETLIST_SPEF wires estimated from its placement
LAYOUT_NETLIST_DB ?=
LAYOUT_NETLIST_OUT ?=
LAYOUT_NETLIST_SPEF ?=
netlist_of_db:
	@mkdir -p $(dir $(LAYOUT_NETLIST_OUT))
	@{ echo 'foreach lib {$(LAYOUT_LIBS)} { read_liberty $$lib }'; \
	  echo "read_db $(LAYOUT_NETLIST_DB)"; \
	  echo "write_verilog -remove_cells {$(FILL_CELLS)} $(LAYOUT_NETLIST_OUT)"; \
	  $(if $(LAYOUT_NETLIST_SPEF),echo "source $(RC_SETTINGS); estimate_parasitics -placement -spef_file $(LAYOUT_NETLIST_SPEF)";) true; } > $(LAYOUT_NETLIST_OUT).tcl
	@$(LAYOUT_OPENROAD) $(LAYOUT_NETLIST_OUT).tcl > $(LAYOUT_NETLIST_OUT).log 2>&1 || { tail -5 $(LAYOUT_NETLIST_OUT).log; exit 1; }
	@echo "wrote $(LAYOUT_NETLIST_OUT)"

# Self-test: each check passes its inputs, then fails on a spoiled copy
LAYOUT_SELFTEST_OUT := $(LAYOUT_OUT)/selftest
selftest_layout:
	@mkdir -p $(LAYOUT_SELFTEST_OUT)
	@passed=0; failed=0; \
	expect() { \
		want=$$1; name=$$2; shift 2; \
		if "$$@" > $(LAYOUT_SELFTEST_OUT)/$$name.log 2>&1; then got=pass; else got=fail; fi; \
		if [ $$got = $$want ]; then \
			echo "pass  $$name: $$want, $$(grep -m1 -E '^(FAIL|pass|miss|spoiling|Error: ir_level|flat_ir: .*(does not exist|no workload))' $(LAYOUT_SELFTEST_OUT)/$$name.log | cut -c1-90)"; passed=$$((passed + 1)); \
		else \
			echo "FAIL  $$name: expected $$want, got $$got, see $(LAYOUT_SELFTEST_OUT)/$$name.log"; failed=$$((failed + 1)); \
		fi; \
	}; \
	run="$(MAKE) --no-print-directory LEVEL=kgde_top"; \
	expect pass outline $$run outline; \
	expect fail outline_channel $$run outline OUTLINE_SPOIL=channel; \
	expect pass flat_ir $$run flat_ir FLAT_IR_OUT=$(LAYOUT_SELFTEST_OUT)/flat_ir; \
	single="FLAT_IR_INSTANCES=$(firstword $(FLAT_IR_INSTANCES))"; \
	expect fail flat_ir_current $$run flat_ir FLAT_IR_OUT=$(LAYOUT_SELFTEST_OUT)/flat_ir_current FLAT_IR_SPOIL=current $$single; \
	expect fail flat_ir_west $$run flat_ir FLAT_IR_OUT=$(LAYOUT_SELFTEST_OUT)/flat_ir_west FLAT_IR_SPOIL=west $$single; \
	expect fail flat_ir_source $$run flat_ir FLAT_IR_OUT=$(LAYOUT_SELFTEST_OUT)/flat_ir_source FLAT_IR_SPOIL=source $$single; \
	expect fail flat_ir_no_top $$run flat_ir FLAT_IR_OUT=$(LAYOUT_SELFTEST_OUT)/flat_ir_no_top FLAT_IR_TOP_DB=$(LAYOUT_SELFTEST_OUT)/missing.odb; \
	expect fail flat_ir_no_activity $$run flat_ir FLAT_IR_OUT=$(LAYOUT_SELFTEST_OUT)/flat_ir_no_activity FLAT_IR_ACTIVITY=$(LAYOUT_SELFTEST_OUT)/missing.saif; \
	expect fail flat_ir_scope $$run flat_ir FLAT_IR_OUT=$(LAYOUT_SELFTEST_OUT)/flat_ir_scope FLAT_IR_SCOPE=$(patsubst %/,%,$(dir $(FLAT_IR_SCOPE))) $$single; \
	sed -E 's/^set_max_transition [0-9.]+/set_max_transition 0.05/' sdc/kgde_top.sdc > $(LAYOUT_SELFTEST_OUT)/kgde_top.sdc; \
	sed 's#source sdc/kgde_top.sdc#source $(LAYOUT_SELFTEST_OUT)/kgde_top.sdc#' sdc/kgde_top_func.sdc > $(LAYOUT_SELFTEST_OUT)/kgde_top_func.sdc; \
	grep -q '^set_max_transition 0.05 ' $(LAYOUT_SELFTEST_OUT)/kgde_top.sdc && grep -q '$(LAYOUT_SELFTEST_OUT)' $(LAYOUT_SELFTEST_OUT)/kgde_top_func.sdc \
	    || { echo "FAIL  the lowered SDC copy was not made"; failed=$$((failed + 1)); }; \
	expect pass clock_slew $$run clock_slew CLOCK_SLEW_MODES=func CLOCK_SLEW_CORNERS=slow CLOCK_SLEW_OUT=$(LAYOUT_SELFTEST_OUT)/clock_slew; \
	expect fail clock_slew_limit $$run clock_slew CLOCK_SLEW_MODES=func CLOCK_SLEW_CORNERS=slow CLOCK_SLEW_OUT=$(LAYOUT_SELFTEST_OUT)/clock_slew_limit \
	    CLOCK_SLEW_SDC_func=$(LAYOUT_SELFTEST_OUT)/kgde_top_func.sdc; \
	eq="$(MAKE) --no-print-directory LEVEL=kgde_eq"; \
	expect pass abstract_antenna $$eq abstract_antenna_check; \
	expect fail abstract_antenna_wire $$eq abstract_antenna_check ABSTRACT_ANTENNA_SPOIL=--spoil; \
	echo "selftest_layout: $$passed passed, $$failed failed"; test $$failed -eq 0

# Abstract antenna figures counted again from the DEF
abstract_antenna_check:
	@$(ABSTRACT_ANTENNA_CHECK) $(ABSTRACT_ANTENNA_SPOIL)

# Stricter antenna deck: the kit's deck, with a gate's metal on each layer
# excused only where that layer already joins a diffusion. The kit's own
# deck excuses every layer once any layer joins one, so it passes a gate
# whose driver only a higher metal reaches.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_STRICT_GDS ?= build/$(LEVEL)/final.gds
ANTENNA_STRICT_OUT ?= $(LAYOUT_OUT)/antenna_strict/$(LEVEL)
ANTENNA_STRICT_THREADS ?= 4
antenna_strict:
	@mkdir -p $(ANTENNA_STRICT_OUT)
	@rm -f $(ANTENNA_STRICT_OUT)/antenna.lyrdb $(ANTENNA_STRICT_OUT)/antenna.log
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $(ANTENNA_DECK) > $(ANTENNA_STRICT_OUT)/strict.drc
	@echo "[$(LEVEL)] stricter antenna deck on $(ANTENNA_STRICT_GDS)"
	@klayout -b -r $(ANTENNA_STRICT_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_STRICT_GDS)) -rd topcell=$(DESIGN) \
	    -rd report=$(abspath $(ANTENNA_STRICT_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_STRICT_THREADS) \
	    > $(ANTENNA_STRICT_OUT)/antenna.log 2>&1; \
	status=$$?; python3 scripts/layout_checks/antenna_strict.py --deck $(ANTENNA_STRICT_OUT)/strict.drc \
	    --log $(ANTENNA_STRICT_OUT)/antenna.log --report $(ANTENNA_STRICT_OUT)/antenna.lyrdb --status $$status \
	    > $(ANTENNA_STRICT_OUT)/summary.txt; status=$$?; cat $(ANTENNA_STRICT_OUT)/summary.txt; exit $$status
