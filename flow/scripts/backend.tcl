# Back-end procedures

set ::stage_start [clock seconds]
file mkdir $::env(OUT)/reports

# Print and keep one line of figures for the stage: slack, area and run time
proc record_stage {stage {extra {}}} {
    set setup [sta::find_scene slow]
    set hold [sta::find_scene fast]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $setup max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $setup max]]
    set hold_worst [sta::time_sta_ui [sta::worst_slack_scene $hold min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $hold min]]

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell_area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
    }

    set line [format "%-13s time %5d s  setup slow wns %7.3f tns %9.3f  hold fast wns %7.3f tns %8.3f  cells %6d  cell area %7.0f um2" \
        $stage [expr {[clock seconds] - $::stage_start}] $worst $total $hold_worst $hold_total $cells $cell_area]
    foreach {key value} $extra {
        append line "  $key $value"
    }
    puts $line
    set file [open $::out/$stage.figures w]
    puts $file $line
    close $file
}

# Report skew, and each port register's clock arrival against the mean of
# all registers at every corner; fail when one is further off than the limit
proc report_port_arrivals {limit} {
    report_clock_skew -setup
    report_clock_skew -hold

    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $means]} {
        error "clk is not propagated"
    }

    # Find the registers that the ports' paths start or end at
    set ports {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set inst [[get_property $path endpoint] instance]
        dict set ports [get_full_name $inst] input
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set inst [[get_property $path startpoint] instance]
        dict set ports [get_full_name $inst] output
    }

    # Compare their arrivals with the mean
    set worst 0.0
    set spread {}
    dict for {pin corners} $pins {
        set inst [get_full_name [$pin instance]]
        if {![dict exists $ports $inst]} continue
        dict for {corner time} $corners {
            set off [expr {($time - [dict get $means $corner]) * 1e9}]
            dict lappend spread $corner $off
            if {abs($off) > abs($worst)} {
                set worst $off
                set worst_at "$inst ([dict get $ports $inst], $corner)"
            }
        }
    }
    dict for {corner time} $means {
        set offs [dict get $spread $corner]
        puts [format "clock arrival %s: mean %.3f ns over %d registers, port registers %d, off the mean %.3f to %.3f ns" \
            $corner [expr {$time * 1e9}] [dict size $pins] [llength $offs] \
            [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs]]
    }
    puts [format "worst port register %.3f ns off the mean at %s" $worst $worst_at]
    if {abs($worst) > $limit} {
        error [format "port register %s is %.3f ns off the mean clock arrival, over %.3f ns" $worst_at $worst $limit]
    }
    return $worst
}

# Run global_route and return its total overflow
proc route_with_overflow {args} {
    utl::teeStringBegin
    if {[catch {global_route {*}$args} message options]} {
        utl::teeStringEnd
        return -options $options $message
    }
    set text [utl::teeStringEnd]
    set overflow 0
    foreach line [split $text "\n"] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> count]} {
            set overflow $count
        }
    }
    return $overflow
}

# Extract the routed wires and time every corner with them; the database
# loses the router's patches here, so save it first. Each corner's copy
# carries its capacitance scale in its unit, as sign-off's does.
proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    set file [open $spef]
    set text [read $file]
    close $file
    dict for {corner scale} $::env(RC_CAP_SCALE) {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "$spef has no capacitance unit of 1 PF to scale"
        }
        set file [open [corner_spef $spef $corner] w]
        puts -nonewline $file $scaled
        close $file
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [corner_spef $spef $corner]
    }
}

# Name a corner's copy of an extraction
proc corner_spef {spef corner} {
    return [file rootname $spef]_$corner.spef
}

# Repair slew, load and fanout with the test ports free: their case analysis
# makes the nets constant, and repair_design skips a constant net, which
# left scan_en's 1,700 loads on one buffer
proc repair_design_with_test_ports {} {
    foreach port $::env(CASE_PORTS) {
        unset_case_analysis [get_ports $port]
    }
    repair_design
    foreach port $::env(CASE_PORTS) {
        set_case_analysis $::scan_value [get_ports $port]
    }
}

