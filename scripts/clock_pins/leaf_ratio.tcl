# Clock nets by half perimeter for each um2 of the gates they drive, on
# one database, from the cells' antenna gate areas. Run as:
#   make LEVEL=kgde_top script SCRIPT=scripts/clock_pins/leaf_ratio.tcl \
#       RATIO_DB=build/kgde_top/global_route.odb RATIO_OVER=350
# Prints the nets above RATIO_OVER, highest first, and their count.
read_db $::env(RATIO_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Gate areas of each cell pin, from the cell LEF that the flow reads
set areas [dict create]
set stream [open $::env(CELL_LEF)]
set macro {}
set pin {}
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        dict set areas $macro/$pin $area
    }
}
close $stream
if {![dict size $areas]} {
    error "no ANTENNAGATEAREA read from $::env(CELL_LEF)"
}

set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    set gate 0.0
    set sinks 0
    set driver {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver $key
            continue
        }
        incr sinks
        if {[dict exists $areas $key]} {
            set gate [expr {$gate + [dict get $areas $key]}]
        }
    }
    if {[llength $xs] < 2 || $gate == 0} continue
    set half [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
        + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    lappend rows [list [$net getName] $driver $sinks $half $gate [expr {$half / $gate}]]
}
set over 0
foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row name driver sinks half gate ratio
    if {$ratio <= $::env(RATIO_OVER)} break
    puts [format "%-40s %-22s %3d loads %7.1f um %6.3f um2 %6.0f" $name $driver $sinks $half $gate $ratio]
    incr over
}
puts "clock nets [llength $rows], above $::env(RATIO_OVER): $over"
