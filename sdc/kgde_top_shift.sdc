# Subsystem top, scan shift mode
set clock_period 40.0
set scan_value 1
source sdc/kgde_top.sdc
