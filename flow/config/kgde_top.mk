# Subsystem top settings

# Design: the partition is a black box here and a hardened block below
export DESIGN := kgde_top
export RTL_FILES := $(sort $(wildcard rtl/*.v))
export SYNTH_BLACKBOXES := kgde_eq
export BLOCKS := kgde_eq
export CLOCK_PERIOD := 7.27
export SDC_FILES := sdc/kgde_top_func.sdc
export SHIFT_SDC_FILES := sdc/kgde_top_shift.sdc
export SDC_SHARED := sdc/kgde_top.sdc

# Macros
export MACRO_MASTERS := RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEF_SOURCES := $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lef/$(m).lef) $(foreach b,$(BLOCKS),build/$(b)/final/$(b).lef)
export MACRO_LEF := $(foreach f,$(MACRO_LEF_SOURCES),build/$(LEVEL)/antenna/$(notdir $(f)))
# The partition's SRAM is read too, only so that the black box's RTL resolves
export MACRO_LIBERTY := $(foreach m,$(MACRO_MASTERS) RM_IHPSG13_2P_256x32_c2_bm_bist,$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_slow).lib)

# Floorplan: blocks in two columns, the spine between them at the
# utilization, and the die no flatter than the aspect limit
export UTILIZATION := 0.52
export ASPECT_LIMIT := 1.25
export BLOCK_CHANNEL := 40
export SPINE_MIN_HEIGHT := 300
export CORE_MARGIN := 10.08

# Blocks as instance:corner:orientation, stores as instance:block:orientation
export BLOCK_PLACES := u_eq0:NW:R0 u_eq1:NE:R0 u_eq2:SW:MX u_eq3:SE:MX
export STORE_PLACES := u_estimates.g_store[0].u_store:u_eq0:R0 u_estimates.g_store[1].u_store:u_eq1:R0 \
    u_estimates.g_store[2].u_store:u_eq2:MX u_estimates.g_store[3].u_store:u_eq3:MX
export STORE_GAP := 20
export MACRO_HALO := 4

# Pins by edge, as port patterns ('*' for the rest) and the centre of
# their run as a fraction of the edge from its south or west end
export PINS_WEST := clk rst_n rx*
export PINS_WEST_AT := 0.5
export PINS_EAST := tx* pilot* fit_*
export PINS_EAST_AT := 0.5
export PINS_NORTH := ring_* scan_* *
export PINS_NORTH_AT := 0.5
export PIN_PITCH := 2.0
# The north ports reach the spine only down the channel between the north
# blocks, so their run is kept inside it
export PINS_NORTH_PITCH := 0.5
export PIN_LAYERS_HORIZONTAL := Metal3 Metal5
export PIN_LAYERS_VERTICAL := Metal2 Metal4

# Routing layers
export SIGNAL_LAYERS := Metal1-TopMetal1

# Global routing: the channel carries the north ports and the side pins of
# both north blocks, about 114 nets across 39.84 um, so the vertical layers
# keep nearly all their tracks
export ROUTE_ADJUSTMENTS := Metal1:0.3 Metal2:0.1 Metal3:0.3 Metal4:0.0 Metal5:0.3
export ECO_ROUTE_ADJUSTMENTS := $(ROUTE_ADJUSTMENTS)

# Power grid: rails, straps as layer:width:pitch:offset:spacing in um, the
# layer pairs joined by vias, and the supply pins on the top strap layer.
# TopMetal2 stays under 5 um wide, below the width that needs wider spacing.
# The core's TopMetal2 straps cross the blocks and join their TopMetal1
# supply pins by vias alone.
export RAIL_WIDTH := 0.44
export CORE_STRAPS := TopMetal1:2.2:76.8:19.2:2.0 TopMetal2:4.0:80.0:20.0:4.0
export CORE_CONNECTS := Metal1:TopMetal1 TopMetal1:TopMetal2
export MACRO_STRAPS := Metal5:2.2:20.0:5.0
export BLOCK_CONNECTS := TopMetal1:TopMetal2
export SUPPLY_PIN_LAYER := TopMetal2

# Scan chains by clock port; chains 0 to 23 pass through the blocks
export SCAN_DOMAINS := clk:24-29 ring_clk:30
export CASE_PORTS := scan_en scan_mode

# Clock tree: leaf wires longer than this (um) are split by buffers; on the
# extracted wires of candidate run 4 every pin within 600 um of its buf_16
# read at most 0.146 ns at slow
export CTS_LEAF_WIRE_LENGTH := 500
# The SRAMs' clock pins are moved up the tree to this offset
# from the registers' mean arrival at the slow corner, in ns
export MACRO_CLOCK_OFFSET := -0.6
# and each partition pin is delayed until the middle of the partition's
# registers stands this far from the mean of the top's at the slow corner,
# in ns: the partitions' port budgets were derived at 0.13 to 0.21 ns early
export BLOCK_CLOCK_OFFSET := -0.17
# The tree aims that much later: the placement estimates overrate the long
# wires to the partition pins, and extraction brought those branches 0.08
# to 0.12 ns earlier at slow. The ECO sizes the trim on the routed wires.
export BLOCK_CLOCK_ESTIMATE_SHIFT := 0.10
export BLOCK_CLOCK_TOLERANCE := 0.02
# The buffer at the pin is a buf_16: a buf_4 (candidate run 4) and a buf_8
# (candidate run 5, u_eq3) there left the pin's slew over the ECO's
# clock-pin limit at slow, and the ECO put another buffer in front of it,
# which the trim's resizing then could not use
export BLOCK_CLOCK_TRIM_CELLS := sg13g2_buf_16
export BLOCK_CLOCK_DRIVER_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Timing repair: the partitions count as macros in the utilization, and a
# buffer sits at each estimate store's read pin, whose 64 fF limit the
# run to the fit engine broke unbuffered
export MAX_UTILIZATION := 95
export SRAM_READ_BUFFER := sg13g2_buf_4
# The ECO repairs slew and load 20% inside their limits: ports and SRAM
# pins that repair had met by the estimates came out up to 7% over once
# routed (top_route_3)
export ECO_SLEW_MARGIN := 20
export ECO_CAP_MARGIN := 20
# and buffers the wire to each output port over 0.6 ns at its midpoint
export ECO_PORT_SLEW := 0.6
export ECO_PORT_BUFFER := sg13g2_buf_8
