# Jumper reroute trial on a routed top
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(TRIAL_DB)
read_constraints $::env(SDC_FILES)

# Route afresh as the ECO does
remove_fillers
set_route_layers
foreach adjustment $::env(ECO_ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
puts "clock nets over the antenna rule before: [clock_antenna_violations]"

# Reroute and check
set arguments [list -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1 -output_drc $out/reports/reroute_trial_drc.rpt]
protect_clock_nets $arguments ECO_ROUTE_ADJUSTMENTS
puts "clock nets over the antenna rule after: [clock_antenna_violations]"
puts "nets over the antenna rule after: [check_antennas]"
puts "router violations [drt::detailed_route_num_drvs]"
check_clock_diodes
write_db $out/reroute_trial.odb
