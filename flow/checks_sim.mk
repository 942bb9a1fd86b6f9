# Scan shift and four-state simulation
# One level a run, like the flow: make scan_shift LEVEL=kgde_top

.PHONY: scan_shift four_state selftest_sim reset_skew
SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SIM_HOME := build/checks/sim
SIM_LEVEL := $(SIM_HOME)/$(LEVEL)
SIM_PYTHON ?= python3
SIM_IVERILOG := iverilog -g2012
SIM_VVP := vvp -n
SIM_TIMEOUT := 600

# Inputs, each overridable
SIM_NETLIST ?= build/$(LEVEL)/final.v
SIM_BLOCK_NETLISTS ?= $(foreach b,$(BLOCKS),build/$(b)/final.v)
SIM_SYNCHRONIZERS ?= $(foreach l,$(LEVEL) $(BLOCKS),$(l)=build/$(l)/synchronizers.txt)
SIM_LENGTHS ?=
SCAN_SHIFT_DIR ?= $(SIM_LEVEL)/scan_shift
SCAN_SHIFT_RUN ?= yes
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_NETLIST ?= $(wildcard build/$(LEVEL)/final.v)
FOUR_STATE_CYCLES ?=
FOUR_STATE_DIR ?= $(SIM_LEVEL)/four_state

# Kit models: the level's SRAMs and its blocks'
SIM_MACROS := $(sort $(MACRO_MASTERS) $(foreach b,$(BLOCKS),$(shell sed -n 's/^export MACRO_MASTERS := //p' flow/config/$(b).mk)))
SIM_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS := $(SIM_HOME)/models/sg13g2_stdcell.v $(SIM_CELL_DIR)/sg13g2_udp.v \
    $(foreach m,$(SIM_MACROS),$(SRAM_DIR)/verilog/$(m).v) $(wildcard $(SRAM_DIR)/verilog/RM_IHPSG13_[12]P_core_behavioral_bm_bist*.v)
SIM_LIBERTY := $(CELL_LIB_typ) $(foreach m,$(SIM_MACROS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_typ).lib)

# Run a step into a log, print the log's tail on failure
define sim_step
	@echo "[$(LEVEL)] $(1)"
	@start=$$(date +%s); \
	$(2) > $(3) 2>&1 || { tail -30 $(3); echo "[$(LEVEL)] $(1) failed, see $(3)"; exit 1; }; \
	echo "[$(LEVEL)] $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Stop on an input that is not there
define sim_require
	@for file in $(1); do test -f $$file || { echo "[$(LEVEL)] missing input $$file"; exit 1; }; done
endef

