# Equalizer partition settings

# Design
export DESIGN := kgde_eq
export RTL_FILES := rtl/kgde_eq.v rtl/kgde_eq_control.v rtl/kgde_eq_correlator.v rtl/kgde_eq_fir.v \
    rtl/kgde_eq_history.v rtl/kgde_eq_sequencer.v rtl/kgde_eq_taps.v rtl/kgde_clock_gate.v \
    rtl/kgde_sine_table.v rtl/kgde_sram_2p.v rtl/kgde_sync.v rtl/kgde_reset_sync.v
export SYNTH_BLACKBOXES :=
export BLOCKS :=
export CLOCK_PERIOD := 7.27
export SDC_FILES := sdc/kgde_eq_func.sdc
export SHIFT_SDC_FILES := sdc/kgde_eq_shift.sdc
export SDC_SHARED := sdc/kgde_eq.sdc

# Macros
export MACRO_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEF_SOURCES := $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export MACRO_LEF := $(foreach f,$(MACRO_LEF_SOURCES),build/$(LEVEL)/antenna/$(notdir $(f)))
export MACRO_LIBERTY := $(foreach m,$(MACRO_MASTERS),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_slow).lib)

# Floorplan: cells and macros over the core, width over height
export UTILIZATION := 0.52
export ASPECT_RATIO := 1.6
export CORE_MARGIN := 10.08
# Outline frozen at the goal's 1448.16 x 907.20 um: sized from the netlist,
# the select copies of the history store took the die one site wider, over
# the 1,315,000 um2 goal (runs/release_5.rst)
export DIE_SIZE := 1448.16 907.20

# Macro column from the north, as instance path and orientation
export MACRO_COLUMN := u_history.u_h0:R0 u_history.u_h1:MX u_taps.u_t0:R0 u_taps.u_t1:MX
export MACRO_CHANNEL := 70
export MACRO_HALO := 4
# Rows of a channel beside each macro open to cells (its tie cells and
# repairs); the rest of the channel is kept clear for the macros' wiring
export CHANNEL_PIN_ROWS := 2

# Pins by edge, as port patterns ('*' for the rest) and the centre of
# their run as a fraction of the edge from its south or west end
export PINS_WEST := rx_*
export PINS_WEST_AT := 0.17
export PINS_EAST := tx_*
export PINS_EAST_AT := 0.17
export PINS_SOUTH := *
export PINS_SOUTH_AT := 0.5
export PIN_PITCH := 2.0
export PIN_LAYERS_HORIZONTAL := Metal3 Metal5
export PIN_LAYERS_VERTICAL := Metal2 Metal4

# Routing layers
# Clock nets route from Metal3 up. Global routes on Metal1 were timed at its
# 8.5 ohm/um, so the SRAM clock and the port registers' tree read 0.5 to
# 1.2 ns late at global route and the repairs there worked against clocks
# that the detailed routes did not have (runs/eq_setup_trace.rst,
# runs/release_5.rst). Signals keep Metal1: without it the global route
# overflowed at the SRAMs' edges.
export SIGNAL_LAYERS := Metal1-Metal5
export CLOCK_LAYERS := Metal3-Metal5

# Power grid: rails, straps as layer:width:pitch:offset:spacing in um, the layer
# pairs joined by vias, and the supply pins on the top strap layer.
# Metal5 straps run mid-row, 1.2 um wide, every 30 rows: a rail within
# 0.9 um of a strap of the other net loses its via stack to TopMetal1, and
# pdngen then stops on the unjoined rail (PDN-0179). The pitch and offset
# keep them out of both macro channels, whose ends have no tracks to spare.
export RAIL_WIDTH := 0.44
export CORE_STRAPS := Metal5:1.2:113.4:76.89:2.58 TopMetal1:2.2:76.8:19.2:2.0
export CORE_CONNECTS := Metal1:TopMetal1 Metal5:TopMetal1
export MACRO_STRAPS := Metal5:2.2:20.0:5.0
export SUPPLY_PIN_LAYER := TopMetal1

# Scan chains by clock port
export SCAN_DOMAINS := clk:0-5
export CASE_PORTS := scan_en scan_mode

# Clock tree of sg13g2_buf_8. Given no buffer list, the builder put
# sg13g2_buf_16 in 531 of the partition's 673 clock cells, and the free
# tree and delay chain of the 131 ungated registers, 75 and 29 of them,
# switch through the idle window: about 2.5 mW a partition, half the top's
# idle power (runs/release_10.rst). On that run's placed partition a tree
# of sg13g2_buf_8 took the free tree's and delay chain's power from 3.21
# to 1.97 mW at full clock activity, and the gated tree's from 9.40 to
# 5.79 mW, with the port registers 0.217 ns off the mean at slow against
# 0.261 (runs/release_10.rst, Idle power). The -balance_levels that stood
# here before is obsolete in this tree builder (CTS-0132) and changed
# nothing (runs/port_clock_trace.rst).
export CTS_ARGUMENTS := -buf_list sg13g2_buf_8
# Tree buffers in the band of rows that keeps their wires off upright runs
# over the SRAM column, a move costing 0.1 um of wire per um
# (flow/scripts/clock_detour.tcl, runs/port_clock_trace.rst)
export CTS_DETOUR_MOVE_COST := 0.1
# A register moves to another leaf buffer of its tree at the same depth
# that is at least this many um nearer (runs/release_6.rst)
export CTS_REGROUP_GAIN := 200
# A leaf buffer whose registers lie within that span of each other, but
# farther than this from it, moves to them (runs/release_7.rst)
export CTS_LEAF_REACH := 300

# Repair: a buffer at each SRAM read pin
export SRAM_READ_BUFFER := sg13g2_buf_4
# The ECO buffers each SRAM input over 0.55 ns at the middle of its wire.
# An SRAM write pin that repair had met by the estimates came out at 0.62 ns
# against 0.60 once routed, and three more rounds left it there. Repair 20%
# inside the limits, as at the top, left another such pin at 0.61 ns and
# cost 0.14 ns of setup.
export ECO_MACRO_PIN_SLEW := 0.55
# Repair slew 10% inside the limit on the routed wires: with the tree of
# sg13g2_buf_8, two pins that repair had met by the estimates stood at
# 0.778 ns against 0.75 through four rounds (runs/eq_route_6.rst)
export ECO_SLEW_MARGIN := 10
export ECO_MACRO_PIN_BUFFER := sg13g2_buf_4
