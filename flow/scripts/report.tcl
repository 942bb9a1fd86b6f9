# Placed timing report
source flow/scripts/common.tcl
read_libraries
read_db $out/detail_place.odb
read_constraints $::env(REPORT_SDC)
estimate_parasitics -placement
check_constrained

set corner $::env(REPORT_CORNER)
set report $out/timing_$::env(MODE).rpt

# Summary and worst paths
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set file [open $report w]
puts $file "mode $::env(MODE), corner $corner, placed, estimated wires"
puts $file [format "worst setup slack %.3f ns" [sta::time_sta_ui $worst]]
puts $file [format "total negative setup slack %.3f ns" [sta::time_sta_ui $total]]
puts $file [format "worst hold slack %.3f ns" [sta::time_sta_ui $hold]]
close $file

report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -corner $corner -group_path_count 5 -format end >> $report

# Failing endpoints by the blocks they start and end in
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    regsub {(\.|/)[^./]*$} $from {} from
    regsub {(\.|/)[^./]*$} $to {} to
    regsub {\[[0-9]+\]} $from {[*]} from
    regsub {\[[0-9]+\]} $to {[*]} to
    set key [list [lindex [split $from .] 0] [lindex [split $to .] 0]]
    dict incr groups $key
}
set file [open $report a]
puts $file "\nfailing endpoints by start and end"
dict for {key count} $groups {
    puts $file [format "%6d  %-30s -> %s" $count {*}$key]
}
close $file

# Save a picture of the placed layout once, with the functional report
if {$::env(MODE) eq "func"} {
    save_image -width 2000 $out/place.png
}
