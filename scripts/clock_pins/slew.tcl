# Clock-pin slew of the top

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1

set stage $::env(CLOCK_PIN_STAGE)
set wires $::env(CLOCK_PIN_WIRES)
set work [expr {[info exists ::env(CLOCK_PIN_WORK)] ? $::env(CLOCK_PIN_WORK) : "build/clock_pins"}]
file mkdir $work
set label ${stage}_$wires
puts "clock pins: $stage with $wires wires at $::env(CORNERS)"

# Open the stage and time its wires
open_stage $stage
set_propagated_clock [all_clocks]
switch $wires {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        # Load the stored guides when the database holds no routes
        if {[catch {estimate_parasitics -global_routing} message]} {
            puts "clock pins: no routes in the session ($message), reading $out/route.guide"
            read_guides $out/route.guide
            estimate_parasitics -global_routing
        }
    }
    spef {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner [corner_spef $out/$stage.spef $corner]
        }
    }
    default {
        error "unknown wires $wires"
    }
}
sta::worst_slack_cmd max
puts "clock pins: timed"

# Give a pin's slew at one corner, the worse edge
proc corner_slew {pin corner} {
    set scene [sta::find_scene $corner]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set text [$vertex slew_scenes_string $edge [list $scene] max 0 4]
            if {[regexp {[-0-9.eE+]+} $text value]} {
                set worst [expr {max($worst, $value)}]
            }
        }
    }
    return $worst
}

# Give the centre of an instance in um
proc centre {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Write every register clock pin
set corners $::env(CORNERS)
set pins_file [open $work/${label}_pins.csv w]
puts $pins_file "stage,wires,net,pin,cell,x_um,y_um,[join [lmap c $corners {set c slew_${c}_ns}] ,],slew_max_ns"
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set slews [lmap corner $corners {format %.4f [corner_slew $pin $corner]}]
    set worst [get_property $pin slew_max]
    puts $pins_file [format "%s,%s,%s,%s,%s,%.2f,%.2f,%s,%.4f" $stage $wires $net [get_full_name $pin] \
        [[$inst getMaster] getName] $x $y [join $slews ,] $worst]
    dict lappend sinks $net [list $slews $worst]
}
close $pins_file
puts "clock pins: [llength [sta::all_registers -clock_pins]] register clock pins on [dict size $sinks] nets"

# Write each net that reaches them, with its driver and extent
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set nets_file [open $work/${label}_nets.csv w]
puts $nets_file "stage,wires,net,sinks,driver,driver_cell,driver_x_um,driver_y_um,x_min_um,y_min_um,x_max_um,y_max_um,hpwl_um,[join [lmap c $corners {set c worst_${c}_ns}] ,],worst_max_ns"
dict for {name loads} $sinks {
    set net [$block findNet $name]
    set driver ""
    set driver_cell ""
    set driver_x ""
    set driver_y ""
    set output [$net getFirstOutput]
    if {$output ne "NULL"} {
        set driver [[$output getInst] getName]
        set driver_cell [[[$output getInst] getMaster] getName]
        lassign [centre [$output getInst]] driver_x driver_y
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [centre [$iterm getInst]] x y
            set x [expr {$x * $dbu}]
            set y [expr {$y * $dbu}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x1 [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
    set y1 [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
    set x2 [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
    set y2 [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
    set worst_corners {}
    for {set i 0} {$i < [llength $corners]} {incr i} {
        lappend worst_corners [format %.4f [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 0 $i}]]]
    }
    set worst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
    puts $nets_file [format "%s,%s,%s,%d,%s,%s,%s,%s,%.2f,%.2f,%.2f,%.2f,%.2f,%s,%.4f" $stage $wires $name [llength $loads] \
        $driver $driver_cell $driver_x $driver_y $x1 $y1 $x2 $y2 [expr {$x2 - $x1 + $y2 - $y1}] [join $worst_corners ,] $worst]
}
close $nets_file
puts "clock pins: wrote $work/${label}_pins.csv and $work/${label}_nets.csv"
