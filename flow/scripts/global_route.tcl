# Global routing
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_stage post_cts
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Put a diode beside each input port, named without brackets, which the
# extracted parasitics would escape and timing then miss. The level's own
# check never sees the wire that the top brings to the pin. The abstract
# passes the diode's area on to the top's check only where the diode joins
# the pin on the pin's layer or below, so it stands at the pin and not at a
# first gate further in. Placed after the repairs, the diodes displaced
# cells by up to 150 um and cost 0.5 ns of setup. Clock ports get none,
# since a diode would load the tree.
set diode [[ord::get_db] findMaster $::env(DIODE_CELL)]
set core [$block getCoreArea]
set diodes 0
set clocks [clock_nets]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net in $clocks} continue
    set inst [odb::dbInst_create $block $diode [string map {[ _ ] _} "port_diode_[$bterm getName]"]]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$diode getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$diode getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}
puts "port diodes $diodes"

# Legalize them with the clock tree held in place: a tree buffer near the
# clock port, pushed aside by the diodes, took 0.57 ns more at slow
set held {}
foreach net $clocks {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
        [$driver getInst] setPlacementStatus FIRM
        lappend held [$driver getInst]
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect

# Set the layers and their adjustments
set_routing_layers -signal $::env(SIGNAL_LAYERS)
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
set overflow [route_with_overflow -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt]
puts "overflow after repair $overflow"
global_connect

# Repair antennas by jumpers on every net, then by diodes off the clock nets
repair_antennas $::env(DIODE_CELL) -jumper_only -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
without_clock_nets {
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
}
check_placement -verbose
global_connect
check_antennas -report_file $out/reports/antennas_global_route.rpt
puts "clock nets with antenna violations [clock_antenna_violations]"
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
