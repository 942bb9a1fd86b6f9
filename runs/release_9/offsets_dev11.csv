# Written by scripts/clock_offsets/offsets_all.sh (c08c499) on the development top of deda7d8 (/var/cache/kgde-dev11, runs/release_9.rst), whose final netlist and DEF are byte for byte candidate run 9's, and whose slow SPEF differs only in its date line; OFFSETS_BUILDS=/var/cache/kgde-dev11
build,stage,wires,corner,partition,pin_arrival_ns,insertion_min_ns,insertion_mean_ns,insertion_max_ns,top_mean_ns,offset_mean_ns,offset_min_ns,offset_max_ns,view_min_ns,view_max_ns
kgde-dev11,final,spef,slow,u_eq0,1.599,1.976,2.136,2.410,3.763,-0.028,-0.188,0.246,1.976,2.410
kgde-dev11,final,spef,slow,u_eq1,1.524,1.976,2.136,2.410,3.763,-0.102,-0.263,0.172,1.976,2.410
kgde-dev11,final,spef,slow,u_eq2,1.621,1.976,2.136,2.410,3.763,-0.006,-0.166,0.268,1.976,2.410
kgde-dev11,final,spef,slow,u_eq3,1.437,1.976,2.136,2.410,3.763,-0.190,-0.350,0.084,1.976,2.410
kgde-dev11,final,placement,slow,u_eq0,1.827,1.976,2.136,2.410,3.980,-0.018,-0.178,0.256,1.976,2.410
kgde-dev11,final,placement,slow,u_eq1,1.772,1.976,2.136,2.410,3.980,-0.072,-0.232,0.202,1.976,2.410
kgde-dev11,final,placement,slow,u_eq2,1.839,1.976,2.136,2.410,3.980,-0.005,-0.165,0.269,1.976,2.410
kgde-dev11,final,placement,slow,u_eq3,1.708,1.976,2.136,2.410,3.980,-0.136,-0.296,0.138,1.976,2.410
kgde-dev11,cts,placement,slow,u_eq0,1.780,1.976,2.136,2.410,3.980,-0.063,-0.224,0.211,1.976,2.410
kgde-dev11,cts,placement,slow,u_eq1,1.772,1.976,2.136,2.410,3.980,-0.071,-0.231,0.203,1.976,2.410
kgde-dev11,cts,placement,slow,u_eq2,1.782,1.976,2.136,2.410,3.980,-0.061,-0.221,0.213,1.976,2.410
kgde-dev11,cts,placement,slow,u_eq3,1.731,1.976,2.136,2.410,3.980,-0.112,-0.272,0.162,1.976,2.410
kgde-dev11,final,spef,fast,u_eq0,0.689,0.890,0.966,1.094,1.658,-0.004,-0.079,0.124,0.890,1.094
kgde-dev11,final,spef,fast,u_eq1,0.667,0.890,0.966,1.094,1.658,-0.025,-0.101,0.103,0.890,1.094
kgde-dev11,final,spef,fast,u_eq2,0.696,0.890,0.966,1.094,1.658,0.003,-0.072,0.132,0.890,1.094
kgde-dev11,final,spef,fast,u_eq3,0.631,0.890,0.966,1.094,1.658,-0.062,-0.137,0.066,0.890,1.094
kgde-dev11,final,placement,fast,u_eq0,0.875,0.890,0.966,1.094,1.848,-0.007,-0.083,0.121,0.890,1.094
kgde-dev11,final,placement,fast,u_eq1,0.875,0.890,0.966,1.094,1.848,-0.008,-0.083,0.121,0.890,1.094
kgde-dev11,final,placement,fast,u_eq2,0.864,0.890,0.966,1.094,1.848,-0.018,-0.094,0.110,0.890,1.094
kgde-dev11,final,placement,fast,u_eq3,0.858,0.890,0.966,1.094,1.848,-0.025,-0.100,0.104,0.890,1.094
kgde-dev11,cts,placement,fast,u_eq0,0.853,0.890,0.966,1.094,1.848,-0.030,-0.105,0.099,0.890,1.094
kgde-dev11,cts,placement,fast,u_eq1,0.875,0.890,0.966,1.094,1.848,-0.007,-0.083,0.121,0.890,1.094
kgde-dev11,cts,placement,fast,u_eq2,0.846,0.890,0.966,1.094,1.848,-0.037,-0.112,0.092,0.890,1.094
kgde-dev11,cts,placement,fast,u_eq3,0.863,0.890,0.966,1.094,1.848,-0.019,-0.095,0.109,0.890,1.094
kgde-dev11,cts,log,slow,u_eq0,1.780,1.976,2.193,2.410,4.036,-0.063,-0.224,0.211,1.976,2.410
kgde-dev11,cts,log,fast,u_eq0,0.853,0.890,0.992,1.094,1.875,-0.030,-0.105,0.099,0.890,1.094
kgde-dev11,cts,log,slow,u_eq1,1.772,1.976,2.193,2.410,4.036,-0.071,-0.231,0.203,1.976,2.410
kgde-dev11,cts,log,fast,u_eq1,0.875,0.890,0.992,1.094,1.874,-0.007,-0.083,0.121,0.890,1.094
kgde-dev11,cts,log,slow,u_eq2,1.782,1.976,2.193,2.410,4.036,-0.061,-0.221,0.213,1.976,2.410
kgde-dev11,cts,log,fast,u_eq2,0.846,0.890,0.992,1.094,1.875,-0.037,-0.112,0.092,0.890,1.094
kgde-dev11,cts,log,slow,u_eq3,1.731,1.976,2.193,2.410,4.036,-0.112,-0.272,0.162,1.976,2.410
kgde-dev11,cts,log,fast,u_eq3,0.863,0.890,0.992,1.094,1.874,-0.019,-0.095,0.109,0.890,1.094
