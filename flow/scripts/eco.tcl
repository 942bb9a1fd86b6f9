# Timing repair on the routed database
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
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

# Note each cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Route globally afresh: the stored routes miss the antenna diodes' pins,
# on which repair stops (RSZ-0074), and without a router in the session
# every net change crashes in its callback
set_routing_layers -signal $::env(SIGNAL_LAYERS)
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
# it; sign-off holds clock-pin slew at the typical corner to 150 ps
set slow_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(CLOCK_PIN_SLEW)} {
        dict lappend slow_clock_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
set clock_buffers 0
dict for {net pins} $slow_clock_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    puts "clock pins over $::env(CLOCK_PIN_SLEW) ns on $net: [llength $pins], buffered at $location"
    insert_buffer -buffer_cell $::env(CLOCK_PIN_BUFFER) -load_pins $pins -location $location \
        -buffer_name clock_pin_buffer_$clock_buffers -net_name clock_pin_net_$clock_buffers
    incr clock_buffers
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
                -buffer_name sram_read_eco${round}_$read_buffers -net_name sram_read_eco${round}_net_$read_buffers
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
set setup_options [expr {$round == 1 ? {} : {-skip_buffering -skip_buffer_removal -skip_gate_cloning}}]
if {[catch {
    repair_design_with_test_ports
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION) {*}$setup_options
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
} message]} {
    if {$round == 1} {
        error $message
    }
    set kept [expr {$round - 1}]
    foreach suffix {odb spef figures} {
        file copy -force $out/eco_$kept.$suffix $out/eco.$suffix
    }
    foreach corner [dict keys $::env(RC_CAP_SCALE)] {
        file copy -force [corner_spef $out/eco_$kept.spef $corner] [corner_spef $out/eco.spef $corner]
    }
    puts "ECO round $round: repair stopped ($message)"
    puts "ECO ends after round $kept"
    exit 0
}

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

# Drop the wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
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
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ITERATIONS)} {
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    global_connect
    detailed_route {*}$arguments
    incr rounds
}
check_antennas -report_file $out/reports/antennas_eco_$round.rpt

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
if {($setup >= 0 && $hold >= 0 && $misses == 0) || $round == $::env(ECO_ROUNDS)} {
    foreach suffix {odb spef} {
        file copy -force $out/eco_$round.$suffix $out/eco.$suffix
    }
    foreach corner [dict keys $::env(RC_CAP_SCALE)] {
        file copy -force [corner_spef $out/eco_$round.spef $corner] [corner_spef $out/eco.spef $corner]
    }
    file copy -force $out/eco_$round.figures $out/eco.figures
    puts "ECO ends after round $round"
}
