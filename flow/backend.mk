# Back end: clock tree to stream

# Clock tree: leaves of 8 at most for the kit's fanout limit, and buffers
# along the root's run
export CTS_CLUSTER_SIZE := 8
export CTS_BUFFER_DISTANCE := 100
export CTS_ARGUMENTS ?=

# Timing repair after the tree and at global route
export SETUP_MARGIN ?= 0.05
export HOLD_MARGIN := 0.05
export HOLD_DELAY_CELL := sg13g2_dlygate4sd1_1
export HOLD_DELAY_SETUP := 0.6
export MAX_UTILIZATION ?= 70
export PORT_ARRIVAL_LIMIT := 0.5

# ECO: a buffer beside each clock pin slower than this at the slow corner,
# about 120 ps at typical
export CLOCK_PIN_SLEW := 0.15
export CLOCK_PIN_BUFFER := sg13g2_buf_8
export CLOCK_PIN_GROUP_SPAN := 200
export CLOCK_MAX_FANOUT := 8

# Global routing: adjustments as layer:fraction, and antenna repair. The
# horizontal layers keep more of their tracks, since every net of a macro
# channel leaves it sideways at the channel's two mouths.
export ROUTE_ADJUSTMENTS ?= Metal1:0.3 Metal2:0.3 Metal3:0.2 Metal4:0.3 Metal5:0.2
# The ECO's global route gives the horizontal layers nearly all their
# tracks: its incremental route cannot rip up, and its repairs at a
# channel's mouth left guides there that the detailed router refused as
# congested (DRT-0352), although the tracks themselves were free
export ECO_ROUTE_ADJUSTMENTS ?= Metal1:0.3 Metal2:0.3 Metal3:0.1 Metal4:0.3 Metal5:0.1
export ROUTE_CONGESTION_ITERATIONS := 20
export DIODE_CELL := sg13g2_antennanp
# Rows from a pin's edge within which an input port's diode stands on the
# pin's track (flow/scripts/port_diodes.tcl)
export PORT_DIODE_TRACK_ROWS := 6
export ANTENNA_ITERATIONS := 5
export ANTENNA_MARGIN := 10
# A clock net that its routes leave over the antenna rule gets this buffer
# beside each gate over the rule, before the block is routed again: its
# input gate is 3.6 times a clock gate's and 6 times a flop's clock pin
export CLOCK_ANTENNA_BUFFER := sg13g2_buf_16

# Detailed routing
export ROUTE_END_ITERATION := 64

# Fill
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Extraction
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Stream: the SRAMs' GDS holds empty placeholder cells
STREAM_LEFS := $(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF))
STREAM_GDS := $(CELL_GDS) $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
STREAM_BLOCK_GDS := $(foreach b,$(BLOCKS),build/$(b)/final.gds)
EMPTY_ALLOWED := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KLAYOUT := klayout -zz

# Stages from the tree to the final database
BACKEND_FILES := flow/scripts/backend.tcl flow/scripts/clock_detour.tcl flow/scripts/port_diodes.tcl flow/backend.mk
INPUT_cts := $(OUT)/detail_place.odb $(BACKEND_FILES)
INPUT_post_cts := $(OUT)/cts.odb $(BACKEND_FILES)
INPUT_global_route := $(OUT)/post_cts.odb $(BACKEND_FILES)
INPUT_detail_route := $(OUT)/global_route.odb $(BACKEND_FILES)
INPUT_eco := $(OUT)/detail_route.odb $(BACKEND_FILES)
INPUT_fill := $(OUT)/eco.odb $(BACKEND_FILES)
INPUT_final := $(OUT)/fill.odb $(BACKEND_FILES)
BACKEND_STAGES := cts post_cts global_route detail_route fill final
$(foreach s,$(BACKEND_STAGES),$(eval $(call stage,$(s))))

# ECO: rounds of repair and routing on the routed database, each in a
# session of its own from the one before, until nothing fails or the last;
# the round that ends copies its database to eco.odb
export ECO_ROUNDS := 4
# Rows that a channel's blockage gives up beside restored SRAM read pins;
# a path still missing setup gets a buffer on its slowest input over this
# slew, where hold through it keeps this much over margin
export ECO_READ_ROWS := 2
export ECO_SLOW_INPUT_SLEW := 0.3
export ECO_SLOW_INPUT_HOLD := 0.1
export ECO_SLOW_INPUT_PATHS := 50
export ECO_SLOW_INPUT_BUFFER := sg13g2_buf_4
$(OUT)/eco.sum: $(INPUT_eco) flow/scripts/eco.tcl $(STAGE_FILES) FORCE | $(OUT)/logs
	@$(STAMP) $@ "$(SETTINGS)" $(filter-out FORCE,$^)

