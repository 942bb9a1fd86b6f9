build,stage,wires,corner,partition,pin_arrival_ns,insertion_min_ns,insertion_mean_ns,insertion_max_ns,top_mean_ns,offset_mean_ns,offset_min_ns,offset_max_ns,view_min_ns,view_max_ns
kgde-release2-build,final,spef,slow,u_eq0,1.245,2.069,2.238,2.479,3.731,-0.249,-0.417,-0.007,2.069,2.550
kgde-release2-build,final,spef,slow,u_eq1,1.142,2.069,2.238,2.479,3.731,-0.351,-0.520,-0.110,2.069,2.550
kgde-release2-build,final,spef,slow,u_eq2,1.285,2.069,2.238,2.479,3.731,-0.208,-0.377,0.033,2.069,2.550
kgde-release2-build,final,spef,slow,u_eq3,1.148,2.069,2.238,2.479,3.731,-0.346,-0.515,-0.104,2.069,2.550
kgde-release2-build,final,placement,slow,u_eq0,1.548,2.069,2.238,2.479,4.042,-0.256,-0.425,-0.015,2.069,2.550
kgde-release2-build,final,placement,slow,u_eq1,1.547,2.069,2.238,2.479,4.042,-0.256,-0.425,-0.015,2.069,2.550
kgde-release2-build,final,placement,slow,u_eq2,1.627,2.069,2.238,2.479,4.042,-0.177,-0.346,0.065,2.069,2.550
kgde-release2-build,final,placement,slow,u_eq3,1.576,2.069,2.238,2.479,4.042,-0.228,-0.397,0.014,2.069,2.550
kgde-release2-build,cts,placement,slow,u_eq0,1.540,2.069,2.238,2.479,4.037,-0.259,-0.428,-0.018,2.069,2.550
kgde-release2-build,cts,placement,slow,u_eq1,1.540,2.069,2.238,2.479,4.037,-0.259,-0.428,-0.017,2.069,2.550
kgde-release2-build,cts,placement,slow,u_eq2,1.515,2.069,2.238,2.479,4.037,-0.284,-0.452,-0.042,2.069,2.550
kgde-release2-build,cts,placement,slow,u_eq3,1.569,2.069,2.238,2.479,4.037,-0.230,-0.399,0.011,2.069,2.550
kgde-release2-build,final,spef,fast,u_eq0,0.540,0.935,1.014,1.156,1.633,-0.078,-0.158,0.064,0.935,1.188
kgde-release2-build,final,spef,fast,u_eq1,0.505,0.935,1.014,1.156,1.633,-0.114,-0.193,0.028,0.935,1.188
kgde-release2-build,final,spef,fast,u_eq2,0.557,0.935,1.014,1.156,1.633,-0.062,-0.141,0.080,0.935,1.188
kgde-release2-build,final,spef,fast,u_eq3,0.508,0.935,1.014,1.156,1.633,-0.111,-0.190,0.031,0.935,1.188
kgde-release2-build,final,placement,fast,u_eq0,0.786,0.935,1.014,1.156,1.904,-0.104,-0.183,0.038,0.935,1.188
kgde-release2-build,final,placement,fast,u_eq1,0.830,0.935,1.014,1.156,1.904,-0.060,-0.139,0.082,0.935,1.188
kgde-release2-build,final,placement,fast,u_eq2,0.829,0.935,1.014,1.156,1.904,-0.061,-0.140,0.081,0.935,1.188
kgde-release2-build,final,placement,fast,u_eq3,0.851,0.935,1.014,1.156,1.904,-0.039,-0.119,0.103,0.935,1.188
kgde-release2-build,cts,placement,fast,u_eq0,0.781,0.935,1.014,1.156,1.900,-0.105,-0.185,0.037,0.935,1.188
kgde-release2-build,cts,placement,fast,u_eq1,0.825,0.935,1.014,1.156,1.900,-0.061,-0.140,0.081,0.935,1.188
kgde-release2-build,cts,placement,fast,u_eq2,0.819,0.935,1.014,1.156,1.900,-0.067,-0.146,0.075,0.935,1.188
kgde-release2-build,cts,placement,fast,u_eq3,0.845,0.935,1.014,1.156,1.900,-0.041,-0.120,0.101,0.935,1.188
kgde-release3-build,final,spef,slow,u_eq0,1.092,2.034,2.213,2.505,3.800,-0.495,-0.674,-0.203,2.034,2.530
kgde-release3-build,final,spef,slow,u_eq1,1.114,2.034,2.213,2.505,3.800,-0.473,-0.652,-0.181,2.034,2.530
kgde-release3-build,final,spef,slow,u_eq2,1.389,2.034,2.213,2.505,3.800,-0.198,-0.376,0.094,2.034,2.530
kgde-release3-build,final,spef,slow,u_eq3,1.127,2.034,2.213,2.505,3.800,-0.460,-0.639,-0.168,2.034,2.530
kgde-release3-build,final,placement,slow,u_eq0,1.506,2.034,2.213,2.505,4.130,-0.412,-0.590,-0.120,2.034,2.530
kgde-release3-build,final,placement,slow,u_eq1,1.547,2.034,2.213,2.505,4.130,-0.371,-0.549,-0.079,2.034,2.530
kgde-release3-build,final,placement,slow,u_eq2,1.722,2.034,2.213,2.505,4.130,-0.195,-0.374,0.097,2.034,2.530
kgde-release3-build,final,placement,slow,u_eq3,1.576,2.034,2.213,2.505,4.130,-0.341,-0.520,-0.049,2.034,2.530
kgde-release3-build,cts,placement,slow,u_eq0,1.504,2.034,2.213,2.505,4.130,-0.413,-0.592,-0.121,2.034,2.530
kgde-release3-build,cts,placement,slow,u_eq1,1.545,2.034,2.213,2.505,4.130,-0.372,-0.551,-0.080,2.034,2.530
kgde-release3-build,cts,placement,slow,u_eq2,1.629,2.034,2.213,2.505,4.130,-0.288,-0.466,0.004,2.034,2.530
kgde-release3-build,cts,placement,slow,u_eq3,1.574,2.034,2.213,2.505,4.130,-0.343,-0.522,-0.051,2.034,2.530
kgde-release3-build,final,spef,fast,u_eq0,0.478,0.920,1.003,1.160,1.665,-0.184,-0.268,-0.027,0.920,1.189
kgde-release3-build,final,spef,fast,u_eq1,0.488,0.920,1.003,1.160,1.665,-0.174,-0.258,-0.017,0.920,1.189
kgde-release3-build,final,spef,fast,u_eq2,0.591,0.920,1.003,1.160,1.665,-0.071,-0.155,0.086,0.920,1.189
kgde-release3-build,final,spef,fast,u_eq3,0.500,0.920,1.003,1.160,1.665,-0.161,-0.245,-0.005,0.920,1.189
kgde-release3-build,final,placement,fast,u_eq0,0.794,0.920,1.003,1.160,1.944,-0.147,-0.230,0.010,0.920,1.189
kgde-release3-build,final,placement,fast,u_eq1,0.829,0.920,1.003,1.160,1.944,-0.111,-0.195,0.045,0.920,1.189
kgde-release3-build,final,placement,fast,u_eq2,0.859,0.920,1.003,1.160,1.944,-0.082,-0.165,0.075,0.920,1.189
kgde-release3-build,final,placement,fast,u_eq3,0.851,0.920,1.003,1.160,1.944,-0.090,-0.173,0.067,0.920,1.189
kgde-release3-build,cts,placement,fast,u_eq0,0.792,0.920,1.003,1.160,1.943,-0.147,-0.231,0.009,0.920,1.189
kgde-release3-build,cts,placement,fast,u_eq1,0.828,0.920,1.003,1.160,1.943,-0.112,-0.195,0.045,0.920,1.189
kgde-release3-build,cts,placement,fast,u_eq2,0.864,0.920,1.003,1.160,1.943,-0.076,-0.159,0.081,0.920,1.189
kgde-release3-build,cts,placement,fast,u_eq3,0.849,0.920,1.003,1.160,1.943,-0.090,-0.174,0.067,0.920,1.189
kgde-release2-build,cts,log,slow,u_eq0,1.540,2.069,2.309,2.550,4.037,-0.187,-0.428,0.053,2.069,2.550
kgde-release2-build,cts,log,fast,u_eq0,0.781,0.935,1.062,1.188,1.901,-0.058,-0.185,0.069,0.935,1.188
kgde-release2-build,cts,log,slow,u_eq1,1.540,2.069,2.309,2.550,4.037,-0.187,-0.428,0.053,2.069,2.550
kgde-release2-build,cts,log,fast,u_eq1,0.825,0.935,1.062,1.188,1.901,-0.014,-0.140,0.113,0.935,1.188
kgde-release2-build,cts,log,slow,u_eq2,1.515,2.069,2.309,2.550,4.036,-0.212,-0.452,0.028,2.069,2.550
kgde-release2-build,cts,log,fast,u_eq2,0.819,0.935,1.062,1.188,1.901,-0.020,-0.146,0.107,0.935,1.188
kgde-release2-build,cts,log,slow,u_eq3,1.569,2.069,2.309,2.550,4.037,-0.159,-0.399,0.081,2.069,2.550
kgde-release2-build,cts,log,fast,u_eq3,0.845,0.935,1.062,1.188,1.900,0.007,-0.120,0.134,0.935,1.188
kgde-release3-build,cts,log,slow,u_eq0,1.504,2.034,2.282,2.530,4.130,-0.344,-0.592,-0.096,2.034,2.530
kgde-release3-build,cts,log,fast,u_eq0,0.792,0.920,1.054,1.189,1.943,-0.096,-0.231,0.038,0.920,1.189
kgde-release3-build,cts,log,slow,u_eq1,1.545,2.034,2.282,2.530,4.130,-0.303,-0.551,-0.055,2.034,2.530
kgde-release3-build,cts,log,fast,u_eq1,0.828,0.920,1.054,1.189,1.943,-0.061,-0.195,0.074,0.920,1.189
kgde-release3-build,cts,log,slow,u_eq2,1.629,2.034,2.282,2.530,4.129,-0.218,-0.466,0.030,2.034,2.530
kgde-release3-build,cts,log,fast,u_eq2,0.864,0.920,1.054,1.189,1.943,-0.025,-0.159,0.110,0.920,1.189
kgde-release3-build,cts,log,slow,u_eq3,1.574,2.034,2.282,2.530,4.130,-0.274,-0.522,-0.026,2.034,2.530
kgde-release3-build,cts,log,fast,u_eq3,0.849,0.920,1.054,1.189,1.942,-0.039,-0.174,0.096,0.920,1.189