# Report the clock's arrival by sink group at every corner: each macro's
# clock pins, each top-level module's registers, and the level's own
# registers by name
proc report_clock_groups {clock} {
    sta::worst_slack_cmd max
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        set cell [get_name [$inst cell]]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock]} continue
        if {$cell in $::env(MACRO_MASTERS) || $cell in $::env(BLOCKS)} {
            set group "$name/[get_name [$pin port]]"
        } elseif {[string first . $name] > 0} {
            set group [lindex [split $name .] 0]
        } else {
            set group [regsub {^(in|tx|est|sts|init|taps|out)_.*} [regsub {\\} $name {}] {\1_*}]
            if {$group eq $name} { set group "other" }
        }
        dict for {corner time} [dict get $arrivals $clock] {
            dict lappend groups $group,$corner [expr {$time * 1e9}]
        }
    }
    foreach key [lsort [dict keys $groups]] {
        lassign [split $key ,] group corner
        set times [dict get $groups $key]
        puts [format "clock group %-36s %-5s sinks %5d  min %6.3f  mean %6.3f  max %6.3f ns" $group $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
}

# Set the routing layers, with the clock nets' own where the level gives them
proc set_route_layers {} {
    set clock {}
    if {[info exists ::env(CLOCK_LAYERS)]} {
        set clock [list -clock $::env(CLOCK_LAYERS)]
    }
    set_routing_layers -signal $::env(SIGNAL_LAYERS) {*}$clock
}

# Clock nets: those that CTS and the ports mark, and any that reaches a
# clock pin
proc clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
                break
            }
        }
        if {$clock} {
            lappend nets $net
        }
    }
    return $nets
}

# Run a command with the clock nets marked special, which the antenna
# checker and repair pass over. A diode on a clock net loads the tree and
# skews it, so their routes must meet the rule by jumpers and layers. Wires
# that the repair builds from the guides are left on special nets: remove
# them where the net had none before.
proc without_clock_nets {command} {
    set nets [clock_nets]
    set unwired {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            lappend unwired $net
        }
        $net setSpecial
    }
    set failed [catch {uplevel 1 $command} result options]
    foreach net $nets {
        $net clearSpecial
    }
    foreach net $unwired {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return -options $options $result
}

# Name the clock nets that break the antenna rule
proc clock_antenna_nets {} {
    set nets {}
    foreach net [clock_nets] {
        if {[$net getWire] eq "NULL"} continue
        if {[check_antennas -net [$net getName]]} {
            puts "antenna violation on clock net [$net getName]"
            lappend nets $net
        }
    }
    return $nets
}

# Count the antenna violations on clock nets
proc clock_antenna_violations {} {
    return [llength [clock_antenna_nets]]
}

# The gates that the antenna checker finds over the rule on one net, by
# the name of their pin as the database spells it
proc antenna_violating_gates {net report} {
    file delete -force $report
    check_antennas -net [$net getName] -report_file $report
    if {![file exists $report]} {
        error "check_antennas wrote no report for [$net getName]"
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set gates {}
    set pin {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$pin eq {}} {
                error "antenna report of [$net getName]: a violation before any pin"
            }
            if {$pin ni $gates} {
                lappend gates $pin
            }
        }
    }
    return $gates
}

# Put a buffer beside each gate that a clock net's routes leave over the
# antenna rule, so that the net's long wire ends at the buffer's input,
# CLOCK_ANTENNA_BUFFER's larger gate, and the gate's own wire is short.
# A leaf net of release run 8's top climbed above its long Metal5 run
# towards its driver, so the run hung on one clock-gate pin alone (ratio
# 257.8 against 200); the global router's jumpers then saw one such net
# and added none, and a reroute cannot be held to a shape
# (runs/release_8.rst). Legalizes the buffers with every other cell
# held, and returns how many it added.
proc buffer_clock_antenna_gates {nets} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added {}
    foreach net $nets {
        set gates [antenna_violating_gates $net $::out/reports/clock_antenna_gates.rpt]
        if {![llength $gates]} {
            error "clock net [$net getName] breaks the antenna rule, and its report names no gate"
        }
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set iterm [sta::sta_to_db_pin $pin]
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $gates} continue
            lassign [$iterm getAvgXY] found x y
            # The tool appends a count to the names given
            set inserted [insert_buffer -buffer_cell $::env(CLOCK_ANTENNA_BUFFER) -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_antenna_buffer_ -net_name clock_antenna_net_]
            set inst [$block findInst [get_full_name $inserted]]
            if {$inst eq "NULL"} {
                error "clock antenna buffer [get_full_name $inserted] not found"
            }
            puts [format "clock antenna: %s on %s buffered by %s at %.1f %.1f um" [get_full_name $pin] [$net getName] \
                [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            lappend added $inst
        }
    }
    if {![llength $added]} {
        error "no gate of [llength $nets] clock nets over the antenna rule was found to buffer"
    }

    # Legalize the new buffers alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    return $added
}

# Signal nets over the antenna rule, by name in order, from one check of
# the block with the clock nets left out
proc signal_antenna_nets {report} {
    file delete -force $report
    without_clock_nets {
        check_antennas -report_file $report
    }
    if {![file exists $report]} {
        error "check_antennas wrote no report"
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set nets {}
    set net {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq {}} {
                error "antenna report $report: a violation before any net"
            }
            if {$net ni $nets} {
                lappend nets $net
            }
        }
    }
    return [lsort $nets]
}

