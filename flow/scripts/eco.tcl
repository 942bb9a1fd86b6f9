# Timing repair on the routed database
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)

# Keep the best of rounds 1 to last as eco.odb and its extraction: the
# fewest failing classes (setup, hold, electrical), then the fewest
# electrical misses, then the least negative slack; a later round is not
# always better (eq_route_4: -0.001 ns in round 2, -0.012 ns in round 3)
proc keep_best_round {last} {
    global out
    set best ""
    for {set r 1} {$r <= $last} {incr r} {
        if {![file exists $out/eco_$r.score]} continue
        set file [open $out/eco_$r.score]
        lassign [read $file] setup hold misses
        close $file
        set classes [expr {($setup < 0) + ($hold < 0) + ($misses > 0)}]
        set key [list $classes $misses [expr {-min($setup, 0.0) - min($hold, 0.0)}]]
        puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, electrical misses %d" $r $setup $hold $misses]
        if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])
            || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] == [lindex $best_key 1]
                && [lindex $key 2] < [lindex $best_key 2])} {
            set best $r
            set best_key $key
        }
    }
    if {$best eq ""} {
        error "no ECO round left a score"
    }
    foreach suffix {odb spef figures} {
        file copy -force $out/eco_$best.$suffix $out/eco.$suffix
    }
    foreach corner [dict keys $::env(RC_CAP_SCALE)] {
        file copy -force [corner_spef $out/eco_$best.spef $corner] [corner_spef $out/eco.spef $corner]
    }
    puts "ECO ends after round $last, keeping round $best"
}
set previous [expr {$round == 1 ? "detail_route" : "eco_[expr {$round - 1}]"}]
open_stage $previous
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Rename the port diodes that global route named with the port's brackets:
# the extracted parasitics escape them, and timing leaves their nets out
foreach inst [$block getInsts] {
    if {[string match {port_diode_*\[*} [$inst getName]]} {
        $inst rename [string map {[ _ ] _} [$inst getName]]
    }
}

# Note each cell's master, place and pin connections before the repair:
# a pin swap changes only the connections, and its nets need new wires
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Route globally afresh: the stored routes miss the antenna diodes' pins,
# on which repair stops (RSZ-0074), and without a router in the session
# every net change crashes in its callback
set_route_layers
foreach adjustment $::env(ECO_ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
global_route -start_incremental

# Repair setup, then hold, timing the routed wires as extracted after
# routing and the nets that repair changes from their new routes
# Later rounds estimate new nets from the placement: repair from the
# global routes stopped there on a net that its fresh route did not reach
# (RSZ-0074)
estimate_parasitics [expr {$round == 1 ? "-global_routing" : "-placement"}]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [corner_spef $out/$previous.spef $corner]
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
# Legalize once first: insert_buffer at a location crashes in the placer
# until it has run in the session
detailed_placement

# Give each clock pin that its tree net reaches too slowly a buffer beside
# it. Sign-off holds clock-pin slew to 150 ps at the typical corner; the
# limit is applied here at the slow corner, which covers it.
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(CLOCK_PIN_SLEW)} {
        dict lappend slow_clock_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
# The slow pins of a net get a buffer for each group whose half perimeter
# stays within CLOCK_PIN_GROUP_SPAN, at the group's centre: one buffer at
# the centre of pins on both sides of the SRAM column stood in the channel
# between them, left them slow, and the next rounds chained more buffers
# there (runs/release_6.rst)
set clock_buffers 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set span [expr {$::env(CLOCK_PIN_GROUP_SPAN) * $dbu}]
dict for {net pins} $slow_clock_pins {
    set placed {}
    foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $pin]
    }
    set groups {}
    set group {}
    foreach entry [lsort -real -index 0 $placed] {
        set trial [concat $group [list $entry]]
        set xs [lmap item $trial {lindex $item 0}]
        set ys [lmap item $trial {lindex $item 1}]
        if {[llength $group] && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
            lappend groups $group
            set group [list $entry]
        } else {
            set group $trial
        }
    }
    lappend groups $group
    foreach group $groups {
        set x 0.0
        set y 0.0
        set group_pins {}
        foreach entry $group {
            lassign $entry pin_x pin_y pin
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            lappend group_pins $pin
        }
        set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
        puts "clock pins over $::env(CLOCK_PIN_SLEW) ns on $net: [llength $group_pins], buffered at $location"
        insert_buffer -buffer_cell $::env(CLOCK_PIN_BUFFER) -load_pins $group_pins -location $location \
            -buffer_name clock_pin_buffer_$clock_buffers -net_name clock_pin_net_$clock_buffers
        incr clock_buffers
    }
}
puts "clock pin buffers $clock_buffers"

