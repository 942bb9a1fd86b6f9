# Setup repair at placement
source flow/scripts/common.tcl
open_stage repair_design
set_dont_use $::env(DONT_USE)

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 70

report_worst_slack -max
report_tns
report_design_area
save_stage repair_timing
