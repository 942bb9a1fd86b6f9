# Equalizer partition constraints
# Read by the mode files, which set clock_period and scan_value, and
# budget_set to take the first port budgets in place of the second.

set port_load 0.010

# Sample clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test mode ports are static in each mode
set_case_analysis $scan_value [get_ports scan_en]
set_case_analysis $scan_value [get_ports scan_mode]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Liberty allows 2.5 ns transitions at the slow corner, which lets long
# nets crawl: hold data nets to a tenth of the functional period instead.
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load $port_load [all_outputs]

# Port budgets: the top keeps all of the period but the partition's share,
# which differs by port group in the second set
source /opt/signoff/sdc.tcl
source sdc/kgde_eq_budgets.tcl
if {![info exists budget_set]} {
    set budget_set 2
}
set share [set budget_$budget_set]
set outside [at_mean_arrival clk]
foreach {group inputs outputs} {
    rx {rx_*} {}
    tx {} {tx_*}
    tap {tap_*} {}
    pref {pref_*} {}
    est {} {est_*}
    cfg {cfg_*} {sts_*}
    scan {scan_in*} {scan_out*}
} {
    set outside_delay [expr {$clock_period - [dict get $share $group]}]
    if {$inputs ne ""} {
        set_input_delay {*}$outside -max $outside_delay [get_ports $inputs]
        set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
    }
    if {$outputs ne ""} {
        set_output_delay {*}$outside -max $outside_delay [get_ports $outputs]
        set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
    }
}

# The top releases rst_n from its own synchronizer but asserts it at any
# time, so bound the release path to the reset group's share and skip hold.
set_max_delay -ignore_clock_latency [dict get $share reset] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
