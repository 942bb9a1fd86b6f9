# Global routing
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
source flow/scripts/port_diodes.tcl
set ::clock_tree_built 1
open_stage post_cts
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Set the layers and their adjustments
set_route_layers
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}

# Route, and stop after a few rounds of rip-up: a route that has not
# converged by then did not converge in fifty either
pin_access
set overflow [route_with_overflow -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -congestion_report_file $out/reports/congestion.rpt -verbose]
puts "overflow $overflow"

# Repair with the routes' parasitics and route what moved
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design_with_test_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
global_route -start_incremental
detailed_placement

# Join each input port's diode, reserved by its pin before global
# placement (flow/scripts/port_diodes.tcl), now that the repairs are done
puts "port diodes [connect_port_diodes $block]"

check_placement -verbose
# The incremental route cannot rip up the routes that it keeps, and where
# the repairs crowd a channel's mouth it ends congested (GRT-0116): route
# every net again then, which takes a few minutes
if {[catch {route_with_overflow -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt} overflow]} {
    if {![string match "*GRT-0116*" $overflow]} {
        error $overflow
    }
    puts "incremental route after repair left congestion: routing every net again"
    set overflow [route_with_overflow -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
        -congestion_report_file $out/reports/congestion_repair.rpt -verbose]
}
puts "overflow after repair $overflow"
global_connect

# Repair antennas by jumpers on every net, then by diodes off the clock nets
repair_antennas $::env(DIODE_CELL) -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
without_clock_nets {
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
}
check_placement -verbose
global_connect
puts "clock nets with antenna violations [clock_antenna_violations]"
check_antennas -report_file $out/reports/antennas_global_route.rpt
check_clock_diodes

# Count the repair's diodes on nets that reach a partition pin
set block_nets 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(DIODE_CELL)} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $::env(BLOCKS)} {
            incr block_nets
            break
        }
    }
}
puts "diodes on partition nets $block_nets"

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -digits 3
report_port_arrivals $::env(PORT_ARRIVAL_LIMIT)
report_design_area
record_stage global_route [list overflow $overflow]

write_guides $out/route.guide
save_stage global_route
