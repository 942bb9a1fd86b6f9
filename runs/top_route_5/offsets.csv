# Written by scripts/clock_offsets/offsets_all.sh (a9b5973) on the development top of a9b5973 (/var/cache/kgde-dev12, runs/top_route_5.rst); OFFSETS_BUILDS=/var/cache/kgde-dev12-build
build,stage,wires,corner,partition,pin_arrival_ns,insertion_min_ns,insertion_mean_ns,insertion_max_ns,top_mean_ns,offset_mean_ns,offset_min_ns,offset_max_ns,view_min_ns,view_max_ns
kgde-dev12-build,final,spef,slow,u_eq0,1.492,1.976,2.136,2.410,3.751,-0.123,-0.283,0.151,1.976,2.410
kgde-dev12-build,final,spef,slow,u_eq1,1.537,1.976,2.136,2.410,3.751,-0.077,-0.237,0.197,1.976,2.410
kgde-dev12-build,final,spef,slow,u_eq2,1.549,1.976,2.136,2.410,3.751,-0.066,-0.226,0.208,1.976,2.410
kgde-dev12-build,final,spef,slow,u_eq3,1.454,1.976,2.136,2.410,3.751,-0.161,-0.321,0.113,1.976,2.410
kgde-dev12-build,final,placement,slow,u_eq0,1.764,1.976,2.136,2.410,3.980,-0.080,-0.241,0.194,1.976,2.410
kgde-dev12-build,final,placement,slow,u_eq1,1.772,1.976,2.136,2.410,3.980,-0.072,-0.232,0.202,1.976,2.410
kgde-dev12-build,final,placement,slow,u_eq2,1.774,1.976,2.136,2.410,3.980,-0.070,-0.230,0.204,1.976,2.410
kgde-dev12-build,final,placement,slow,u_eq3,1.708,1.976,2.136,2.410,3.980,-0.136,-0.296,0.138,1.976,2.410
kgde-dev12-build,cts,placement,slow,u_eq0,1.764,1.976,2.136,2.410,3.980,-0.080,-0.240,0.194,1.976,2.410
kgde-dev12-build,cts,placement,slow,u_eq1,1.772,1.976,2.136,2.410,3.980,-0.071,-0.232,0.203,1.976,2.410
kgde-dev12-build,cts,placement,slow,u_eq2,1.775,1.976,2.136,2.410,3.980,-0.069,-0.229,0.205,1.976,2.410
kgde-dev12-build,cts,placement,slow,u_eq3,1.731,1.976,2.136,2.410,3.980,-0.112,-0.273,0.162,1.976,2.410
kgde-dev12-build,final,spef,fast,u_eq0,0.653,0.890,0.966,1.094,1.652,-0.034,-0.109,0.094,0.890,1.094
kgde-dev12-build,final,spef,fast,u_eq1,0.678,0.890,0.966,1.094,1.652,-0.009,-0.084,0.119,0.890,1.094
kgde-dev12-build,final,spef,fast,u_eq2,0.669,0.890,0.966,1.094,1.652,-0.018,-0.093,0.111,0.890,1.094
kgde-dev12-build,final,spef,fast,u_eq3,0.645,0.890,0.966,1.094,1.652,-0.042,-0.117,0.086,0.890,1.094
kgde-dev12-build,final,placement,fast,u_eq0,0.853,0.890,0.966,1.094,1.848,-0.030,-0.105,0.098,0.890,1.094
kgde-dev12-build,final,placement,fast,u_eq1,0.875,0.890,0.966,1.094,1.848,-0.008,-0.083,0.121,0.890,1.094
kgde-dev12-build,final,placement,fast,u_eq2,0.846,0.890,0.966,1.094,1.848,-0.037,-0.112,0.091,0.890,1.094
kgde-dev12-build,final,placement,fast,u_eq3,0.858,0.890,0.966,1.094,1.848,-0.025,-0.100,0.104,0.890,1.094
kgde-dev12-build,cts,placement,fast,u_eq0,0.853,0.890,0.966,1.094,1.848,-0.030,-0.105,0.099,0.890,1.094
kgde-dev12-build,cts,placement,fast,u_eq1,0.875,0.890,0.966,1.094,1.848,-0.007,-0.083,0.121,0.890,1.094
kgde-dev12-build,cts,placement,fast,u_eq2,0.846,0.890,0.966,1.094,1.848,-0.037,-0.112,0.091,0.890,1.094
kgde-dev12-build,cts,placement,fast,u_eq3,0.863,0.890,0.966,1.094,1.848,-0.019,-0.095,0.109,0.890,1.094
kgde-dev12-build,cts,log,slow,u_eq0,1.764,1.976,2.193,2.410,4.037,-0.080,-0.240,0.194,1.976,2.410
kgde-dev12-build,cts,log,fast,u_eq0,0.853,0.890,0.992,1.094,1.875,-0.030,-0.105,0.099,0.890,1.094
kgde-dev12-build,cts,log,slow,u_eq1,1.772,1.976,2.193,2.410,4.036,-0.071,-0.232,0.203,1.976,2.410
kgde-dev12-build,cts,log,fast,u_eq1,0.875,0.890,0.992,1.094,1.874,-0.007,-0.083,0.121,0.890,1.094
kgde-dev12-build,cts,log,slow,u_eq2,1.775,1.976,2.193,2.410,4.037,-0.069,-0.229,0.205,1.976,2.410
kgde-dev12-build,cts,log,fast,u_eq2,0.846,0.890,0.992,1.094,1.875,-0.037,-0.112,0.091,0.890,1.094
kgde-dev12-build,cts,log,slow,u_eq3,1.731,1.976,2.193,2.410,4.036,-0.112,-0.273,0.162,1.976,2.410
kgde-dev12-build,cts,log,fast,u_eq3,0.863,0.890,0.992,1.094,1.874,-0.019,-0.095,0.109,0.890,1.094