# Split each clock net that drives more register clock pins than the
# kit's fanout limit into groups of at most that many, each on a buffer
set clock_loads {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} continue
    set box [[$iterm getInst] getBBox]
    dict lappend clock_loads [[$iterm getNet] getName] \
        [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $pin]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_buffers 0
dict for {name loads} $clock_loads {
    if {[llength $loads] <= $::env(CLOCK_MAX_FANOUT)} continue
    set loads [lsort -real -index 0 $loads]
    set groups [expr {([llength $loads] + $::env(CLOCK_MAX_FANOUT) - 1) / $::env(CLOCK_MAX_FANOUT)}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    puts "clock net $name drives [llength $loads] pins, split in $groups"
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x 0.0
        set y 0.0
        set pins {}
        foreach load $group {
            lassign $load load_x load_y pin
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            lappend pins $pin
        }
        set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
        insert_buffer -buffer_cell $::env(CLOCK_PIN_BUFFER) -load_pins $pins -location $location \
            -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
        incr split_buffers
    }
}
puts "clock split buffers $split_buffers"

# Buffer each SRAM read pin again where timing repair took its buffer
# away, and keep every read buffer from then on; a pin left driving its
# register across the channel broke the macro's 64 fF limit
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set read_buffers 0
set read_pins {}
if {[info exists ::env(SRAM_READ_BUFFER)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(MACRO_MASTERS)} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
            set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
            if {![llength $loads] && ![llength [$net getBTerms]]} continue
            if {[llength $loads] == 1 && [string match sram_read_* [[[lindex $loads 0] getInst] getName]]} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $::env(SRAM_READ_BUFFER) -net [$net getName] -location [list $x $y] \
                -buffer_name sram_read_eco${round}_${read_buffers}_ -net_name sram_read_eco${round}_net_$read_buffers
            lappend read_pins [list sram_read_eco${round}_${read_buffers}_ [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
            incr read_buffers
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match sram_read_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "SRAM read buffers restored $read_buffers"

# Repair slew, load and fanout on the routed wires
# Later rounds repair setup by sizing and pin swaps alone: a buffer added
# or removed there needs the net's global route, and rounds stopped on
# nets that their fresh route did not reach (RSZ-0074, GRT-0703). A round
# that still stops ends the rounds with the one before.
# Pin swaps too stay in round 1: in candidate run 4, rounds 4 to 6 swapped
# the same pins back and forth (runs/release_4.rst).
set setup_options [expr {$round == 1 ? {} : {-skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap}}]
# A level may repair slew and load with a margin (ECO_SLEW_MARGIN and
# ECO_CAP_MARGIN, in percent): new nets are timed from estimates, and at
# the top a few pins that repair had met came out up to 7% over their
# limit once routed (top_route_3)
set design_margins {}
foreach {name option} {ECO_SLEW_MARGIN -slew_margin ECO_CAP_MARGIN -cap_margin} {
    if {[info exists ::env($name)]} {
        lappend design_margins $option $::env($name)
    }
}
if {[catch {
    foreach port $::env(CASE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
    repair_design {*}$design_margins
    foreach port $::env(CASE_PORTS) {
        set_case_analysis $::scan_value [get_ports $port]
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) {*}$setup_options
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
} message]} {
    if {$round == 1} {
        error $message
    }
    puts "ECO round $round: repair stopped ($message)"
    keep_best_round [expr {$round - 1}]
    exit 0
}

# Halve the wire to each output port whose slew stands within the margin
# of its limit (ECO_PORT_SLEW, ns), with a buffer at the midpoint between
# the port and its driver: at the top, scan outputs stood 1.46 mm from the
# buffers that drive them, and repair left their ports at 0.76 ns against
# 0.75 ns in every round (top_route_3, release_1)
set port_buffers 0
if {[info exists ::env(ECO_PORT_SLEW)]} {
    set slow_ports {}
    foreach port [all_outputs] {
        if {[get_property $port slew_max] > $::env(ECO_PORT_SLEW)} {
            lappend slow_ports $port
        }
    }
    foreach port $slow_ports {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        set output [$net getFirstOutput]
        if {$output eq "NULL"} continue
        set port_box [$bterm getBBox]
        set driver_box [[$output getInst] getBBox]
        set x [expr {(([$port_box xMin] + [$port_box xMax]) / 2.0 + ([$driver_box xMin] + [$driver_box xMax]) / 2.0) / 2.0 / $dbu}]
        set y [expr {(([$port_box yMin] + [$port_box yMax]) / 2.0 + ([$driver_box yMin] + [$driver_box yMax]) / 2.0) / 2.0 / $dbu}]
        puts [format "port %s (%.3f ns) buffered at %.1f %.1f um" [get_full_name $port] [get_property $port slew_max] $x $y]
        insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [$net getName] -location [list $x $y] \
            -buffer_name port_buffer_eco${round}_${port_buffers}_ -net_name port_net_eco${round}_$port_buffers
        incr port_buffers
    }
}
puts "port buffers $port_buffers"

# Halve the wire to each macro input whose slew stands within the margin
# of its limit (ECO_MACRO_PIN_SLEW, ns) in the same way: SRAM write pins
# driven from 70 um by a weak gate came out at 0.62 ns against 0.60 once
# routed, and repair_design, even 20% inside the limits, left them there
set macro_buffers 0
if {[info exists ::env(ECO_MACRO_PIN_SLEW)]} {
    set slow_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
            if {[get_property $pin slew_max] > $::env(ECO_MACRO_PIN_SLEW)} {
                lappend slow_pins $pin
            }
        }
    }
    foreach pin $slow_pins {
        set iterm [sta::sta_to_db_pin $pin]
        set output [[$iterm getNet] getFirstOutput]
        if {$output eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set driver_box [[$output getInst] getBBox]
        set x [expr {($pin_x + ([$driver_box xMin] + [$driver_box xMax]) / 2.0) / 2.0 / $dbu}]
        set y [expr {($pin_y + ([$driver_box yMin] + [$driver_box yMax]) / 2.0) / 2.0 / $dbu}]
        puts [format "macro pin %s (%.3f ns) buffered at %.1f %.1f um" [get_full_name $pin] [get_property $pin slew_max] $x $y]
        insert_buffer -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -load_pins $pin -location [list $x $y] \
            -buffer_name macro_buffer_eco${round}_${macro_buffers}_ -net_name macro_net_eco${round}_$macro_buffers
        incr macro_buffers
    }
}
puts "macro pin buffers $macro_buffers"

# Buffer the slowest input on each path that still misses setup, beside
# its driver: later rounds may not buffer in repair_timing, and a long
# last wire from a weak gate cost a path 0.59 ns of delay and 0.51 ns of
# setup time at the register (eq_route_4). Only where hold through the
# pin can pay for the faster path.
# Read every path before the next search: a path found before another
# search is stale after it.
set candidates {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count $::env(ECO_SLOW_INPUT_PATHS) -endpoint_path_count 1] {
    set worst ""
    set worst_slew $::env(ECO_SLOW_INPUT_SLEW)
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst $pin
            set worst_slew $slew
        }
    }
    if {$worst ne ""} {
        dict set candidates [get_full_name $worst] [list $worst $worst_slew]
    }
}
set slow_inputs {}
dict for {name candidate} $candidates {
    lassign $candidate worst worst_slew
    set hold [lindex [find_timing_paths -through $worst -path_delay min -scenes fast] 0]
    if {$hold ne "" && [get_property $hold slack] < $::env(HOLD_MARGIN) + $::env(ECO_SLOW_INPUT_HOLD)} {
        puts "slow input [get_full_name $worst] ([format %.3f $worst_slew] ns) left: hold [format %.3f [get_property $hold slack]] ns"
        continue
    }
    dict set slow_inputs [get_full_name $worst] $worst
}
set slow_buffers 0
dict for {name pin} $slow_inputs {
    set output [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$output eq "NULL" || [[[$output getInst] getMaster] isBlock]} {
        puts "slow input $name left: no cell drives it"
        continue
    }
    set driver [$output getInst]
    set box [$driver getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts "slow input $name ([format %.3f [get_property $pin slew_max]] ns) buffered beside [$driver getName]"
    insert_buffer -buffer_cell $::env(ECO_SLOW_INPUT_BUFFER) -load_pins $pin -location $location \
        -buffer_name slow_input_eco${round}_$slow_buffers -net_name slow_input_eco${round}_net_$slow_buffers
    incr slow_buffers
}
puts "slow input buffers $slow_buffers"

# Put a delay cell before each endpoint that hold repair leaves (RSZ-0064),
# where its setup slack can pay for it. Find them all first: a path
# found before an edit is stale after it.
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $::env(HOLD_MARGIN) -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] eq "input"} {
        lappend endpoints $pin
    }
}
set chosen {}
foreach pin $endpoints {
    set setup [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
    if {$setup ne "" && [get_property $setup slack] >= $::env(HOLD_DELAY_SETUP)} {
        lappend chosen $pin
    }
}
set delays 0
foreach pin $chosen {
    insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins $pin -buffer_name hold_delay_$delays -net_name hold_delay_net_$delays
    incr delays
}
puts "hold delay cells $delays"

# Size the partitions' clock trim on the routed wires, after every buffer
# of the round: the resized cells leave their nets' parasitics stale, and
# a buffer inserted after them stopped the round (EST-0104)
if {$round == 1 && $::env(BLOCKS) ne ""} {
    source flow/scripts/block_clock.tcl
    resize_block_clocks $::env(BLOCK_CLOCK_OFFSET) $::env(BLOCK_CLOCK_TOLERANCE) $::env(BLOCK_CLOCK_TRIM_CELLS) \
        $::env(BLOCK_CLOCK_DRIVER_CELLS)
}

# Open rows for the restored read buffers: the channel's rows beside the
# read pins are full, and three buffers were legalized 150 um away, so
# that their pins broke the 64 fF limit (eq_route_4). Where a restored
# read pin faces a channel's blockage, the blockage gives up
# ECO_READ_ROWS rows on that side.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round(30 * $dbu)}]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    set below 0
    set above 0
    foreach read $read_pins {
        lassign $read buffer x y
        if {$x < $x1 || $x > $x2} continue
        if {$y <= $y1 && $y1 - $y < $reach} { set below 1 }
        if {$y >= $y2 && $y - $y2 < $reach} { set above 1 }
    }
    if {!$below && !$above} continue
    set y1_new [expr {$y1 + $below * $::env(ECO_READ_ROWS) * $row_height}]
    set y2_new [expr {$y2 - $above * $::env(ECO_READ_ROWS) * $row_height}]
    odb::dbBlockage_destroy $blockage
    if {$y2_new > $y1_new} {
        odb::dbBlockage_create $block $x1 $y1_new $x2 $y2_new
    }
    puts [format "channel blockage y %.2f-%.2f um now %.2f-%.2f um, for read buffers" \
        [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}] [expr {double($y1_new) / $dbu}] [expr {double($y2_new) / $dbu}]]
}

