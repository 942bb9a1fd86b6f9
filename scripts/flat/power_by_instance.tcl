# Standard-cell power of one testbench run by part: each partition
# instance, each of the top's own cells with its master, and with
# POWER_BY_INSTANCE_PARTITION set, each cell inside that partition
# instance. It reads the design and activity as scripts/flat/idle_power.tcl
# does, with the same settings, and writes one line a part to
# POWER_BY_INSTANCE:
#   partition NAME INTERNAL SWITCHING LEAKAGE TOTAL
#   top NAME MASTER INTERNAL SWITCHING LEAKAGE TOTAL
#   inside NAME MASTER INTERNAL SWITCHING LEAKAGE TOTAL
# in watts, from report_power -instances.
source scripts/flat/idle_power.tcl
set out [setting POWER_BY_INSTANCE]

proc instance_lines {cells} {
    set text [captured report_power -instances $cells -digits 9]
    set lines {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
            lappend lines [list $name $internal $switching $leakage $total]
        }
    }
    if {[llength $lines] != [llength $cells]} {
        stop "report_power -instances gave [llength $lines] lines for [llength $cells] cells"
    }
    return $lines
}

set file [open $out w]
foreach line [instance_lines [get_cells $instances]] {
    puts $file "partition [join $line { }]"
}
set leaves {}
set masters {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend leaves $cell
        dict set masters [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
    }
}
foreach line [instance_lines $leaves] {
    set name [string map {\\ {}} [lindex $line 0]]
    if {![dict exists $masters $name]} {
        stop "report_power -instances named $name, which is no top cell"
    }
    puts $file "top $name [dict get $masters $name] [join [lrange $line 1 end] { }]"
}
if {[info exists ::env(POWER_BY_INSTANCE_PARTITION)]} {
    set partition $::env(POWER_BY_INSTANCE_PARTITION)
    set cells [get_cells $partition/*]
    set masters {}
    foreach cell $cells {
        dict set masters [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
    }
    foreach line [instance_lines $cells] {
        set name [string map {\\ {}} [lindex $line 0]]
        if {![dict exists $masters $name]} {
            stop "report_power -instances named $name, which is no cell of $partition"
        }
        puts $file "inside $name [dict get $masters $name] [join [lrange $line 1 end] { }]"
    }
}
close $file
puts "power_by_instance: wrote $out, [llength $instances] partitions and [llength $leaves] top cells"
