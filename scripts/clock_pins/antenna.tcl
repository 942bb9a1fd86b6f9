# Antenna check of the top's clock nets

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1

set stage $::env(CLOCK_PIN_STAGE)
set work [expr {[info exists ::env(CLOCK_PIN_WORK)] ? $::env(CLOCK_PIN_WORK) : "build/clock_pins"}]
file mkdir $work
puts "antenna: $stage"

# Load the routed database alone; the check needs no timing
read_db $out/$stage.odb
set block [ord::get_db_block]

# Check every net into the report
set report $work/antenna_$stage.rpt
set count [check_antennas -report_file $report -verbose]
puts "antenna: $stage has $count nets over the rule, report in $report"

# Name the clock nets: those the flow marks and any by their tree name
set clocks {}
foreach net [clock_nets] {
    dict set clocks [$net getName] 1
}
foreach net [$block getNets] {
    if {[regexp {^(clknet_|clock_|delaynet_)} [$net getName]]} {
        dict set clocks [$net getName] 1
    }
}
puts "antenna: [dict size $clocks] clock nets"

# Pick the clock nets out of the report, each with its whole entry
set file [open $report]
set lines [split [read $file] "\n"]
close $file
set found {}
set entries {}
set current ""
foreach line $lines {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
        set current $name
    }
    if {$current eq "" || ![dict exists $clocks $current]} continue
    dict lappend entries $current $line
    if {[string match "*VIOLATED*" $line]} {
        dict lappend found $current [string trim $line]
    }
}
set summary [open $work/antenna_${stage}_clock.txt w]
dict for {name violations} $found {
    puts "antenna: $stage clock net $name, [llength $violations] violated lines"
    puts $summary [join [dict get $entries $name] "\n"]
}

# Check each clock net alone as well, as the flow's own count does. Each
# call rewrites the report file given before, so its lines were kept above.
set alone 0
foreach name [dict keys $clocks] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[check_antennas -net $name]} {
        puts "antenna: $stage clock net $name breaks the rule"
        puts $summary "$stage $name check_antennas -net reports a violation"
        incr alone
    }
}
close $summary
puts "antenna: $stage clock nets in the report [dict size $found], by single-net check $alone"
