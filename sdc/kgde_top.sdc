# Subsystem top constraints
# Read by the mode files, which set clock_period and scan_value.

set ring_period 40.0
set port_load 0.010

# Sample clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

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

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Samples in and out
set_input_delay {*}$outside -max 3.3 [get_ports rx*]
set_input_delay {*}$outside -min 0.0 [get_ports rx*]
set_output_delay {*}$outside -max 2.9 [get_ports tx*]
set_output_delay {*}$outside -min 0.0 [get_ports tx*]

# Pilot to the injection DACs
set_output_delay {*}$outside -max 3.6 [get_ports pilot*]
set_output_delay {*}$outside -min 0.0 [get_ports pilot*]

# Fit trace, read by test equipment like the samples out
set_output_delay {*}$outside -max 2.9 [get_ports fit_*]
set_output_delay {*}$outside -min 0.0 [get_ports fit_*]

# Register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in ring_frame_in}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in ring_frame_in}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out ring_frame_out}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out ring_frame_out}]

# Scan chains: the tester takes half of its clock's period on each side;
# chain 30 holds the ring_clk flops
set scan_budget [expr {$clock_period / 2.0}]
set ring_scan_budget [expr {$ring_period / 2.0}]
set sample_scan_in {}
set sample_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
    lappend sample_scan_in [get_ports "scan_in\[$chain\]"]
    lappend sample_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $scan_budget $sample_scan_in
set_input_delay {*}$outside -min 0.0 $sample_scan_in
set_output_delay {*}$outside -max $scan_budget $sample_scan_out
set_output_delay {*}$outside -min 0.0 $sample_scan_out
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[30]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[30]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[30]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[30]}]

# Both resets assert at any time and release through synchronizers, so
# bound each within one sample clock period and skip hold
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $clock_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The ring handshakes cross both ways through synchronizers, with held data
# beside them: bound each crossing within one sample clock period and skip hold
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