# Legalize with every unchanged cell locked, so that only new and resized
# cells move and the wires of their neighbours stay
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Say how far each read buffer of this round stands from its pin; the
# tool appends a count to each name given
set read_insts {}
foreach inst [$block getInsts] {
    if {[regexp {^(sram_read_eco[0-9]+_[0-9]+_)[0-9]+$} [$inst getName] -> prefix]} {
        dict set read_insts $prefix $inst
    }
}
set farthest 0.0
foreach read $read_pins {
    lassign $read buffer x y
    if {![dict exists $read_insts $buffer]} {
        error "restored read buffer $buffer not found"
    }
    set box [[dict get $read_insts $buffer] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "read buffers restored %d, farthest %.1f um from its pin" [llength $read_pins] $farthest]

# The round's own estimate of setup at slow, after every edit: the routed
# result is compared with it at the end of the round
set estimate [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
puts [format "ECO round %d: estimated setup %.3f ns" $round $estimate]

# Drop the wires of every net on a new, resized or moved cell, and of
# each net whose pins changed: a pin swap or a new buffer changes only
# connections
set touched {}
foreach inst [$block getInsts] {
    set now [cell_state $inst]
    set name [$inst getName]
    set whole 1
    if {[dict exists $before $name]} {
        set was [dict get $before $name]
        if {$was eq $now} continue
        set whole [expr {[lrange $was 0 2] ne [lrange $now 0 2]}]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {!$whole} {
            set old_net [dict get [lindex $was 3] $pin]
            set new_net [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {$old_net eq $new_net} continue
            set old [$block findNet $old_net]
            if {$old_net ne "" && $old ne "NULL" && [$old getSigType] ni {POWER GROUND}} {
                dict set touched $old_net $old
            }
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO nets rerouted [dict size $touched]"
if {[catch {global_route -end_incremental -congestion_report_file $out/reports/congestion_eco_$round.rpt} message]} {
    write_db $out/eco_congested.odb
    error "ECO round $round: $message"
}
global_connect

# Route the changed nets, then repair the antennas they break
set arguments [list -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1 -output_drc $out/reports/eco_${round}_drc.rpt]
detailed_route {*}$arguments
# Every diode round, with no stop on a round that clears nothing: the
# database of the round that ends the ECO is the one signed off
protect_signal_nets $arguments $out/reports/antennas_signal_eco_$round.rpt 0
protect_clock_nets $arguments ECO_ROUTE_ADJUSTMENTS
check_antennas -report_file $out/reports/antennas_eco_$round.rpt
check_clock_diodes

set violations [drt::detailed_route_num_drvs]
puts "router violations $violations"
if {$violations} {
    write_db $out/eco_failed.odb
    error "the ECO route left $violations violations, see $out/reports/eco_${round}_drc.rpt"
}
if {![design_is_routed]} {
    error "some nets are not routed"
}
save_stage eco_$round

# Time the repaired wires, and end the rounds once nothing fails or at
# the last
extract_wires $out/eco_$round.spef
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -digits 3
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [sta::redirect_string_end]
puts $electrical
report_design_area
record_stage eco_$round [list violations $violations nets [dict size $touched]]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set misses [regexp -all {VIOLATED} $electrical]
puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, electrical misses %d" $round $setup $hold $misses]
puts [format "ECO round %d: routed setup %.3f ns against the estimate %.3f ns, gap %.3f ns" $round $setup $estimate [expr {$setup - $estimate}]]
set score [open $out/eco_$round.score w]
puts $score [list $setup $hold $misses $estimate]
close $score
if {($setup >= 0 && $hold >= 0 && $misses == 0) || $round == $::env(ECO_ROUNDS)} {
    keep_best_round $round
}
