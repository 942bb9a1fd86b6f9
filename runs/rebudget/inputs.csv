# Worst setup slack at slow in func (ns) through each partition port group:
# the partition alone on its first budgets (scripts/rebudget/partition_ports.tcl),
# and flat across the hierarchy at each placement (make flat_timing), both on
# the layouts of eq_route_3 and top_route_1 with the flow's extraction
group,partition,u_eq0,u_eq1,u_eq2,u_eq3
rx,0.428,4.715,4.604,4.494,4.553
tx,0.517,5.309,5.187,5.424,5.183
tap,0.110,3.780,3.691,3.535,3.692
pref,0.120,4.223,3.858,3.979,3.861
est,0.443,4.301,2.985,4.300,3.093
cfg,0.206,4.351,4.090,4.099,4.078
reset,0.130,1.550,1.303,1.181,1.245
scan,0.327,0.755,0.703,0.741,0.907
