# Detailed placement
source flow/scripts/common.tcl
open_stage repair_timing

detailed_placement
optimize_mirroring
check_placement -verbose

# Join the repair buffers to the supplies
global_connect

estimate_parasitics -placement
report_design_area
check_constrained
check_supplies 1

save_stage detail_place
