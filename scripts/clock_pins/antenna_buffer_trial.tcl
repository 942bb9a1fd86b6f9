# Trial of protect_clock_nets' buffer step on a routed database, with the
# checker's answers stood in for and the detailed router left out: the
# first call names TRIAL_NET as over the rule and its first load as the
# gate, the second names none. Run as:
#   make LEVEL=kgde_eq script SCRIPT=scripts/clock_pins/antenna_buffer_trial.tcl \
#       OUT=<folder with a copy of detail_route.odb> TRIAL_NET=clknet_5_4_0_clk_regs
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
set ::clock_tree_built 1
open_stage detail_route
# The step routes the buffered nets from the session's global routes
set_route_layers
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS)
set ::calls 0
set ::target [[ord::get_db_block] findNet $::env(TRIAL_NET)]
if {$::target eq "NULL"} {
    error "no net $::env(TRIAL_NET)"
}
rename clock_antenna_nets real_clock_antenna_nets
proc clock_antenna_nets {} {
    incr ::calls
    if {$::calls == 1} { return [list $::target] }
    return {}
}
# TRIAL_CHECKER=real keeps the checker's own answer for the gates, so that
# a net within the rule must stop the step
if {[info exists ::env(TRIAL_CHECKER)] && $::env(TRIAL_CHECKER) eq "real"} {
    rename antenna_violating_gates real_violating_kept
    proc antenna_violating_gates {net report} {
        return [real_violating_kept $net $report]
    }
} else {
    rename antenna_violating_gates real_violating
    proc antenna_violating_gates {net report} {
        puts "the checker names: [real_violating $net $report]"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
rename detailed_route real_detailed_route
proc detailed_route {args} { puts "detailed_route left out" }
proc protect_signal_nets {args} { puts "protect_signal_nets left out" }
protect_clock_nets {}
set found 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_antenna_buffer_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    puts "buffer [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getPlacementStatus],\
        output net [$net getName] with [$net getITermCount] pins and [llength [$net getGuides]] guides"
    if {![llength [$net getGuides]]} {
        error "the buffer's output net [$net getName] got no guides"
    }
    incr found
}
if {$found != 1} {
    error "$found clock antenna buffers, not 1"
}
check_placement -verbose
