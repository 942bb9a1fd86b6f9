# Scan chain stitching
source flow/scripts/common.tcl
open_stage global_place

source scripts/stitch_scan.tcl
check_constrained

save_stage scan_stitch
