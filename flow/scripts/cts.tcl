# Clock tree
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
open_stage detail_place
set_dont_use $::env(DONT_USE)

# Copy clock inverters to their loads so that the tree sees one polarity
repair_clock_inverters

# Build the tree behind the pin and both gates; the kit's fanout limit of 8
# binds the leaves, and the root needs buffers along its run
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    {*}$::env(CTS_ARGUMENTS)

# Split long leaf wires where the level asks: at the top, trees that the
# builder did not cluster sent a buf_16 up to 1.3 mm to a single register,
# whose pin slew only an ECO buffer then met (runs/top_clock_pins.rst)
if {[info exists ::env(CTS_LEAF_WIRE_LENGTH)]} {
    repair_clock_nets -max_wire_length $::env(CTS_LEAF_WIRE_LENGTH)
}

report_cts

# Legalize the tree's buffers and join them to the supplies
detailed_placement
check_placement -verbose
global_connect

# Where the level asks, place each buffer in the band of rows that keeps
# its wires off upright runs over the macros, and legalize again: the tree
# builder moved buffers that fell on a macro to the macro's nearest edge,
# and legalizing pushed them from there into either channel, so that a
# branch could leave one channel and its next buffer stand in another; the
# clock layers have no upright track over the macros. The estimates timed
# such a wire straight, and routing took it round the column's end, 0.5 to
# 0.8 ns late at the port registers (runs/port_clock_trace.rst).
if {[info exists ::env(CTS_DETOUR_MOVE_COST)]} {
    source flow/scripts/clock_detour.tcl
    if {[::clock_detour::repair $::env(CTS_DETOUR_MOVE_COST)]} {
        detailed_placement
        check_placement -verbose
        global_connect
    }
    # Registers to the nearest leaf buffer of their tree at the same depth,
    # then each leaf buffer to its registers where they lie far from it
    ::clock_detour::regroup $::env(CTS_REGROUP_GAIN) $::env(CTS_CLUSTER_SIZE)
    if {[::clock_detour::pull_leaves $::env(CTS_LEAF_REACH) $::env(CTS_REGROUP_GAIN)]} {
        detailed_placement
        check_placement -verbose
        global_connect

        # Regroup once more: a leaf buffer pulled to its registers can land
        # beside a register that another leaf still drives from 540 um away
        # (in_tap_data[14]_reg, 0.49 ns off the mean at final in
        # runs/eq_route_6.rst and runs/eq_route_7.rst)
        ::clock_detour::regroup $::env(CTS_REGROUP_GAIN) $::env(CTS_CLUSTER_SIZE)
    }
    lassign [::clock_detour::excess] count length
    puts [format "clock detour: after legalizing, %d clock nets run %.0f um round the macros" $count $length]
}

# Report the tree as built, before the constraints follow it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_port_arrivals $::env(PORT_ARRIVAL_LIMIT)
if {$::env(BLOCKS) ne ""} {
    source flow/scripts/block_clock.tcl
    retap_macro_clocks $::env(MACRO_CLOCK_OFFSET)
    estimate_parasitics -placement
    report_block_offsets

    # Delay the partition pins to the offset that their budgets assume
    trim_block_clocks [expr {$::env(BLOCK_CLOCK_OFFSET) + $::env(BLOCK_CLOCK_ESTIMATE_SHIFT)}] $::env(BLOCK_CLOCK_TOLERANCE) \
        $::env(BLOCK_CLOCK_TRIM_CELLS) $::env(BLOCK_CLOCK_DRIVER_CELLS)
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
    report_block_offsets
}
report_clock_groups clk
report_design_area
record_stage cts

save_stage cts
