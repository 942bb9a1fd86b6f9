# Electrical repair
source flow/scripts/common.tcl
open_stage scan_stitch
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# Buffer the ports, scan ones included, so that each switching port has a cell of its own
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports leaves out inputs under case analysis: buffer those by hand
foreach port $::env(CASE_PORTS) {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match *buf* [$first getName]]} continue
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design

report_design_area
save_stage repair_design
