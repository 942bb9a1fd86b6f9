# Port delays of a written SDC

# Read the port delays out of a file from write_sdc, one row per port,
# direction, side and edge: {group port direction side edge clock reference
# value}. A group is the port name up to its first underscore or index.
proc port_delays {file} {
    set rows {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {![regexp {^set_(input|output)_delay\M} $line]} {
            continue
        }
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]*)\}\](.*) \[get_ports \{([^\}]*)\}\]$} \
                  $line -> direction value clock options port]} {
            close $stream
            error "port_delays: $file has a port delay it cannot parse: $line"
        }
        set reference -
        if {[regexp {(.*)-reference_pin \[get_pins \{([^\}]*)\}\](.*)} $options -> before reference after]} {
            set options "$before$after"
        }
        set sides {min max}
        set edges {rise fall}
        foreach word $options {
            switch -- $word {
                -min - -max { set sides [string range $word 1 end] }
                -rise - -fall { set edges [string range $word 1 end] }
                -clock_fall { set clock "$clock fall" }
                -add_delay {}
                default {
                    close $stream
                    error "port_delays: $file has a port delay option it does not know: $line"
                }
            }
        }
        regexp {^[a-z]+} $port group
        foreach side $sides {
            foreach edge $edges {
                lappend rows [list $group $port $direction $side $edge $clock $reference [format %.6f $value]]
            }
        }
    }
    close $stream
    return $rows
}

# One line per group, direction, side, clock, reference and value, with the
# number of ports that share them
proc port_groups {rows} {
    set counts {}
    foreach row $rows {
        lassign $row group port direction side edge clock reference value
        if {$edge eq "fall"} {
            continue
        }
        dict incr counts [list $group $direction $side $clock $reference $value]
    }
    set lines [list [format "%-6s %-9s %-4s %10s  %-9s %6s  %s" group direction side "delay ns" clock ports "reference pin"]]
    foreach key [lsort -dictionary [dict keys $counts]] {
        lassign $key group direction side clock reference value
        lappend lines [format "%-6s %-9s %-4s %10.3f  %-9s %6d  %s" $group $direction $side $value $clock [dict get $counts $key] $reference]
    }
    return $lines
}
