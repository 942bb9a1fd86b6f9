# Equalizer partition, functional mode
set clock_period 7.27
set scan_value 0
source sdc/kgde_eq.sdc