# Repair the antennas that a route leaves on signal nets by diodes, a
# round at a time, up to ANTENNA_ITERATIONS rounds; with stop_when_same,
# stop once a round leaves the same nets over the rule. On the top of
# candidate runs 8 and 9 the detailed route's rounds left 9, 6, 2, 2 and 2
# nets and the first ECO round's 3, 3, 2, 2 and 2, the last ones partition
# inputs where the router joined every new diode to the net's trunk above
# the input's own Metal2; each round routed the block again for 5 to 9
# minutes at 8 threads (runs/release_9.rst). The ECO rounds do not stop
# early: on the top of runs/top_route_5.rst the stop left one such net
# after the last ECO round, and sign-off's antenna check, which reads the
# final database with the flow's charged gate areas, failed on it, where
# in run 9 the last round's fourth diode round had cleared its net.
# Returns the nets still over the rule.
proc repair_signal_antennas {route_arguments report {stop_when_same 1}} {
    set rounds 0
    set last {}
    set nets [signal_antenna_nets $report]
    while {[llength $nets] && $rounds < $::env(ANTENNA_ITERATIONS)} {
        if {$stop_when_same && $rounds && $nets eq $last} {
            puts "antenna repair: round $rounds left the same [llength $nets] nets over the rule"
            break
        }
        set last $nets
        without_clock_nets {
            repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
        }
        global_connect
        detailed_route {*}$route_arguments
        incr rounds
        set nets [signal_antenna_nets $report]
    }
    puts "antenna repair: $rounds diode rounds, [llength $nets] signal nets over the rule: [join $nets]"
    return $nets
}

# Diodes on signal nets, as repair_signal_antennas gives them; returns the
# signal nets left over the rule, which the flow does not stop on, since
# sign-off's antenna check and the stricter deck judge the final layout.
# A buffer beside such a partition input was tried and did not protect
# it: the router reached the input from the buffer over Metal3 as well,
# and the input's Metal2 read a higher ratio than before
# (runs/release_9.rst).
proc protect_signal_nets {route_arguments report {stop_when_same 1}} {
    return [repair_signal_antennas $route_arguments $report $stop_when_same]
}

# Protect the clock nets that a route leaves over the antenna rule: clock
# nets take no diode, so each gate over the rule gets a buffer beside it
# (buffer_clock_antenna_gates), and the changed nets are routed again from
# the session's global routes. A net still over the rule after that makes
# the block route again: every wire is dropped, the nets are routed
# globally again with the level's adjustments (ADJUSTMENTS names the
# variable), the guides get jumpers, which the global router adds only
# while no net is detail routed, and then diodes off the clock nets, and
# the block is routed again, once: a second pass on the partition found
# the same net and no jumper for it. On candidate runs 8 and 9 that route
# of the whole top took 55 minutes at 8 threads (runs/release_9.rst).
proc protect_clock_nets {route_arguments {adjustments ROUTE_ADJUSTMENTS}} {
    set nets [clock_antenna_nets]
    if {![llength $nets]} {
        puts "clock nets over the antenna rule: none"
        return
    }
    if {![grt::have_routes]} {
        error "no global routes in the session to route the buffered clock nets from"
    }

    # Insert the buffers while the placer can still be run on a legal
    # placement: it has to run once in the session before insert_buffer
    # at a location
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -start_incremental
    set added [buffer_clock_antenna_gates $nets]
    set touched $nets
    foreach inst $added {
        lappend touched [[$inst findITerm X] getNet]
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    global_connect
    puts "routing [llength $touched] clock nets again for [llength $nets] nets over the antenna rule, [llength $added] gates buffered"
    detailed_route {*}$route_arguments
    protect_signal_nets $route_arguments $::out/reports/antennas_signal_clock.rpt
    set nets [clock_antenna_nets]
    puts "clock nets over the antenna rule after the buffered nets' route: [llength $nets]"
    if {![llength $nets]} {
        return
    }

    puts "rerouting the block with jumpers for [llength $nets] clock nets"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach adjustment $::env($adjustments) {
        lassign [split $adjustment :] layer value
        set_global_routing_layer_adjustment $layer $value
    }
    global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
    repair_antennas $::env(DIODE_CELL) -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    without_clock_nets {
        repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    }
    global_connect
    detailed_route {*}$route_arguments
    protect_signal_nets $route_arguments $::out/reports/antennas_signal_reroute.rpt
    set nets [clock_antenna_nets]
    puts "clock nets rerouted with jumpers: [llength $nets] over the antenna rule"
    if {[llength $nets]} {
        error "[llength $nets] clock nets break the antenna rule"
    }
}

# Fail when an antenna diode stands on a clock net
proc check_clock_diodes {} {
    set found 0
    foreach net [clock_nets] {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                puts "antenna diode [[$iterm getInst] getName] on clock net [$net getName]"
                incr found
            }
        }
    }
    if {$found} {
        error "$found antenna diodes stand on clock nets"
    }
}
