# Flat timing and idle power of the subsystem

FLAT_OUT ?= build/checks/flat
FLAT_TOP ?= kgde_top
FLAT_TOP_DIR ?= build/kgde_top
FLAT_BLOCK_DIR ?= build/kgde_eq
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/final_slow.spef
FLAT_BLOCK_NETLIST ?= $(FLAT_BLOCK_DIR)/final.v
FLAT_BLOCK_SPEF ?= $(FLAT_BLOCK_DIR)/final_slow.spef
FLAT_INSTANCES ?= u_eq0 u_eq1 u_eq2 u_eq3
FLAT_MACROS ?= RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow typ fast
FLAT_SDC_func ?= sdc/kgde_top_func.sdc
FLAT_SDC_shift ?= sdc/kgde_top_shift.sdc
FLAT_CLOCK_TREE ?= 1
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_JOBS ?= 3
FLAT_STA := sta -no_init -no_splash -exit
STAMP ?= scripts/stamp
flat_corner_spef = FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/final_$(1).spef FLAT_BLOCK_SPEF=$(FLAT_BLOCK_DIR)/final_$(1).spef
flat_liberty = $(CELL_LIB_$(1)) $(foreach m,$(FLAT_MACROS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(1)).lib)
FLAT_ENV = FLAT_TOP=$(FLAT_TOP) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" \
    FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) FLAT_INSTANCES="$(FLAT_INSTANCES)" \
    FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE)

.PHONY: flat_timing flat_sessions idle_power power_reports selftest_flat flat_force

# Run one tool into its log and show the log's tail on failure
define flat_run
	@echo "[flat] $(1)"
	@mkdir -p $(FLAT_OUT)/logs
	@start=$$(date +%s); \
	$(2) > $(FLAT_OUT)/logs/$(1).log 2>&1 || { grep -v '^Warning 1010' $(FLAT_OUT)/logs/$(1).log | tail -20; \
	    echo "[flat] $(1) failed, see $(FLAT_OUT)/logs/$(1).log"; exit 1; }; \
	echo "[flat] $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Flat timing: a session for each mode and corner, then the tables and verdict
FLAT_SESSIONS := $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(FLAT_OUT)/timing/$(m)_$(c).rpt))
.PHONY: $(FLAT_SESSIONS)

define flat_session
$(FLAT_OUT)/timing/$(1)_$(2).rpt:
	@mkdir -p $(FLAT_OUT)/timing
	$$(call flat_run,timing_$(1)_$(2),env $(FLAT_ENV) $(call flat_corner_spef,$(2)) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC="$(FLAT_SDC_$(1))" \
	    FLAT_LIBERTY="$(call flat_liberty,$(2))" FLAT_REPORT=$$@ $(FLAT_STA) scripts/flat/flat_timing.tcl)
endef
$(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(eval $(call flat_session,$(m),$(c)))))

flat_sessions: $(FLAT_SESSIONS)

flat_timing:
	@rm -f $(FLAT_SESSIONS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(FLAT_JOBS) flat_sessions
	@python3 scripts/flat/flat_summary.py --reports $(FLAT_OUT)/timing --modes "$(FLAT_MODES)" \
	    --corners "$(FLAT_CORNERS)" --instances "$(FLAT_INSTANCES)" --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) \
	    --out $(FLAT_OUT)/flat_timing.rpt

