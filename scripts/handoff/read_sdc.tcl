# Hand-off SDC readback

foreach name {HANDOFF_NETLIST HANDOFF_LIBERTY HANDOFF_DESIGN HANDOFF_SDC HANDOFF_PROJECT HANDOFF_CHECK HANDOFF_SCRATCH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "read_sdc: $name is not set"
    }
}
if {$::env(HANDOFF_CHECK) ni {load budget}} {
    error "read_sdc: HANDOFF_CHECK is $::env(HANDOFF_CHECK), not load or budget"
}
source [file join [file dirname [info script]] port_delays.tcl]

# Work inside procs: an SDC may set globals of its own, which would
# overwrite this script's values at the top level
proc load {sdc} {
    foreach file $::env(HANDOFF_LIBERTY) {
        read_liberty $file
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $::env(HANDOFF_DESIGN)

    # Refuse every source while the SDC is read. A hand-off SDC reads with
    # the hand-off's own files, and a helper that happens to be installed on
    # this host would hide a file the integrator does not have.
    rename ::source ::handoff_source
    proc ::source {args} {
        error "read_sdc: FAIL $::env(HANDOFF_SDC) sources [lindex $args end], which the hand-off does not carry"
    }
    read_sdc $sdc
    rename ::source {}
    rename ::handoff_source ::source

    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [format "%s %.3f ns" [get_property $clock name] [get_property $clock period]]
    }
    if {![llength $clocks]} {
        error "read_sdc: $sdc creates no clock"
    }
    return [join $clocks ", "]
}

# Compare each port's delays with the project SDC's, group by group
proc compare_delays {sdc handoff project} {
    set theirs {}
    foreach row $project {
        dict set theirs [lrange $row 0 5] [lrange $row 6 7]
    }
    set ours {}
    foreach row $handoff {
        dict set ours [lrange $row 0 5] [lrange $row 6 7]
    }
    set differences {}
    foreach key [lsort -unique [concat [dict keys $ours] [dict keys $theirs]]] {
        lassign $key group port direction side edge clock
        set here [expr {[dict exists $ours $key] ? [dict get $ours $key] : "none"}]
        set there [expr {[dict exists $theirs $key] ? [dict get $theirs $key] : "none"}]
        if {$here ne $there} {
            dict lappend differences $group "$port $direction $side $edge $clock: hand-off $here, project $there"
        }
    }
    dict for {group lines} $differences {
        puts "read_sdc: group $group differs at [llength $lines] delays, first [lindex $lines 0]"
    }
    if {[dict size $differences]} {
        error "read_sdc: FAIL $sdc port delays differ from the project SDC in groups [dict keys $differences]"
    }
    return [llength [lsort -unique [lmap row $handoff { lindex $row 0 }]]]
}

# Compare everything else as write_sdc gives it
proc compare_text {sdc written project} {
    set ours [split [string trimright [read [set stream [open $written]]]] \n]
    close $stream
    set theirs [split [string trimright [read [set stream [open $project]]]] \n]
    close $stream
    set count [expr {max([llength $ours], [llength $theirs])}]
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $ours $index] ne [lindex $theirs $index]} {
            puts "read_sdc: line [expr {$index + 1}] of the constraints as read:"
            puts "read_sdc:   hand-off: [lindex $ours $index]"
            puts "read_sdc:   project:  [lindex $theirs $index]"
            error "read_sdc: FAIL $sdc holds other constraints than the project SDC"
        }
    }
    return $count
}

proc budget {sdc rows set port group} {
    # Take the expected share from the committed budgets, in an interpreter
    # of its own so that the SDC's copies of the tables cannot stand in
    set budgets [interp create]
    $budgets eval [list source $::env(HANDOFF_BUDGETS)]
    set share [dict get [$budgets eval [list set budget_$set]] $group]
    interp delete $budgets

    # Pick out the port's late input delay
    set delays [lsort -unique -real [lmap row $rows {
        lassign $row - name direction side - clock
        if {$name ne $port || $direction ne "input" || $side ne "max" || $clock ne "clk"} continue
        lindex $row 7
    }]]
    if {![llength $delays]} {
        error "read_sdc: $sdc sets no late input delay on $port against clk"
    }
    if {[llength $delays] != 1} {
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

# Read the hand-off SDC and write back what OpenSTA holds
set sdc $::env(HANDOFF_SDC)
set verdict "$sdc loads, clocks [load $sdc]"
set written $::env(HANDOFF_SCRATCH)/[file rootname [file tail $sdc]].readback.sdc
write_sdc -no_timestamp -digits 6 $written
set rows [port_delays $written]
set groups [compare_delays $sdc $rows [port_delays $::env(HANDOFF_PROJECT)]]
set lines [compare_text $sdc $written $::env(HANDOFF_PROJECT)]
append verdict ", port delays of $groups groups and all $lines lines of constraints as the project SDC reads"

# Check the budget set the file carries
if {$::env(HANDOFF_CHECK) eq "budget"} {
    foreach name {HANDOFF_SET HANDOFF_BUDGETS HANDOFF_PORT HANDOFF_GROUP} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "read_sdc: $name is not set"
        }
    }
    append verdict ", " [budget $sdc $rows $::env(HANDOFF_SET) $::env(HANDOFF_PORT) $::env(HANDOFF_GROUP)]
}
puts "read_sdc: pass $verdict"
foreach line [port_groups $rows] {
    puts "read_sdc:   $line"
}
