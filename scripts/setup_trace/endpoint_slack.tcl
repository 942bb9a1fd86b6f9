# Endpoint slack at one routing stage
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
set stage $::env(TRACE_STAGE)
set dir $::env(TRACE_DIR)
file mkdir $dir
puts "trace: opening $stage of $out"
open_stage $stage

# Time with the stage's wires
if {$stage eq "global_route"} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
    estimate_parasitics -global_routing
} else {
    read_spef -corner slow [corner_spef $out/$stage.spef slow]
}
report_worst_slack -max -digits 3

proc lookup {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        lassign [split $name /] inst port
        set pin [sta::find_pin "[string map {[ \\[ ] \\]} $inst]/$port"]
    }
    return $pin
}

# Report each listed endpoint
set file [open $::env(TRACE_PINS)]
set names [split [string trim [read $file]] "\n"]
close $file
set out_file [open $dir/endpoint_slack_$stage.tsv w]
set count 0
foreach name $names {
    set pin [lookup $name]
    if {$pin eq "NULL" || $pin eq ""} {
        puts "trace: no pin $name"
        puts $out_file "$name\tmissing"
        continue
    }
    set slack [get_property $pin slack_max]
    puts $out_file [format "%s\t%.3f" $name $slack]
    sta::redirect_file_begin $dir/endpoint_${stage}_$count.rpt
    report_checks -to $pin -scenes slow -path_delay max -format full_clock_expanded -fields {input_pin net fanout capacitance slew} -digits 3
    sta::redirect_file_end
    incr count
}
close $out_file
puts "trace: reported $count endpoints"
