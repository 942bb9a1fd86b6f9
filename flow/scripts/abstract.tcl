# Block abstract
source flow/scripts/common.tcl
open_stage detail_place
set corner $::env(CORNERS)
estimate_parasitics -placement

# Model from the pins: the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$corner.lib

write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
