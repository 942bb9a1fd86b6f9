# Scan chain stitching by location
# Sourced into an OpenROAD session that holds a placed database. SCAN_DOMAINS
# gives each clock port its chains, as port:first-last; chain k runs from
# scan_in[k] to scan_out[k]. The first stage of each synchronizer listed in
# synchronizers.txt is stitched straight into its second stage, so that no
# chain ends on it and its output feeds the second stage alone.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *inv* $cell]} {
            set inverted [expr {!$inverted}]
        }
        set input NULL
        foreach name {CLK A} {
            if {[set input [$inst findITerm $name]] ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return {}
}

# Find a net by its name as Yosys wrote it
proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "no net $name"
}

proc scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master findMTerm SCD] ne "NULL"}]
}

# Collect scan flops by clock domain
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "[$inst getName] has no clock port"
    }
    dict lappend flops_by_domain [join $source :] $inst
}

# Pair each synchronizer's first stage with the stage it feeds
set second_of [dict create]
set seconds [dict create]
set listed [open $::env(OUT)/synchronizers.txt]
foreach line [split [read $listed] "\n"] {
    if {[string trim $line] eq ""} continue
    set net [find_net [lindex [split $line /] end]]
    set first ""
    set second ""
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isOutputSignal] && [scan_flop $inst]} {
            set first $inst
        } elseif {[[$pin getMTerm] getName] eq "D" && [scan_flop $inst]} {
            lappend second $inst
        }
    }
    if {$first eq "" || [llength $second] != 1} {
        error "$line is no two-stage synchronizer"
    }
    dict set second_of $first $second
    dict set seconds $second 1
}
close $listed

# Order a domain's flops along a serpentine of horizontal bands
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Connect an input pin to a net, leaving its old net
proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Net on a flop's output, made if the output drives nothing
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $q connect $net
    }
    return [$q getNet]
}

# Drive an output port from a net; a tie that then drives nothing goes
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach pin [$old getITerms] {
            if {[$pin isOutputSignal]} {
                lappend ties [$pin getInst]
            } else {
                incr loads
            }
        }
        if {!$loads} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
}

set core [$block getCoreArea]
set scan_enable [[$block findBTerm scan_en] getNet]
set total 0
foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] port range
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    set chains [expr {$last - $first + 1}]
    if {![dict exists $flops_by_domain $port:0]} {
        error "no flops on $port"
    }
    set flops [dict get $flops_by_domain $port:0]
    dict unset flops_by_domain $port:0

    # Stitch second stages behind their first stages, and the rest by place
    set heads {}
    foreach inst $flops {
        if {![dict exists $seconds $inst]} {
            lappend heads $inst
        }
    }
    set band [expr {sqrt(double([$core dx]) * [$core dy] / [llength $flops])}]
    set units {}
    foreach inst [serpentine $heads $band] {
        set unit [list $inst]
        if {[dict exists $second_of $inst]} {
            lappend unit [dict get $second_of $inst]
        }
        lappend units $unit
    }

    # Cut the order into chains of even length, only between units
    set length [expr {int(ceil(double([llength $flops]) / $chains))}]
    if {$length > $::env(SCAN_MAX_LENGTH)} {
        error "$port needs chains of $length flops, more than $::env(SCAN_MAX_LENGTH)"
    }
    set chain $first
    set members {}
    set remaining [llength $flops]
    foreach unit $units {
        lappend members {*}$unit
        set target [expr {int(ceil(double($remaining) / ($last - $chain + 1)))}]
        if {[llength $members] >= $target && $chain < $last} {
            lappend chain_members($chain) {*}$members
            set remaining [expr {$remaining - [llength $members]}]
            set members {}
            incr chain
        }
    }
    lappend chain_members($chain) {*}$members

    # Wire each chain from its scan_in port through the flops to scan_out
    for {set chain $first} {$chain <= $last} {incr chain} {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach inst $chain_members($chain) {
            attach [$inst findITerm SCD] $previous
            attach [$inst findITerm SCE] $scan_enable
            set previous [output_net $inst]
        }
        drive_port "scan_out\[$chain\]" $previous
        puts [format "chain %2d on %-8s %4d flops" $chain $port [llength $chain_members($chain)]]
        incr total [llength $chain_members($chain)]
    }
}
if {[dict size $flops_by_domain]} {
    error "flops on clocks with no chain: [dict keys $flops_by_domain]"
}
puts "$total flops stitched"
