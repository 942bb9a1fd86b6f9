# Kit and flow settings shared by both levels

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF_SOURCE := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export CELL_LEF := build/$(LEVEL)/antenna/$(notdir $(CELL_LEF_SOURCE))
export CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
# The flow reads the cells and macros through copies whose gate areas carry
# the ratio of each view's own metal, which OpenROAD's antenna checker leaves
# out, and a margin for the drawn shapes beyond its wire model
ANTENNA_VIEW_MARGIN := 2
export RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
# Wire capacitance at each corner over the extraction rules' nominal, as
# sign-off extracts (max at slow, min at fast)
export RC_CAP_SCALE := slow 1.12 typ 1.0 fast 0.88
CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ := typ_1p20V_25C

# Corners: the flow repairs at both, reports at the slow one
export CORNERS ?= slow fast
export REPORT_CORNER := slow

# Synthesis
export SYNTH_LIBERTY := $(CELL_LIB_slow)
export DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
export ABC_DRIVER := sg13g2_buf_4
export ABC_LOAD := 0.006
export TIE_HIGH := sg13g2_tiehi L_HI
export TIE_LOW := sg13g2_tielo L_LO
export TIE_MAX_FANOUT := 8
export PASS_BUFFER := sg13g2_buf_1 A X
export RTL_INCLUDE := rtl

# Floorplan
export SITE := CoreSite
export TRACK_PITCH_X := 0.48
export TRACK_PITCH_Y := 0.42

# Scan
export SCAN_FLOP_MAP := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_MAX_LENGTH := 400

# Placement
export PLACE_DENSITY ?= 0.60
export PORT_BUFFER := sg13g2_buf_4

# Runs: a fixed thread count, since results repeat exactly only at one count
THREADS ?= 8
export THREADS

# Liberty at each corner: cells, kit macros and hardened blocks
LIBERTY_FOR = $(CELL_LIB_$(1)) $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(1)).lib) \
    $(foreach b,$(BLOCKS),build/$(b)/final/$(b)_$(1).lib)
export LIBERTY_slow = $(call LIBERTY_FOR,slow)
export LIBERTY_fast = $(call LIBERTY_FOR,fast)
export LIBERTY_typ = $(call LIBERTY_FOR,typ)
