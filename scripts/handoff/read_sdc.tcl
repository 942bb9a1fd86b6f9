# Hand-off SDC readback

foreach name {HANDOFF_NETLIST HANDOFF_LIBERTY HANDOFF_DESIGN HANDOFF_SDC HANDOFF_CHECK HANDOFF_SCRATCH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "read_sdc: $name is not set"
    }
}
if {$::env(HANDOFF_CHECK) ni {load budget}} {
    error "read_sdc: HANDOFF_CHECK is $::env(HANDOFF_CHECK), not load or budget"
}

# Work inside procs: the SDC sets globals of its own (share, budget_1),
# which would overwrite this script's values at the top level
proc load {sdc} {
    foreach file $::env(HANDOFF_LIBERTY) {
        read_liberty $file
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_DESIGN)
    read_sdc $sdc
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [format "%s %.3f ns" [get_property $clock name] [get_property $clock period]]
    }
    if {![llength $clocks]} {
        error "read_sdc: $sdc creates no clock"
    }
    return [join $clocks ", "]
}

proc budget {sdc set port group} {
    # Take the expected share from the committed budgets, in an interpreter
    # of its own so that the SDC's copies of the tables cannot stand in
    set budgets [interp create]
    $budgets eval [list source $::env(HANDOFF_BUDGETS)]
    set share [dict get [$budgets eval [list set budget_$set]] $group]
    interp delete $budgets

    # Write the constraints back and pick out the port's late input delay
    set written $::env(HANDOFF_SCRATCH)/[file rootname [file tail $sdc]].written.sdc
    write_sdc -no_timestamp $written
    set delays {}
    set stream [open $written]
    while {[gets $stream line] >= 0} {
        if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{clk\}\] (.*)\[get_ports \{([^\}]*)\}\]$} $line -> delay options ports]
            && [lsearch -exact $ports $port] >= 0 && [regexp {(^|\s)-max(\s|$)} $options]} {
            lappend delays $delay
        }
    }
    close $stream
    if {![llength $delays]} {
        error "read_sdc: $sdc sets no late input delay on $port against clk"
    }
    if {[llength [lsort -unique -real $delays]] != 1} {
        error "read_sdc: $sdc sets differing late input delays on $port: $delays"
    }

    # Compare with the period less the partition's share
    set period [get_property [get_clocks clk] period]
    set delay [lindex $delays 0]
    set expected [expr {$period - $share}]
    set line [format "set %s, %s input delay max %.3f ns, expected %.3f - %.3f = %.3f ns" \
        $set $port $delay $period $share $expected]
    if {abs($delay - $expected) > 0.0005} {
        error "read_sdc: FAIL $sdc $line"
    }
    return $line
}

set verdict "$::env(HANDOFF_SDC) loads, clocks [load $::env(HANDOFF_SDC)]"
if {$::env(HANDOFF_CHECK) eq "budget"} {
    foreach name {HANDOFF_SET HANDOFF_BUDGETS HANDOFF_PORT HANDOFF_GROUP} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "read_sdc: $name is not set"
        }
    }
    append verdict ", " [budget $::env(HANDOFF_SDC) $::env(HANDOFF_SET) $::env(HANDOFF_PORT) $::env(HANDOFF_GROUP)]
}
puts "read_sdc: pass $verdict"