# Give the kit's flops and latches 0.1 ns from clock to Q. With none, a flop
# behind a deeper branch of the zero-delay clock tree takes its neighbour's
# new value in the same edge and chains lose bits.
$(SIM_HOME)/models/sg13g2_stdcell.v: $(SIM_CELL_DIR)/sg13g2_stdcell.v flow/checks_sim.mk
	@mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' $< > $@.tmp
	@count=$$(grep -c 'buf #0.1 (Q' $@.tmp); echo "cell models: $$count outputs delayed"; \
	test $$count -ge 20 || { echo "the kit's flop models no longer match, no delay added"; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# Scan shift: trace the chains, then shift a pattern through every one
scan_shift: $(SIM_HOME)/models/sg13g2_stdcell.v
	$(call sim_require,$(SIM_NETLIST) $(SIM_BLOCK_NETLISTS) $(SIM_LENGTHS) $(SIM_MODELS) $(SIM_LIBERTY))
	@mkdir -p $(SCAN_SHIFT_DIR)
	$(call sim_step,netlist,yosys -q -p "$(foreach l,$(SIM_LIBERTY),read_liberty -lib $(l);) \
	    read_verilog $(SIM_BLOCK_NETLISTS) $(SIM_NETLIST); hierarchy -check -top $(DESIGN); \
	    write_json $(SCAN_SHIFT_DIR)/netlist.json",$(SCAN_SHIFT_DIR)/netlist.log)
	$(call sim_step,trace,$(SIM_PYTHON) scripts/scan_shift/trace_chains.py --json $(SCAN_SHIFT_DIR)/netlist.json --top $(DESIGN) \
	    --synchronizers $(SIM_SYNCHRONIZERS) --max-length $(SCAN_MAX_LENGTH) --out $(SCAN_SHIFT_DIR)/chains.json,$(SCAN_SHIFT_DIR)/trace.log)
	@grep "synchronizer\|FAIL" $(SCAN_SHIFT_DIR)/trace.log || true
	$(call sim_step,bench,$(SIM_PYTHON) scripts/scan_shift/shift_bench.py --chains $(SCAN_SHIFT_DIR)/chains.json \
	    $(if $(SIM_LENGTHS),--lengths $(SIM_LENGTHS)) --out $(SCAN_SHIFT_DIR)/scan_shift_tb.v,$(SCAN_SHIFT_DIR)/bench.log)
	@rm -f $(SCAN_SHIFT_DIR)/shift.log
ifeq ($(SCAN_SHIFT_RUN),yes)
	$(call sim_step,compile,$(SIM_IVERILOG) -s scan_shift_tb -o $(SCAN_SHIFT_DIR)/scan_shift.vvp $(SCAN_SHIFT_DIR)/scan_shift_tb.v \
	    $(SIM_NETLIST) $(SIM_BLOCK_NETLISTS) $(SIM_MODELS),$(SCAN_SHIFT_DIR)/compile.log)
	$(call sim_step,shift,timeout $(SIM_TIMEOUT) $(SIM_VVP) $(SCAN_SHIFT_DIR)/scan_shift.vvp,$(SCAN_SHIFT_DIR)/shift.log)
endif
	@$(SIM_PYTHON) scripts/scan_shift/scan_report.py --chains $(SCAN_SHIFT_DIR)/chains.json --log $(SCAN_SHIFT_DIR)/shift.log \
	    --out $(SCAN_SHIFT_DIR)/scan_shift.rpt

# Four-state reset run on the RTL, and on the gate netlist when there is one
FOUR_STATE_VIEWS := rtl $(if $(FOUR_STATE_NETLIST),gate)
FOUR_STATE_SOURCES_rtl := $(FOUR_STATE_RTL)
FOUR_STATE_SOURCES_gate := $(FOUR_STATE_NETLIST) $(SIM_BLOCK_NETLISTS)

define four_state_view
	$(call sim_step,compile_$(1),$(SIM_IVERILOG) -s four_state_tb -I scripts/four_state -I $(RTL_INCLUDE) \
	    -o $(FOUR_STATE_DIR)/$(1).vvp scripts/four_state/$(DESIGN)_tb.v $(FOUR_STATE_SOURCES_$(1)) $(SIM_MODELS),$(FOUR_STATE_DIR)/compile_$(1).log)
	$(call sim_step,run_$(1),timeout $(SIM_TIMEOUT) $(SIM_VVP) $(FOUR_STATE_DIR)/$(1).vvp \
	    $(if $(FOUR_STATE_CYCLES),+cycles=$(FOUR_STATE_CYCLES)),$(FOUR_STATE_DIR)/run_$(1).log)
	@grep "^four_state" $(FOUR_STATE_DIR)/run_$(1).log
endef

four_state: $(SIM_HOME)/models/sg13g2_stdcell.v
	$(call sim_require,$(foreach v,$(FOUR_STATE_VIEWS),$(FOUR_STATE_SOURCES_$(v))) $(SIM_MODELS))
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "[$(LEVEL)] four_state views: $(FOUR_STATE_VIEWS)$(if $(FOUR_STATE_NETLIST),, (no gate netlist given))"
	$(call four_state_view,rtl)
	$(if $(FOUR_STATE_NETLIST),$(call four_state_view,gate))
	@$(SIM_PYTHON) scripts/four_state/four_state_report.py --level $(DESIGN) \
	    $(foreach v,$(FOUR_STATE_VIEWS),--run $(v) $(FOUR_STATE_DIR)/run_$(v).log) --out $(FOUR_STATE_DIR)/four_state.rpt

# Reset skew at the ring handshakes: the whole top on the kit's clock-gate
# and SRAM models, with one handshake flop clearing ahead of its reset net
RESET_SKEW_DIR ?= build/checks/reset_skew
RESET_SKEW_RTL ?= $(sort $(wildcard rtl/*.v))
RESET_SKEW_MODELS := $(SIM_CELL_DIR)/sg13g2_stdcell.v $(SIM_CELL_DIR)/sg13g2_udp.v \
    $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(SRAM_DIR)/verilog/$(m).v) \
    $(wildcard $(SRAM_DIR)/verilog/RM_IHPSG13_[12]P_core_behavioral_bm_bist*.v)

reset_skew:
	$(call sim_require,$(RESET_SKEW_RTL) $(RESET_SKEW_MODELS) scripts/reset_skew/reset_skew_tb.v)
	@mkdir -p $(RESET_SKEW_DIR)
	$(call sim_step,compile_skew,$(SIM_IVERILOG) -s reset_skew_tb -I $(RTL_INCLUDE) -o $(RESET_SKEW_DIR)/reset_skew.vvp \
	    scripts/reset_skew/reset_skew_tb.v $(RESET_SKEW_RTL) $(RESET_SKEW_MODELS),$(RESET_SKEW_DIR)/compile.log)
	@echo "[$(LEVEL)] reset_skew run, log in $(RESET_SKEW_DIR)/run.log"
	@{ timeout $(SIM_TIMEOUT) $(SIM_VVP) $(RESET_SKEW_DIR)/reset_skew.vvp; echo "reset_skew exit $$?"; } 2>&1 \
	    | tee $(RESET_SKEW_DIR)/run.log | grep --line-buffered "^trial\|^reset_skew\|MISS\|FATAL\|rror"
	@grep -q "^reset_skew exit 0$$" $(RESET_SKEW_DIR)/run.log && grep -q "^reset_skew: [1-9][0-9]* trials, 0 misses$$" $(RESET_SKEW_DIR)/run.log \
	    || { echo "[$(LEVEL)] reset_skew failed, see $(RESET_SKEW_DIR)/run.log"; exit 1; }

# Selftest: each check must fail on a spoiled input, and for the right reason
SIM_SELFTEST_DIR := $(SIM_LEVEL)/selftest
SIM_JOBS ?= 3
SIM_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(LEVEL)

# Control register of each level whose reset is removed, in the RTL and as a flop
SIM_BREAK_FILE_kgde_eq := kgde_eq_control.v
SIM_BREAK_LINE_kgde_eq := sts_ready <= 1'b0;
SIM_BREAK_FLOP_kgde_eq := sts_ready_reg
SIM_BREAK_OUTPUT_kgde_eq := sts_ready
SIM_BREAK_FILE_kgde_top := kgde_top_arbiter.v
SIM_BREAK_LINE_kgde_top := fit_port  <= 2'd0;
SIM_BREAK_FLOP_kgde_top := fit_port[0]_reg
SIM_BREAK_OUTPUT_kgde_top := fit_port

# Cases as target arguments and the line the failure must print
SIM_CASES := tied skipped gate synchronizer missing noreset noreset_gate
SIM_CASE_tied := scan_shift SCAN_SHIFT_DIR=$(SIM_SELFTEST_DIR)/tied SIM_NETLIST=$(SIM_SELFTEST_DIR)/tied.v SCAN_SHIFT_RUN=no
SIM_EXPECT_tied := reaches constant
SIM_CASE_skipped := scan_shift SCAN_SHIFT_DIR=$(SIM_SELFTEST_DIR)/skipped SIM_NETLIST=$(SIM_SELFTEST_DIR)/skipped.v \
    SIM_LENGTHS=$(SIM_SELFTEST_DIR)/baseline/chains.json
SIM_EXPECT_skipped := FAIL +fail
SIM_CASE_gate := scan_shift SCAN_SHIFT_DIR=$(SIM_SELFTEST_DIR)/gate SIM_NETLIST=$(SIM_SELFTEST_DIR)/gate.v
SIM_EXPECT_gate := FAIL +fail .*got x
SIM_CASE_synchronizer := scan_shift SCAN_SHIFT_DIR=$(SIM_SELFTEST_DIR)/synchronizer SIM_SYNCHRONIZERS=$(LEVEL)=$(SIM_SELFTEST_DIR)/synchronizer.txt \
    SCAN_SHIFT_RUN=no
SIM_EXPECT_synchronizer := ends on synchronizer first stage
SIM_CASE_missing := scan_shift SCAN_SHIFT_DIR=$(SIM_SELFTEST_DIR)/missing SIM_NETLIST=$(SIM_SELFTEST_DIR)/absent.v
SIM_EXPECT_missing := missing input
SIM_CASE_noreset := four_state FOUR_STATE_DIR=$(SIM_SELFTEST_DIR)/noreset FOUR_STATE_NETLIST= \
    FOUR_STATE_RTL="$(addprefix $(SIM_SELFTEST_DIR)/rtl/,$(notdir $(FOUR_STATE_RTL)))"
SIM_EXPECT_noreset := $(SIM_BREAK_OUTPUT_$(LEVEL)) +FAIL
SIM_CASE_noreset_gate := four_state FOUR_STATE_DIR=$(SIM_SELFTEST_DIR)/noreset_gate FOUR_STATE_NETLIST=$(SIM_SELFTEST_DIR)/noreset.v \
    FOUR_STATE_CYCLES=500
SIM_EXPECT_noreset_gate := $(SIM_BREAK_OUTPUT_$(LEVEL)) .*FAIL

sim_case_%:
	@start=$$(date +%s); \
	if $(SIM_MAKE) $(SIM_CASE_$*) > $(SIM_SELFTEST_DIR)/$*.log 2>&1; then \
	    echo "FAIL  $*: passed a spoiled input"; echo fail > $(SIM_SELFTEST_DIR)/$*.verdict; \
	elif line=$$(grep -m1 -E -- '$(SIM_EXPECT_$*)' $(SIM_SELFTEST_DIR)/$*.log); then \
	    echo "pass  $* fails in $$(( $$(date +%s) - start )) s: $$(echo "$$line" | tr -s ' ' | cut -c1-100)"; \
	    echo pass > $(SIM_SELFTEST_DIR)/$*.verdict; \
	else \
	    echo "FAIL  $*: failed, but not for the expected reason (see $(SIM_SELFTEST_DIR)/$*.log)"; \
	    echo fail > $(SIM_SELFTEST_DIR)/$*.verdict; \
	fi

selftest_sim: $(SIM_HOME)/models/sg13g2_stdcell.v
	$(call sim_require,$(SIM_NETLIST) $(SIM_BLOCK_NETLISTS) $(FOUR_STATE_RTL))
	@rm -rf $(SIM_SELFTEST_DIR) && mkdir -p $(SIM_SELFTEST_DIR)

	@echo "[$(LEVEL)] selftest baseline: both checks pass on the given inputs"
	@$(SIM_MAKE) four_state FOUR_STATE_DIR=$(SIM_SELFTEST_DIR)/baseline_rtl FOUR_STATE_NETLIST= > $(SIM_SELFTEST_DIR)/baseline_rtl.log 2>&1 & rtl=$$!; \
	$(SIM_MAKE) scan_shift SCAN_SHIFT_DIR=$(SIM_SELFTEST_DIR)/baseline > $(SIM_SELFTEST_DIR)/baseline.log 2>&1 || \
	    { tail -20 $(SIM_SELFTEST_DIR)/baseline.log; echo "[$(LEVEL)] scan_shift fails on the given netlist, so the selftest cannot judge"; exit 1; }; \
	wait $$rtl || { tail -20 $(SIM_SELFTEST_DIR)/baseline_rtl.log; echo "[$(LEVEL)] four_state fails on the RTL, so the selftest cannot judge"; exit 1; }
	@tail -1 $(SIM_SELFTEST_DIR)/baseline/scan_shift.rpt; tail -1 $(SIM_SELFTEST_DIR)/baseline_rtl/four_state.rpt

	@echo "[$(LEVEL)] selftest: spoil a chain of the netlist"
	@for mode in tied skipped gate; do \
	    $(SIM_PYTHON) scripts/scan_shift/break_netlist.py --netlist $(SIM_NETLIST) --chains $(SIM_SELFTEST_DIR)/baseline/chains.json \
	        --mode $$mode --out $(SIM_SELFTEST_DIR)/$$mode.v || exit 1; \
	done
	@$(SIM_PYTHON) scripts/scan_shift/break_netlist.py --netlist $(SIM_NETLIST) --chains $(SIM_SELFTEST_DIR)/baseline/chains.json \
	    --mode synchronizer --out $(SIM_SELFTEST_DIR)/synchronizer.txt

	@echo "[$(LEVEL)] selftest: remove the reset of $(SIM_BREAK_OUTPUT_$(LEVEL)) in the RTL and the netlist"
	@mkdir -p $(SIM_SELFTEST_DIR)/rtl && cp $(FOUR_STATE_RTL) $(SIM_SELFTEST_DIR)/rtl/
	@sed -i "/$(SIM_BREAK_LINE_$(LEVEL))/d" $(SIM_SELFTEST_DIR)/rtl/$(SIM_BREAK_FILE_$(LEVEL))
	@removed=$$(diff $(filter %/$(SIM_BREAK_FILE_$(LEVEL)),$(FOUR_STATE_RTL)) $(SIM_SELFTEST_DIR)/rtl/$(SIM_BREAK_FILE_$(LEVEL)) | grep -c '^<'); \
	    test $$removed -eq 1 || { echo "[$(LEVEL)] the reset line of $(SIM_BREAK_OUTPUT_$(LEVEL)) is not in $(SIM_BREAK_FILE_$(LEVEL)) once"; exit 1; }
	@$(SIM_PYTHON) scripts/scan_shift/break_netlist.py --netlist $(SIM_NETLIST) --mode reset --flop '$(SIM_BREAK_FLOP_$(LEVEL))' \
	    --out $(SIM_SELFTEST_DIR)/noreset.v

	@echo "[$(LEVEL)] selftest: $(words $(SIM_CASES)) cases, $(SIM_JOBS) at a time"
	@$(SIM_MAKE) -j$(SIM_JOBS) --output-sync=target $(addprefix sim_case_,$(SIM_CASES))
	@passed=$$(cat $(SIM_SELFTEST_DIR)/*.verdict | grep -c pass); failed=$$(( $(words $(SIM_CASES)) - passed )); \
	    echo "selftest_sim: $$passed passed, $$failed failed"; test $$failed -eq 0

# Leave the including makefile's default goal as it was
.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)

# Testbench at CORRELATORS = 3
# The bench is built against a copy of the RTL whose sizing define is set to 3, and runs
# the cases that depend on several correlators a dwell.
BENCH3_OUT := build/bench_correlators3
BENCH3_RUNS := fit_slot workload fairness frames disable review
BENCH3_JOBS := 3
BENCH3_TIMEOUT := 300
BENCH3_SRAM := $(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SRAM_DIR)/verilog/$(m).v)

.PHONY: bench_correlators3

bench_correlators3:
	@command -v verilator > /dev/null || { echo "[bench3] verilator not found"; exit 1; }
	$(call sim_require,$(BENCH3_SRAM) formal/sg13g2_slgcp_1.v tb/kgde_tb.sv)
	@rm -rf $(BENCH3_OUT) && mkdir -p $(BENCH3_OUT)/logs

# Copy the RTL and set three correlators
	@cp -r rtl $(BENCH3_OUT)/rtl
	@sed -i 's/define KGDE_CORRELATORS [0-9]*/define KGDE_CORRELATORS 3/' $(BENCH3_OUT)/rtl/kgde_params.vh
	@grep -q 'define KGDE_CORRELATORS 3$$' $(BENCH3_OUT)/rtl/kgde_params.vh && \
	    test $$(diff rtl/kgde_params.vh $(BENCH3_OUT)/rtl/kgde_params.vh | grep -c '^>') -eq 1 || \
	    { echo "[bench3] the copy's kgde_params.vh does not set CORRELATORS = 3 in one line"; exit 1; }

# Build the testbench
	@echo "[bench3] building the testbench at CORRELATORS = 3"
	@start=$$(date +%s); \
	verilator --binary --timing -j $(BENCH3_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --top-module kgde_tb -I$(BENCH3_OUT)/rtl -Itb -Mdir $(BENCH3_OUT)/obj -o bench \
	    $(BENCH3_SRAM) formal/sg13g2_slgcp_1.v $(addprefix $(BENCH3_OUT)/,$(sort $(wildcard rtl/*.v))) tb/kgde_tb.sv \
	    > $(BENCH3_OUT)/logs/build.log 2>&1 && test -x $(BENCH3_OUT)/obj/bench || \
	    { tail -30 $(BENCH3_OUT)/logs/build.log; echo "[bench3] build failed, see $(BENCH3_OUT)/logs/build.log"; exit 1; }; \
	echo "[bench3] built in $$(( $$(date +%s) - start )) s"

# Run the cases, a verdict each
	@echo "[bench3] running $(BENCH3_RUNS), $(BENCH3_JOBS) at a time"
	@echo $(BENCH3_RUNS) | tr ' ' '\n' | xargs -P $(BENCH3_JOBS) -I{} sh -c '\
	    log=$(BENCH3_OUT)/logs/{}.log; start=$$(date +%s); \
	    timeout $(BENCH3_TIMEOUT) $(BENCH3_OUT)/obj/bench +test={} +period_ns=7.27 > $$log 2>&1; rc=$$?; \
	    if [ $$rc -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "pass {} in $$(( $$(date +%s) - start )) s $$(grep -h "FIGURE fit_cycles_per_bin" $$log)"; echo pass > $(BENCH3_OUT)/{}.verdict; \
	    else \
	        echo "FAIL {} (exit $$rc): $$(grep -m1 "BENCH FAIL" $$log | cut -c1-160)"; echo fail > $(BENCH3_OUT)/{}.verdict; \
	    fi'
	@passed=0; for run in $(BENCH3_RUNS); do \
	    grep -qx pass $(BENCH3_OUT)/$$run.verdict 2> /dev/null && passed=$$((passed + 1)); \
	done; \
	echo "bench_correlators3: $$passed of $(words $(BENCH3_RUNS)) runs passed"; test $$passed -eq $(words $(BENCH3_RUNS))