$(OUT)/eco.odb: $(OUT)/eco.sum
	@rm -f $(OUT)/eco.odb $(OUT)/eco_*.odb $(OUT)/eco_*.score
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    echo "[$(LEVEL)] eco round $$round"; start=$$(date +%s); \
	    ECO_ROUND=$$round $(OPENROAD) flow/scripts/eco.tcl > $(OUT)/logs/eco_$$round.log 2>&1 || \
	        { tail -40 $(OUT)/logs/eco_$$round.log; echo "[$(LEVEL)] eco round $$round failed, see $(OUT)/logs/eco_$$round.log"; exit 1; }; \
	    echo "[$(LEVEL)] eco round $$round done in $$(( $$(date +%s) - start )) s: $$(grep '^ECO round' $(OUT)/logs/eco_$$round.log)"; \
	    if [ -f $(OUT)/eco.odb ]; then break; fi; \
	done; test -f $(OUT)/eco.odb

.PHONY: route final gds abstract_final figures
route: $(OUT)/detail_route.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds $(OUT)/final.png figures

# Stream, merging the cells' and macros' own layout
$(OUT)/gds.sum: $(OUT)/final.odb flow/scripts/gds.py flow/backend.mk $(STREAM_GDS) $(STREAM_BLOCK_GDS) FORCE | $(OUT)/logs
	@$(STAMP) $@ "$(SETTINGS)" $(filter-out FORCE,$^)

$(OUT)/final.gds: $(OUT)/gds.sum
	$(call run,gds,$(KLAYOUT) -rd design=$(DESIGN) -rd def_file=$(OUT)/final.def -rd lef_files="$(STREAM_LEFS)" \
	    -rd gds_files="$(STREAM_GDS)" $(if $(BLOCKS),-rd block_gds_files="$(STREAM_BLOCK_GDS)") -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd empty_allowed='$(EMPTY_ALLOWED)' -rd out_file=$@ -r flow/scripts/gds.py)
	@tail -1 $(OUT)/logs/gds.log

# Picture of the routed block
$(OUT)/final.png: $(OUT)/final.gds flow/scripts/image.py
	$(call run,image,$(KLAYOUT) -rd gds_file=$< -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd png_file=$@ -rd width=2400 -rd height=1600 -r flow/scripts/image.py)

# Figures of each stage
figures:
	@cat $(wildcard $(foreach s,cts post_cts global_route detail_route,$(OUT)/$(s).figures) \
	    $(sort $(wildcard $(OUT)/eco_*.figures)) $(foreach s,fill final,$(OUT)/$(s).figures))

# Abstract of the routed block, a session for each corner's view so that no
# corner takes another's delays
ABSTRACT_CORNERS := slow typ fast
# Pins whose antenna figures are counted again from the DEF, inputs and
# outputs of each port group
ABSTRACT_ANTENNA_PINS := cfg_dwell[2] rx_valid rx_i[7] tx_valid est_q[13] tap_data[43] scan_in[0] scan_out[1]
ABSTRACT_ANTENNA_CHECK = python3 scripts/layout_checks/abstract_antenna_check.py --def $(OUT)/final.def --tech-lef $(TECH_LEF) \
    --lef $(OUT)/final/$(DESIGN).lef --pins $(foreach p,$(ABSTRACT_ANTENNA_PINS),'$(p)')
ABSTRACT_FINAL_FILES := $(OUT)/final/$(DESIGN).lef $(foreach c,$(ABSTRACT_CORNERS),$(OUT)/final/$(DESIGN)_$(c).lib)
$(OUT)/abstract_final.sum: $(OUT)/final.odb flow/scripts/abstract_final.tcl flow/scripts/abstract_antenna.py \
    scripts/layout_checks/abstract_antenna_check.py $(BACKEND_FILES) $(STAGE_FILES) FORCE | $(OUT)/logs
	@$(STAMP) $@ "$(SETTINGS)" $(filter-out FORCE,$^)

$(ABSTRACT_FINAL_FILES) &: $(OUT)/abstract_final.sum
	@mkdir -p $(OUT)/final
	$(call run,abstract_final,sh -c 'for corner in $(ABSTRACT_CORNERS); do CORNERS=$$corner $(OPENROAD) flow/scripts/abstract_final.tcl || exit 1; done')
	$(call run,abstract_antenna,env ANTENNA_SOURCES="$(CELL_LEF_SOURCE) $(MACRO_LEF_SOURCES)" openroad -python -no_splash -exit flow/scripts/abstract_antenna.py)
	$(call run,abstract_antenna_check,$(ABSTRACT_ANTENNA_CHECK))

abstract_final: $(ABSTRACT_FINAL_FILES)
