# Subsystem top, scan shift mode
set clock_period 40.0
set scan_value 1
source sdc/kgde_top.sdc

# Scan mode passes rst_n straight to the clk domain's resets and to the
# partitions' rst_n pins, which check it against clk: the tester drives it
# from clk like the scan inputs
set_input_delay {*}$outside -max $scan_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
