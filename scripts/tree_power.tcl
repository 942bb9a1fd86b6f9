# Power of the partition's clock cells at the tree stage, at full clock
# activity and placement parasitics, by group: "free", the clkbuf_* and
# clkload* cells whose names do not carry the correlator's nets (the free
# tree on the ungated clk, the root's buffers and the builder's dummy
# loads); "delay", the delay chain on clk (delaybuf_*); "gated", the trees
# behind the root and oscillator gates (names with "correlator"). Run as:
#   make LEVEL=kgde_eq script SCRIPT=scripts/tree_power.tcl OUT=build/kgde_eq CORNERS=slow
# It prints one TREE line a tree, with its cell count, power and masters.
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_stage cts
estimate_parasitics -placement
set groups {free {} delay {} gated {}}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^(clkbuf|clkload|delaybuf)} $name]} continue
    if {[string match delaybuf* $name]} {
        dict lappend groups delay $cell
    } elseif {[string match *correlator* $name]} {
        dict lappend groups gated $cell
    } else {
        dict lappend groups free $cell
    }
}
foreach g {free delay gated} {
    set cells [dict get $groups $g]
    sta::redirect_string_begin
    report_power -instances $cells -digits 9
    set text [sta::redirect_string_end]
    set total 0.0; set n 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} $line -> internal switching leakage power name]} {
            set total [expr {$total + $power}]
            incr n
        }
    }
    set masters {}
    foreach cell $cells {
        dict incr masters [get_property $cell ref_name]
    }
    if {$n != [llength $cells]} {
        error "report_power -instances gave $n lines for [llength $cells] $g cells"
    }
    puts [format "TREE %s %d cells (%d reported) %.3f mW %s" $g [llength $cells] $n [expr {$total*1e3}] $masters]
}
