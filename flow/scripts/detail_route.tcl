# Detailed routing
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_stage global_route
if {![grt::have_routes]} {
    error "global_route.odb holds no routes"
}

# Route on the signal layers
set_route_layers
set arguments [list -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1 \
    -output_drc $out/reports/route_drc.rpt -output_maze $out/reports/maze.log]
detailed_route {*}$arguments

# Repair antennas the routes left and route again, while a round clears
# a net
protect_signal_nets $arguments $out/reports/antennas_signal.rpt
protect_clock_nets $arguments
check_antennas -report_file $out/reports/antennas_detail_route.rpt
check_clock_diodes

set violations [drt::detailed_route_num_drvs]
puts "router violations $violations"
if {$violations} {
    write_db $out/detail_route_failed.odb
    error "detailed routing left $violations violations, see $out/reports/route_drc.rpt"
}
if {![design_is_routed]} {
    error "some nets are not routed"
}

save_stage detail_route

# Time the routed wires
extract_wires $out/detail_route.spef
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_design_area
record_stage detail_route [list violations $violations]
