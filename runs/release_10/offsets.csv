build,stage,wires,corner,partition,pin_arrival_ns,insertion_min_ns,insertion_mean_ns,insertion_max_ns,top_mean_ns,offset_mean_ns,offset_min_ns,offset_max_ns,view_min_ns,view_max_ns
kgde-release10-build,final,spef,slow,u_eq0,1.585,2.079,2.206,2.449,3.844,-0.052,-0.180,0.191,2.079,2.449
kgde-release10-build,final,spef,slow,u_eq1,1.581,2.079,2.206,2.449,3.844,-0.057,-0.184,0.186,2.079,2.449
kgde-release10-build,final,spef,slow,u_eq2,1.475,2.079,2.206,2.449,3.844,-0.163,-0.290,0.080,2.079,2.449
kgde-release10-build,final,spef,slow,u_eq3,1.566,2.079,2.206,2.449,3.844,-0.071,-0.198,0.172,2.079,2.449
kgde-release10-build,final,placement,slow,u_eq0,1.775,2.079,2.206,2.449,4.049,-0.067,-0.195,0.176,2.079,2.449
kgde-release10-build,final,placement,slow,u_eq1,1.777,2.079,2.206,2.449,4.049,-0.065,-0.193,0.178,2.079,2.449
kgde-release10-build,final,placement,slow,u_eq2,1.669,2.079,2.206,2.449,4.049,-0.174,-0.302,0.069,2.079,2.449
kgde-release10-build,final,placement,slow,u_eq3,1.783,2.079,2.206,2.449,4.049,-0.059,-0.187,0.184,2.079,2.449
kgde-release10-build,cts,placement,slow,u_eq0,1.776,2.079,2.206,2.449,4.048,-0.066,-0.194,0.177,2.079,2.449
kgde-release10-build,cts,placement,slow,u_eq1,1.778,2.079,2.206,2.449,4.048,-0.064,-0.192,0.179,2.079,2.449
kgde-release10-build,cts,placement,slow,u_eq2,1.770,2.079,2.206,2.449,4.048,-0.071,-0.199,0.172,2.079,2.449
kgde-release10-build,cts,placement,slow,u_eq3,1.784,2.079,2.206,2.449,4.048,-0.058,-0.185,0.185,2.079,2.449
kgde-release10-build,final,spef,fast,u_eq0,0.681,0.936,0.993,1.125,1.697,-0.023,-0.080,0.109,0.936,1.125
kgde-release10-build,final,spef,fast,u_eq1,0.701,0.936,0.993,1.125,1.697,-0.003,-0.060,0.129,0.936,1.125
kgde-release10-build,final,spef,fast,u_eq2,0.639,0.936,0.993,1.125,1.697,-0.065,-0.121,0.068,0.936,1.125
kgde-release10-build,final,spef,fast,u_eq3,0.689,0.936,0.993,1.125,1.697,-0.015,-0.072,0.117,0.936,1.125
kgde-release10-build,final,placement,fast,u_eq0,0.827,0.936,0.993,1.125,1.866,-0.046,-0.102,0.087,0.936,1.125
kgde-release10-build,final,placement,fast,u_eq1,0.865,0.936,0.993,1.125,1.866,-0.008,-0.065,0.124,0.936,1.125
kgde-release10-build,final,placement,fast,u_eq2,0.797,0.936,0.993,1.125,1.866,-0.077,-0.133,0.056,0.936,1.125
kgde-release10-build,final,placement,fast,u_eq3,0.866,0.936,0.993,1.125,1.866,-0.007,-0.064,0.125,0.936,1.125
kgde-release10-build,cts,placement,fast,u_eq0,0.828,0.936,0.993,1.125,1.866,-0.045,-0.102,0.087,0.936,1.125
kgde-release10-build,cts,placement,fast,u_eq1,0.865,0.936,0.993,1.125,1.866,-0.008,-0.065,0.124,0.936,1.125
kgde-release10-build,cts,placement,fast,u_eq2,0.826,0.936,0.993,1.125,1.866,-0.047,-0.104,0.085,0.936,1.125
kgde-release10-build,cts,placement,fast,u_eq3,0.866,0.936,0.993,1.125,1.866,-0.007,-0.063,0.126,0.936,1.125
kgde-release10-build,cts,log,slow,u_eq0,1.776,2.079,2.264,2.449,4.106,-0.066,-0.194,0.177,2.079,2.449
kgde-release10-build,cts,log,fast,u_eq0,0.828,0.936,1.030,1.125,1.903,-0.045,-0.102,0.087,0.936,1.125
kgde-release10-build,cts,log,slow,u_eq1,1.778,2.079,2.264,2.449,4.106,-0.064,-0.192,0.179,2.079,2.449
kgde-release10-build,cts,log,fast,u_eq1,0.865,0.936,1.030,1.125,1.903,-0.008,-0.065,0.124,0.936,1.125
kgde-release10-build,cts,log,slow,u_eq2,1.770,2.079,2.264,2.449,4.105,-0.071,-0.199,0.172,2.079,2.449
kgde-release10-build,cts,log,fast,u_eq2,0.826,0.936,1.030,1.125,1.903,-0.047,-0.104,0.085,0.936,1.125
kgde-release10-build,cts,log,slow,u_eq3,1.784,2.079,2.264,2.449,4.106,-0.058,-0.185,0.185,2.079,2.449
kgde-release10-build,cts,log,fast,u_eq3,0.866,0.936,1.030,1.125,1.903,-0.007,-0.063,0.126,0.936,1.125