# Idle power: gate simulation of the testbench on the final netlists
POWER_OUT := $(FLAT_OUT)/power
POWER_RUNS := idle workload
POWER_CORNER ?= slow
POWER_LIMIT ?= 0.15
POWER_ANNOTATED_MIN ?= 0.9
POWER_WINDOW_CYCLES ?= 0
POWER_SCOPE ?= kgde_power_tb/bench/dut
POWER_SDC ?= $(FLAT_SDC_func)
FLAT_CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FLAT_SRAM_VERILOG := $(foreach m,$(FLAT_MACROS),$(SRAM_DIR)/verilog/$(m).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FLAT_BENCH_SOURCES := tb/kgde_tb.sv $(wildcard tb/*.svh) rtl/kgde_params.vh
POWER_SIM := $(POWER_OUT)/sim/kgde_power_tb
# Compile jobs of the simulation's build. The build runs once, after the
# top's GDS, beside the other strands. On candidate run 9's netlists it took
# 1,059 s at 3 jobs in that run, and by hand 629 s at 6 jobs and 465 s at 12
# (builds with --threads 4 and with -O2, below). The simulation stays on one
# thread and -Os: built with --threads 4, or with -O2, the same run of 8,000
# workload cycles took 282 s and 336 s against 211 s (runs/power_sim_speed.rst).
POWER_BUILD_JOBS ?= 8

$(POWER_OUT)/sg13g2_stdcell.v: scripts/flat/cell_models.py $(FLAT_CELL_VERILOG)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	python3 scripts/flat/cell_models.py $(FLAT_CELL_VERILOG)/sg13g2_stdcell.v $@

# Rebuild the simulation and the traces on content, not dates: the build
# takes a quarter of an hour and the workload's trace most of an hour
$(POWER_OUT)/sim.sum: $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(POWER_OUT)/sg13g2_stdcell.v scripts/flat/power_window.sv \
    $(FLAT_BENCH_SOURCES) flat_force
	@$(STAMP) $@ "" $(filter-out flat_force,$^)

$(POWER_OUT)/window.sum: flat_force
	@mkdir -p $(@D)
	@$(STAMP) $@ "window_cycles=$(POWER_WINDOW_CYCLES)"

$(POWER_OUT)/report.sum: flat_force
	@mkdir -p $(@D)
	@$(STAMP) $@ "corner=$(POWER_CORNER) scope=$(POWER_SCOPE) least=$(POWER_ANNOTATED_MIN) tree=$(FLAT_CLOCK_TREE) top_spef=$(FLAT_TOP_SPEF)"

# Trace names that begin with an underscore too: most of the synthesised
# cells are named so, and read_saif finds a pin only inside its cell's scope
$(POWER_SIM): $(POWER_OUT)/sim.sum
	$(call flat_run,power_build,verilator --binary --timing --trace-saif --trace-underscore -j $(POWER_BUILD_JOBS) -Wno-fatal -Wno-lint \
	    -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL --timescale 1ns/1ps -Irtl -Itb \
	    --top-module kgde_power_tb -Mdir $(POWER_OUT)/sim -o kgde_power_tb scripts/flat/power_window.sv tb/kgde_tb.sv \
	    $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(POWER_OUT)/sg13g2_stdcell.v $(FLAT_CELL_VERILOG)/sg13g2_udp.v $(FLAT_SRAM_VERILOG))

# Traces to each edge of a run's window, and the window's activity
define power_trace
$(POWER_OUT)/$(1)_$(2).saif: $(POWER_SIM) $(POWER_OUT)/window.sum
	$$(call flat_run,power_$(1)_$(2),$(POWER_SIM) +test=$(1) +window=$(2) +window_cycles=$(POWER_WINDOW_CYCLES) +saif=$$@)
	@grep '^WINDOW' $(FLAT_OUT)/logs/power_$(1)_$(2).log
endef
$(foreach r,$(POWER_RUNS),$(foreach e,start end,$(eval $(call power_trace,$(r),$(e)))))

define power_run
$(POWER_OUT)/$(1).saif: $(POWER_OUT)/$(1)_start.saif $(POWER_OUT)/$(1)_end.saif scripts/flat/saif_window.py
	$$(call flat_run,power_window_$(1),python3 scripts/flat/saif_window.py $(POWER_OUT)/$(1)_start.saif $(POWER_OUT)/$(1)_end.saif $$@)
	@tail -1 $(FLAT_OUT)/logs/power_window_$(1).log

$(POWER_OUT)/$(1).rpt: $(POWER_OUT)/$(1).saif $(FLAT_TOP_NETLIST) $(FLAT_BLOCK_NETLIST) $(FLAT_BLOCK_SPEF) \
    $(FLAT_TOP_SPEF) $(POWER_SDC) scripts/flat/idle_power.tcl $(POWER_OUT)/report.sum
	$$(call flat_run,power_report_$(1),env $(FLAT_ENV) POWER_RUN=$(1) POWER_CORNER=$(POWER_CORNER) \
	    POWER_LIBERTY="$(call flat_liberty,$(POWER_CORNER))" POWER_SDC="$(POWER_SDC)" POWER_ACTIVITY=$$< \
	    POWER_SCOPE=$(POWER_SCOPE) POWER_ANNOTATED_MIN=$(POWER_ANNOTATED_MIN) POWER_REPORT=$$@ \
	    $(FLAT_STA) scripts/flat/idle_power.tcl)
	@grep 'pins annotated' $(FLAT_OUT)/logs/power_report_$(1).log
endef
$(foreach r,$(POWER_RUNS),$(eval $(call power_run,$(r))))

power_reports: $(foreach r,$(POWER_RUNS),$(POWER_OUT)/$(r).rpt)

idle_power:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(FLAT_JOBS) power_reports
	@python3 scripts/flat/power_summary.py --idle $(POWER_OUT)/idle --workload $(POWER_OUT)/workload \
	    --limit $(POWER_LIMIT) --out $(FLAT_OUT)/idle_power.rpt

# Self-test: each check fails on a spoiled input
FLAT_SELFTEST_OUT := $(FLAT_OUT)/selftest
flat_selftest_session = env $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBERTY="$(call flat_liberty,slow)" $(1) \
    $(FLAT_STA) scripts/flat/flat_timing.tcl
flat_selftest_summary = python3 scripts/flat/flat_summary.py --reports $(FLAT_SELFTEST_OUT)/$(1) --modes func --corners slow \
    --instances "$(FLAT_INSTANCES)" --unannotated-limit 1000000000 --out $(FLAT_SELFTEST_OUT)/$(1).rpt > /dev/null

selftest_flat: $(POWER_OUT)/idle.rpt
	@mkdir -p $(FLAT_SELFTEST_OUT)/same $(FLAT_SELFTEST_OUT)/short
	@rm -f $(FLAT_SELFTEST_OUT)/*.rpt $(FLAT_SELFTEST_OUT)/*/*.rpt
	@cp $(FLAT_SDC_func) $(FLAT_SELFTEST_OUT)/same/kgde_top_func.sdc
	@sed 's/^set clock_period 7.27$$/set clock_period 1.0/' $(FLAT_SDC_func) > $(FLAT_SELFTEST_OUT)/short/kgde_top_func.sdc
	@grep -q '^set clock_period 1.0$$' $(FLAT_SELFTEST_OUT)/short/kgde_top_func.sdc || { echo "selftest_flat: clk period not found in $(FLAT_SDC_func)"; exit 1; }
	@passed=0; failed=0; \
	echo "[flat] selftest: partition SPEF missing"; \
	if $(call flat_selftest_session,FLAT_BLOCK_SPEF=$(FLAT_SELFTEST_OUT)/missing.spef FLAT_SDC="$(FLAT_SDC_func)" \
	    FLAT_REPORT=$(FLAT_SELFTEST_OUT)/missing.rpt) > $(FLAT_SELFTEST_OUT)/missing.log 2>&1; then \
		echo "FAIL  flat timing ran without the partition's SPEF"; failed=$$((failed + 1)); \
	elif grep -q "missing or empty input $(FLAT_SELFTEST_OUT)/missing.spef" $(FLAT_SELFTEST_OUT)/missing.log; then \
		echo "pass  flat timing stops: $$(grep -m1 ERROR $(FLAT_SELFTEST_OUT)/missing.log)"; passed=$$((passed + 1)); \
	else \
		echo "FAIL  flat timing failed for another reason, see $(FLAT_SELFTEST_OUT)/missing.log"; failed=$$((failed + 1)); \
	fi; \
	echo "[flat] selftest: clk period 1.0 ns in a copy of the func SDC, against an unchanged copy"; \
	for case in same short; do \
		$(call flat_selftest_session,FLAT_SDC=$(FLAT_SELFTEST_OUT)/$$case/kgde_top_func.sdc \
		    FLAT_REPORT=$(FLAT_SELFTEST_OUT)/$$case/func_slow.rpt) > $(FLAT_SELFTEST_OUT)/$$case.log 2>&1 & \
	done; wait; \
	same=$$(awk '/^summary setup/ {print $$4}' $(FLAT_SELFTEST_OUT)/same/func_slow.rpt); \
	short=$$(awk '/^summary setup/ {print $$4}' $(FLAT_SELFTEST_OUT)/short/func_slow.rpt); \
	if [ -z "$$same" ] || [ -z "$$short" ]; then \
		echo "FAIL  flat timing gave no setup slack, see $(FLAT_SELFTEST_OUT)/same.log and short.log"; failed=$$((failed + 1)); \
	elif $(call flat_selftest_summary,short); then \
		echo "FAIL  flat timing passed a 1.0 ns clock"; failed=$$((failed + 1)); \
	elif awk -v same=$$same -v short=$$short 'BEGIN { exit !(short < same - 3.0) }'; then \
		echo "pass  flat timing fails: setup WNS $$short ns against $$same ns at 7.27 ns"; passed=$$((passed + 1)); \
	else \
		echo "FAIL  setup WNS $$short ns at 1.0 ns is not 3 ns below $$same ns at 7.27 ns"; failed=$$((failed + 1)); \
	fi; \
	echo "[flat] selftest: activity read at the wrong scope"; \
	if env $(FLAT_ENV) POWER_RUN=idle POWER_CORNER=$(POWER_CORNER) POWER_LIBERTY="$(call flat_liberty,$(POWER_CORNER))" \
	    POWER_SDC="$(POWER_SDC)" POWER_ACTIVITY=$(POWER_OUT)/idle.saif POWER_SCOPE=kgde_power_tb/bench \
	    POWER_ANNOTATED_MIN=$(POWER_ANNOTATED_MIN) POWER_REPORT=$(FLAT_SELFTEST_OUT)/scope.rpt \
	    $(FLAT_STA) scripts/flat/idle_power.tcl > $(FLAT_SELFTEST_OUT)/scope.log 2>&1; then \
		echo "FAIL  idle power took activity from the wrong scope"; failed=$$((failed + 1)); \
	elif grep -q "the activity file annotates" $(FLAT_SELFTEST_OUT)/scope.log; then \
		echo "pass  idle power stops: $$(grep -m1 ERROR $(FLAT_SELFTEST_OUT)/scope.log | cut -c1-110)"; passed=$$((passed + 1)); \
	else \
		echo "FAIL  idle power failed for another reason, see $(FLAT_SELFTEST_OUT)/scope.log"; failed=$$((failed + 1)); \
	fi; \
	echo "[flat] selftest: window traces in the wrong order"; \
	if python3 scripts/flat/saif_window.py $(POWER_OUT)/idle_end.saif $(POWER_OUT)/idle_start.saif \
	    $(FLAT_SELFTEST_OUT)/reversed.saif > $(FLAT_SELFTEST_OUT)/reversed.log 2>&1; then \
		echo "FAIL  the window script took an end trace for the start"; failed=$$((failed + 1)); \
	else \
		echo "pass  the window script stops: $$(tail -1 $(FLAT_SELFTEST_OUT)/reversed.log | cut -c1-100)"; passed=$$((passed + 1)); \
	fi; \
	rm -f $(FLAT_SELFTEST_OUT)/reversed.saif; \
	echo "selftest_flat: $$passed passed, $$failed failed"; test $$failed -eq 0
