# Global placement
source flow/scripts/common.tcl
open_stage pdn
check_constrained 0
set_dont_use $::env(DONT_USE)

# Place by wire length; timing-driven placement stays off on this kit with scan
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io

estimate_parasitics -placement
report_design_area

save_stage global_place
