# Clock tree trial on the placed top

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set work [expr {[info exists ::env(CLOCK_PIN_WORK)] ? $::env(CLOCK_PIN_WORK) : "build/clock_pins"}]
set trial $::env(TREE_TRIAL)
set cluster_size [expr {[info exists ::env(TREE_CLUSTER_SIZE)] ? $::env(TREE_CLUSTER_SIZE) : $::env(CTS_CLUSTER_SIZE)}]
set wire_length [expr {[info exists ::env(TREE_WIRE_LENGTH)] ? $::env(TREE_WIRE_LENGTH) : ""}]
file mkdir $work
puts "tree trial $trial: cluster size $cluster_size, leaf wire limit [expr {$wire_length eq "" ? "none" : "$wire_length um"}]"

# Build the tree as cts.tcl does, in this session only
open_stage detail_place
set_dont_use $::env(DONT_USE)
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $cluster_size \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    {*}$::env(CTS_ARGUMENTS)

# Split the long clock wires that remain
if {$wire_length ne ""} {
    repair_clock_nets -max_wire_length $wire_length
}
detailed_placement
puts "tree trial $trial: tree built"

# Time the tree on the placement estimates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Report the skew that the split wires leave
report_clock_skew -setup

# Measure each net's reach from its driver to its register clock pins
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach {}
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [[$output getInst] getBBox]
    set sink [[$iterm getInst] getBBox]
    set distance [expr {(abs([$driver xMin] + [$driver xMax] - [$sink xMin] - [$sink xMax])
        + abs([$driver yMin] + [$driver yMax] - [$sink yMin] - [$sink yMax])) / 2.0 / $dbu}]
    dict lappend reach [$net getName] [list $distance [get_property $pin slew_max] [get_full_name $pin] [[[$output getInst] getMaster] getName]]
}
set file [open $work/trial_$trial.csv w]
puts $file "trial,net,sinks,reach_um,slew_max_ns,farthest_pin,driver_cell"
set far 0
set longest 0.0
dict for {name loads} $reach {
    set farthest [lindex [lsort -real -index 0 $loads] end]
    lassign $farthest distance slew pin cell
    set worst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
    puts $file [format "%s,%s,%d,%.1f,%.4f,%s,%s" $trial $name [llength $loads] $distance $worst $pin $cell]
    if {$distance > 600} {
        incr far
    }
    set longest [expr {max($longest, $distance)}]
}
close $file
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
        incr buffers
    }
}
puts [format "tree trial %s: %d clock nets, %d reach past 600 um, longest %.1f um, tree cells %d" \
    $trial [dict size $reach] $far $longest $buffers]
