build,stage,wires,corner,partition,pin_arrival_ns,insertion_min_ns,insertion_mean_ns,insertion_max_ns,top_mean_ns,offset_mean_ns,offset_min_ns,offset_max_ns,view_min_ns,view_max_ns
kgde-dev6,final,spef,slow,u_eq0,1.550,2.050,2.229,2.517,3.949,-0.170,-0.348,0.118,2.050,2.571
kgde-dev6,final,spef,slow,u_eq1,1.548,2.050,2.229,2.517,3.949,-0.172,-0.351,0.116,2.050,2.571
kgde-dev6,final,spef,slow,u_eq2,1.555,2.050,2.229,2.517,3.949,-0.166,-0.344,0.122,2.050,2.571
kgde-dev6,final,spef,slow,u_eq3,1.638,2.050,2.229,2.517,3.949,-0.082,-0.261,0.206,2.050,2.571
kgde-dev6,final,placement,slow,u_eq0,1.770,2.050,2.229,2.517,4.165,-0.166,-0.345,0.122,2.050,2.571
kgde-dev6,final,placement,slow,u_eq1,1.783,2.050,2.229,2.517,4.165,-0.154,-0.332,0.134,2.050,2.571
kgde-dev6,final,placement,slow,u_eq2,1.764,2.050,2.229,2.517,4.165,-0.172,-0.351,0.116,2.050,2.571
kgde-dev6,final,placement,slow,u_eq3,1.894,2.050,2.229,2.517,4.165,-0.042,-0.221,0.246,2.050,2.571
kgde-dev6,cts,placement,slow,u_eq0,1.878,2.050,2.229,2.517,4.165,-0.059,-0.237,0.229,2.050,2.571
kgde-dev6,cts,placement,slow,u_eq1,1.863,2.050,2.229,2.517,4.165,-0.073,-0.252,0.215,2.050,2.571
kgde-dev6,cts,placement,slow,u_eq2,1.868,2.050,2.229,2.517,4.165,-0.069,-0.248,0.219,2.050,2.571
kgde-dev6,cts,placement,slow,u_eq3,1.867,2.050,2.229,2.517,4.165,-0.070,-0.248,0.219,2.050,2.571
kgde-dev6,final,spef,fast,u_eq0,0.674,0.933,1.016,1.173,1.742,-0.053,-0.136,0.104,0.933,1.216
kgde-dev6,final,spef,fast,u_eq1,0.685,0.933,1.016,1.173,1.742,-0.042,-0.125,0.115,0.933,1.216
kgde-dev6,final,spef,fast,u_eq2,0.673,0.933,1.016,1.173,1.742,-0.054,-0.136,0.103,0.933,1.216
kgde-dev6,final,spef,fast,u_eq3,0.717,0.933,1.016,1.173,1.742,-0.009,-0.092,0.148,0.933,1.216
kgde-dev6,final,placement,fast,u_eq0,0.856,0.933,1.016,1.173,1.929,-0.057,-0.140,0.099,0.933,1.216
kgde-dev6,final,placement,fast,u_eq1,0.878,0.933,1.016,1.173,1.929,-0.035,-0.118,0.122,0.933,1.216
kgde-dev6,final,placement,fast,u_eq2,0.844,0.933,1.016,1.173,1.929,-0.069,-0.152,0.087,0.933,1.216
kgde-dev6,final,placement,fast,u_eq3,0.929,0.933,1.016,1.173,1.929,0.015,-0.068,0.172,0.933,1.216
kgde-dev6,cts,placement,fast,u_eq0,0.897,0.933,1.016,1.173,1.929,-0.017,-0.100,0.140,0.933,1.216
kgde-dev6,cts,placement,fast,u_eq1,0.902,0.933,1.016,1.173,1.929,-0.012,-0.095,0.145,0.933,1.216
kgde-dev6,cts,placement,fast,u_eq2,0.873,0.933,1.016,1.173,1.929,-0.041,-0.123,0.116,0.933,1.216
kgde-dev6,cts,placement,fast,u_eq3,0.913,0.933,1.016,1.173,1.929,-0.001,-0.084,0.156,0.933,1.216
