# SRAM read slack at slow on the final partition: the worst path from each
# macro. Run as: make LEVEL=kgde_eq script SCRIPT=scripts/sram_read_slack.tcl CORNERS=slow
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_stage final
read_spef -corner slow [corner_spef $out/final.spef slow]
foreach m {u_history.u_h0.u_macro u_history.u_h1.u_macro u_taps.u_t0.u_macro u_taps.u_t1.u_macro} {
    set p [lindex [find_timing_paths -from [get_cells $m] -path_delay max -scenes slow] 0]
    puts [format "READ %s %.3f %s" $m [get_property $p slack] [get_full_name [get_property $p endpoint]]]
}
