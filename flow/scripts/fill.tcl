# Filler cells
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_stage eco

# Fill the rows with plain fillers; the kit's decap cells break M1.b
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Join every cell to the supplies, the ECO's dont_touch read buffers too,
# which global_connect passes over while they are marked
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
check_supplies 1

report_design_area
record_stage fill

save_stage fill
