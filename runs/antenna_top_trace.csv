gate,deck_worst,deck_first_rule,gate_polygons,partition,partition_orient,cell,cell_master,cell_orient,cell_pin,gate_local_xy,partition_net,partition_pin,pin_direction,pin_layer,pin_box_local,pin_box_top,top_net,top_driver,top_driver_join_layer,top_loads,top_reaches_pin_on,top_metal_um2,partition_diode,diode_local_xy,diode_to_gate_um,diode_to_pin_um,post_cts_first_load,diode_moved_from_load_um,partition_driver,partition_join_layer,merged_diode_present,merged_diode_join_layer,merged_first_diffusion_layer,merged_first_diffusion,deck_ratio_by_layer,deck_sum_by_layer,gds_reproduces_deck,openroad_pin_layers,openroad_metal2_car,openroad_metal2_required,openroad_stage_reports,openroad_without_pin_diff,abstract_diff_area,abstract_gate_area,abstract_partial_metal,abstract_partial_cut,abstract_same_in_antenna_view
1,836.2,Ant.b_Metal2,"(680.3,1459.67;680.43,1460.09) (680.3,1461.635;680.43,1462.055)",u_eq0,R0,hold6387,sg13g2_dlygate4sd3_1,R0,A,"670.285,12.14",pref_freq[8],pref_freq[8],INPUT,Metal2,"(674.3,0.0;674.5,0.72)","(684.38,1447.74;684.58,1448.46)",net2880,load_slew2889/X (sg13g2_buf_8),Metal3,u_eq2/pref_freq[8] u_eq0/pref_freq[8],Metal2,Metal2=109.91 Metal3=14.10,port_diode_pref_freq_8_,"676.075,32.395",25.185,33.71,"input2269 at 674.4,22.68",8.52,none,Metal3,yes,Metal3,Metal3,load_slew2889/X u_eq0/port_diode_pref_freq_8_ u_eq2/port_diode_pref_freq_8_,m1=3.87 v1=0.33 m2=832.35 v2=0.99 m3=0.00 v3=0.00 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=836.2 sum_m1_m3=836.2 sum_m1_m4=836.2 sum_m1_m5=836.2 sum_m1_tm1=836.2 sum_m1_tm2=836.2,yes,Metal2:CAR=803.07/40308.0 Via2:CAR=0.66/0.0 Metal3:CAR=867.26/137160.0,803.07,40308.0,empty,Metal2:803.07/200.00 VIOLATED Via2:0.66/0.00 Metal3:867.26/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=0.9604 Metal2=6.7098 Metal3=1.308,Via1=0.1444 Via2=0.0722,yes
2,640.4,Ant.b_Metal2,"(616.94,1459.67;617.07,1460.09) (616.94,1461.635;617.07,1462.055)",u_eq0,R0,hold6371,sg13g2_dlygate4sd3_1,R0,A,"606.925,12.14",tap_data[4],tap_data[4],INPUT,Metal2,"(625.34,0.0;625.54,0.72)","(635.42,1447.74;635.62,1448.46)",tap_data\[4\],tap_data\[4\]_reg/Q (sg13g2_sdfrbpq_2),Metal3,load_slew2645/A u_fit.h0_i\[11\]_reg/SCD u_eq0/tap_data[4] _30262_/A,Metal2,Metal2=75.85 Metal3=5.48,port_diode_tap_data_4_,"588.235,20.525",26.045,57.37,"input2355 at 602.4,11.34",22.44,none,Metal3,yes,Metal3,Metal3,tap_data\[4\]_reg/Q u_eq0/port_diode_tap_data_4_,m1=3.87 v1=0.33 m2=636.50 v2=0.66 m3=0.00 v3=0.00 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=640.4 sum_m1_m3=640.4 sum_m1_m4=640.4 sum_m1_m5=640.4 sum_m1_tm1=640.4 sum_m1_tm2=640.4,yes,Metal2:CAR=607.98/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=612.31/54444.0,607.98,40308.0,empty,Metal2:607.98/200.00 VIOLATED Via2:0.33/0.00 Metal3:612.31/14136.00,2.0154 Metal2,0.1092 Metal2,Metal1=3.2644 Metal2=4.3578 Metal3=3.804,Via1=0.1444 Via2=0.0722,yes
3,531.7,Ant.b_Metal2,"(664.94,1461.635;665.07,1462.055) (664.94,1459.67;665.07,1460.09)",u_eq0,R0,hold6395,sg13g2_dlygate4sd3_1,R0,A,"654.925,14.105",tap_data[0],tap_data[0],INPUT,Metal2,"(660.86,0.0;661.06,0.72)","(670.94,1447.74;671.14,1448.46)",tap_data\[0\],tap_data\[0\]_reg/Q (sg13g2_sdfrbpq_2),Metal4,wire2825/A u_fit.h1_q\[12\]_reg/SCD u_eq0/tap_data[0] _30274_/A,Metal2,Metal1=1.66 Metal2=63.03 Metal3=2.78 Metal4=19.70,port_diode_tap_data_0_,"623.755,50.765",68.765,87.61,"input2311 at 644.16,15.12",55.14,none,Metal4,yes,Metal4,Metal4,tap_data\[0\]_reg/Q u_eq0/port_diode_tap_data_0_,m1=3.87 v1=0.33 m2=472.21 v2=0.66 m3=55.62 v3=0.66 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=476.1 sum_m1_m3=531.7 sum_m1_m4=531.7 sum_m1_m5=531.7 sum_m1_tm1=531.7 sum_m1_tm2=531.7,yes,Metal2:CAR=447.54/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=448.98/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=464.47/54444.0,447.54,40308.0,empty,Metal2:447.54/200.00 VIOLATED Via2:0.33/0.00 Metal3:448.98/200.00 VIOLATED Via3:0.66/0.00 Metal4:464.47/14136.00,2.0154 Metal2,0.1092 Metal2,Metal1=1.2676 Metal2=3.4238 Metal3=6.4618 Metal4=7.632,Via1=0.1444 Via2=0.0722 Via3=0.0722,yes
4,520.0,Ant.b_Metal2,"(625.1,900.23;625.23,900.65) (625.1,902.195;625.23,902.615)",u_eq2,MX,hold6372,sg13g2_dlygate4sd3_1,MX,A,"615.085,18.1",tap_data[54],tap_data[54],INPUT,Metal2,"(620.54,0.0;620.74,0.72)","(630.62,917.82;630.82,918.54)",tap_data\[54\],tap_data\[54\]_reg/Q (sg13g2_sdfrbpq_2),Metal4,load_slew2625/A u_eq2/tap_data[54] _30072_/A,Metal2,Metal2=63.16 Metal3=32.98 Metal4=3.99,port_diode_tap_data_54_,"609.835,43.205",31.215,53.65,"input2360 at 620.64,22.68",30.42,none,Metal4,yes,Metal4,Metal4,tap_data\[54\]_reg/Q u_eq2/port_diode_tap_data_54_,m1=3.87 v1=0.33 m2=242.19 v2=0.66 m3=273.91 v3=0.66 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=246.1 sum_m1_m3=520.0 sum_m1_m4=520.0 sum_m1_m5=520.0 sum_m1_tm1=520.0 sum_m1_tm2=520.0,yes,Metal2:CAR=184.14/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=456.61/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=460.41/54444.0,184.14,40308.0,empty,Metal2:184.14/200.00 Via2:0.33/0.00 Metal3:456.61/200.00 VIOLATED Via3:0.66/0.00 Metal4:460.41/14136.00,2.0154 Metal2,0.1092 Metal2,Metal1=1.3444 Metal2=6.7638 Metal3=1.2778 Metal4=2.592,Via1=0.1444 Via2=0.0722 Via3=0.0722,yes
5,429.0,Ant.b_Metal3,"(671.66,904.225;671.79,904.645) (671.66,906.19;671.79,906.61)",u_eq2,MX,hold6415,sg13g2_dlygate4sd3_1,R0,A,"661.645,14.105",pref_freq[6],pref_freq[6],INPUT,Metal2,"(675.26,0.0;675.46,0.72)","(685.34,917.82;685.54,918.54)",net2886,load_slew2895/X (sg13g2_buf_8),Metal4,u_eq2/pref_freq[6] _30913_/A,Metal2,Metal2=56.41 Metal3=27.70 Metal4=21.12,port_diode_pref_freq_6_,"649.195,50.765",50.045,76.57,"input2267 at 649.92,11.34",39.24,none,Metal4,yes,Metal4,Metal4,load_slew2895/X u_eq2/port_diode_pref_freq_6_,m1=3.87 v1=0.33 m2=183.53 v2=0.66 m3=241.65 v3=0.66 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=187.4 sum_m1_m3=429.0 sum_m1_m4=429.0 sum_m1_m5=429.0 sum_m1_tm1=429.0 sum_m1_tm2=429.0,yes,Metal2:CAR=158.86/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=397.32/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=458.57/96852.0,158.86,40308.0,empty,Metal2:158.86/200.00 Via2:0.33/0.00 Metal3:397.32/200.00 VIOLATED Via3:0.66/0.00 Metal4:458.57/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=2.4964 Metal2=6.1036 Metal3=2.8738 Metal4=4.944,Via1=0.1444 Via2=0.1444 Via3=0.0722,yes
6,423.6,Ant.b_Metal2,"(2244.14,904.225;2244.27,904.645) (2244.14,906.19;2244.27,906.61)",u_eq3,MX,hold6389,sg13g2_dlygate4sd3_1,R0,A,"746.125,14.105",pref_freq[7],pref_freq[7],INPUT,Metal2,"(740.54,0.0;740.74,0.72)","(2238.62,917.82;2238.82,918.54)",net2882,wire2891/X (sg13g2_buf_8),Metal4,u_eq3/pref_freq[7] u_eq1/pref_freq[7],Metal2,Metal2=92.74 Metal3=16.25 Metal4=16.29,port_diode_pref_freq_7_,"742.795,24.835",14.995,26.63,"input2268 at 743.52,15.12",9.0,none,Metal3,yes,Metal3,Metal3,u_eq3/port_diode_pref_freq_7_,m1=3.87 v1=0.33 m2=419.69 v2=0.66 m3=0.00 v3=0.00 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=423.6 sum_m1_m3=423.6 sum_m1_m4=423.6 sum_m1_m5=423.6 sum_m1_tm1=423.6 sum_m1_tm2=423.6,yes,Metal2:CAR=384.25/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=387.44/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=462.21/137160.0,384.25,40308.0,empty,Metal2:384.25/200.00 VIOLATED Via2:0.33/0.00 Metal3:387.44/200.00 VIOLATED Via3:0.66/0.00 Metal4:462.21/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=1.114 Metal2=5.3338 Metal3=0.924,Via1=0.1444 Via2=0.0722,yes
7,337.5,Ant.b_Metal2,"(642.86,1461.635;642.99,1462.055) (642.86,1459.67;642.99,1460.09)",u_eq0,R0,hold6378,sg13g2_dlygate4sd3_1,R0,A,"632.845,14.105",tap_data[2],tap_data[2],INPUT,Metal2,"(645.5,0.0;645.7,0.72)","(655.58,1447.74;655.78,1448.46)",tap_data\[2\],tap_data\[2\]_reg/Q (sg13g2_sdfrbpq_2),Metal4,wire2733/A tap_data\[3\]_reg/SCD u_eq0/tap_data[2] _30268_/A,Metal2,Metal2=53.49 Metal3=7.28 Metal4=23.05,port_diode_tap_data_2_,"616.555,39.955",43.075,68.64,"input2333 at 628.8,15.12",35.64,none,Metal4,yes,Metal4,Metal4,tap_data\[2\]_reg/Q u_eq0/port_diode_tap_data_2_,m1=3.87 v1=0.33 m2=308.28 v2=0.66 m3=25.38 v3=0.66 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=312.1 sum_m1_m3=337.5 sum_m1_m4=337.5 sum_m1_m5=337.5 sum_m1_tm1=337.5 sum_m1_tm2=337.5,yes,Metal2:CAR=278.11/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=280.43/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=298.58/54444.0,278.11,40308.0,empty,Metal2:278.11/200.00 VIOLATED Via2:0.33/0.00 Metal3:280.43/200.00 VIOLATED Via3:0.66/0.00 Metal4:298.58/14136.00,2.0154 Metal2,0.1092 Metal2,Metal1=2.3428 Metal2=8.3896 Metal3=3.4498 Metal4=0.576,Via1=0.1444 Via2=0.1444 Via3=0.0722,yes
8,300.1,Ant.b_Metal2,"(718.7,1461.635;718.83,1462.055) (718.7,1459.67;718.83,1460.09)",u_eq0,R0,hold6390,sg13g2_dlygate4sd3_1,R0,A,"708.685,14.105",cfg_dwell[1],cfg_dwell[1],INPUT,Metal2,"(723.26,0.0;723.46,0.72)","(733.34,1447.74;733.54,1448.46)",net2155,load_slew2164/X (sg13g2_buf_8),Metal4,u_eq0/cfg_dwell[1],Metal2,Metal2=55.02 Metal3=61.76 Metal4=8.48,port_diode_cfg_dwell_1_,"702.955,32.395",24.955,52.44,"input2236 at 704.16,11.34",20.82,none,Metal3,yes,Metal3,Metal3,u_eq0/port_diode_cfg_dwell_1_,m1=3.87 v1=0.33 m2=296.19 v2=0.66 m3=0.00 v3=0.00 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=300.1 sum_m1_m3=300.1 sum_m1_m4=300.1 sum_m1_m5=300.1 sum_m1_tm1=300.1 sum_m1_tm2=300.1,yes,Metal2:CAR=235.91/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=237.25/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=315.24/96852.0,235.91,40308.0,empty,Metal2:235.91/200.00 VIOLATED Via2:0.33/0.00 Metal3:237.25/200.00 VIOLATED Via3:0.66/0.00 Metal4:315.24/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=2.65 Metal2=7.1358 Metal3=1.02,Via1=0.1444 Via2=0.0722,yes
9,297.4,Ant.b_Metal2,"(756.14,1461.635;756.27,1462.055) (756.14,1459.67;756.27,1460.09)",u_eq0,R0,hold6389,sg13g2_dlygate4sd3_1,R0,A,"746.125,14.105",pref_freq[7],pref_freq[7],INPUT,Metal2,"(740.54,0.0;740.74,0.72)","(750.62,1447.74;750.82,1448.46)",net2884,wire2893/X (sg13g2_buf_8),Metal4,u_eq2/pref_freq[7] u_eq0/pref_freq[7] _30929_/A0,Metal2,Metal2=84.44 Metal3=17.14 Metal4=24.69,port_diode_pref_freq_7_,"742.795,24.835",14.995,26.63,"input2268 at 743.52,15.12",9.0,none,Metal3,yes,Metal3,Metal3,u_eq0/port_diode_pref_freq_7_,m1=3.87 v1=0.33 m2=293.53 v2=0.66 m3=0.00 v3=0.00 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=297.4 sum_m1_m3=297.4 sum_m1_m4=297.4 sum_m1_m5=297.4 sum_m1_tm1=297.4 sum_m1_tm2=297.4,yes,Metal2:CAR=258.09/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=259.43/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=315.83/137160.0,258.09,40308.0,empty,Metal2:258.09/200.00 VIOLATED Via2:0.33/0.00 Metal3:259.43/200.00 VIOLATED Via3:0.66/0.00 Metal4:315.83/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=1.114 Metal2=5.3338 Metal3=0.924,Via1=0.1444 Via2=0.0722,yes
10,283.4,Ant.b_Metal2,"(2130.86,1459.67;2130.99,1460.09) (2130.86,1461.635;2130.99,1462.055)",u_eq1,R0,hold6378,sg13g2_dlygate4sd3_1,R0,A,"632.845,12.14",tap_data[2],tap_data[2],INPUT,Metal2,"(645.5,0.0;645.7,0.72)","(2143.58,1447.74;2143.78,1448.46)",net2721,load_slew2730/X (sg13g2_buf_8),Metal4,u_eq1/tap_data[2],Metal2,Metal2=23.84 Metal3=1.14 Metal4=80.68,port_diode_tap_data_2_,"616.555,39.955",43.075,68.64,"input2333 at 628.8,15.12",35.64,none,Metal4,yes,Metal4,Metal4,load_slew2730/X u_eq1/port_diode_tap_data_2_,m1=3.87 v1=0.33 m2=247.16 v2=0.66 m3=32.42 v3=0.66 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=251.0 sum_m1_m3=283.4 sum_m1_m4=283.4 sum_m1_m5=283.4 sum_m1_tm1=283.4 sum_m1_tm2=283.4,yes,Metal2:CAR=217.0/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=226.34/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=965.34/96852.0,217.0,40308.0,empty,Metal2:217.00/200.00 VIOLATED Via2:0.33/0.00 Metal3:226.34/200.00 VIOLATED Via3:0.66/0.00 Metal4:965.34/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=2.3428 Metal2=8.3896 Metal3=3.4498 Metal4=0.576,Via1=0.1444 Via2=0.1444 Via3=0.0722,yes
11,279.5,Ant.b_Metal3,"(655.82,1461.635;655.95,1462.055) (655.82,1459.67;655.95,1460.09)",u_eq0,R0,hold5585,sg13g2_dlygate4sd3_1,R0,A,"645.805,14.105",tap_data[31],tap_data[31],INPUT,Metal2,"(643.58,0.0;643.78,0.72)","(653.66,1447.74;653.86,1448.46)",net2713,load_slew2722/X (sg13g2_buf_8),Metal4,u_eq0/tap_data[31],Metal2,Metal2=9.43 Metal3=17.13 Metal4=71.69,port_diode_tap_data_31_,"645.355,47.515",34.795,48.83,"hold5585 at 645.12,11.34",34.5,none,Metal4,yes,Metal4,Metal4,load_slew2722/X u_eq0/port_diode_tap_data_31_,m1=3.87 v1=0.33 m2=117.26 v2=0.66 m3=158.38 v3=0.66 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=121.1 sum_m1_m3=279.5 sum_m1_m4=279.5 sum_m1_m5=279.5 sum_m1_tm1=279.5 sum_m1_tm2=279.5,yes,Metal2:CAR=86.45/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=243.49/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=900.17/96852.0,86.45,40308.0,empty,Metal2:86.45/200.00 Via2:0.33/0.00 Metal3:243.49/200.00 VIOLATED Via3:0.66/0.00 Metal4:900.17/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=0.1218 Metal2=3.7718 Metal3=0.4658 Metal4=6.54,Via1=0.0722 Via2=0.0722 Via3=0.0722,yes
12,245.2,Ant.b_Metal3,"(625.1,1465.63;625.23,1466.05) (625.1,1463.665;625.23,1464.085)",u_eq0,R0,hold6372,sg13g2_dlygate4sd3_1,MX,A,"615.085,18.1",tap_data[54],tap_data[54],INPUT,Metal2,"(620.54,0.0;620.74,0.72)","(630.62,1447.74;630.82,1448.46)",net2616,load_slew2625/X (sg13g2_buf_8),Metal4,wire2624/A u_fit.h2_q\[6\]_reg/SCD u_eq0/tap_data[54],Metal2,Metal2=40.00 Metal3=51.25 Metal4=4.24,port_diode_tap_data_54_,"609.835,43.205",31.215,53.65,"input2360 at 620.64,22.68",30.42,none,Metal4,yes,Metal4,Metal4,load_slew2625/X u_eq0/port_diode_tap_data_54_,m1=3.87 v1=0.33 m2=192.96 v2=0.66 m3=48.38 v3=0.07 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=196.8 sum_m1_m3=245.2 sum_m1_m4=245.2 sum_m1_m5=245.2 sum_m1_tm1=245.2 sum_m1_tm2=245.2,yes,Metal2:CAR=134.91/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=184.27/40308.0 Via3:CAR=0.37/0.0 Metal4:CAR=188.37/96852.0,134.91,40308.0,empty,Metal2:134.91/200.00 Via2:0.33/0.00 Metal3:184.27/200.00 Via3:0.37/0.00 Metal4:188.37/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=1.3444 Metal2=6.7638 Metal3=1.2778 Metal4=2.592,Via1=0.1444 Via2=0.0722 Via3=0.0722,yes
13,234.2,Ant.b_Metal2,"(655.82,906.19;655.95,906.61) (655.82,904.225;655.95,904.645)",u_eq2,MX,hold5585,sg13g2_dlygate4sd3_1,R0,A,"645.805,12.14",tap_data[31],tap_data[31],INPUT,Metal2,"(643.58,0.0;643.78,0.72)","(653.66,917.82;653.86,918.54)",tap_data\[31\],tap_data\[31\]_reg/Q (sg13g2_sdfrbpq_2),Metal3,wire2725/A load_slew2722/A tap_data\[30\]_reg/SCD u_eq2/tap_data[31] _30159_/A,Metal2,Metal2=26.00 Metal3=50.30,port_diode_tap_data_31_,"645.355,47.515",34.795,48.83,"hold5585 at 645.12,11.34",34.5,none,Metal4,yes,Metal4,Metal3,tap_data\[31\]_reg/Q,m1=3.87 v1=0.33 m2=230.34 v2=0.66 m3=0.00 v3=0.00 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=234.2 sum_m1_m3=234.2 sum_m1_m4=234.2 sum_m1_m5=234.2 sum_m1_tm1=234.2 sum_m1_tm2=234.2,yes,Metal2:CAR=199.52/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=224.87/54444.0,199.52,40308.0,empty,Metal2:199.52/200.00 Via2:0.33/0.00 Metal3:224.87/14136.00,2.0154 Metal2,0.1092 Metal2,Metal1=0.1218 Metal2=3.7718 Metal3=0.4658 Metal4=6.54,Via1=0.0722 Via2=0.0722 Via3=0.0722,yes
14,229.4,Ant.b_Metal2,"(639.5,898.63;639.63,899.05) (639.5,896.665;639.63,897.085)",u_eq2,MX,hold6346,sg13g2_dlygate4sd3_1,R0,A,"629.485,19.7",tap_data[47],tap_data[47],INPUT,Metal2,"(628.22,0.0;628.42,0.72)","(638.3,917.82;638.5,918.54)",tap_data\[47\],tap_data\[47\]_reg/Q (sg13g2_sdfrbpq_2),Metal4,load_slew2657/A u_fit.h2_i\[10\]_reg/SCD u_eq2/tap_data[47] _30101_/A,Metal2,Metal2=53.93 Metal3=11.38 Metal4=9.20,port_diode_tap_data_47_,"608.875,35.645",35.525,54.73,"input2352 at 628.32,22.68",31.5,none,Metal3,yes,Metal3,Metal3,u_eq2/port_diode_tap_data_47_,m1=3.87 v1=0.33 m2=225.58 v2=0.66 m3=0.00 v3=0.00 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=229.4 sum_m1_m3=229.4 sum_m1_m4=229.4 sum_m1_m5=229.4 sum_m1_tm1=229.4 sum_m1_tm2=229.4,yes,Metal2:CAR=164.14/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=165.47/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=172.71/54444.0,164.14,40308.0,empty,Metal2:164.14/200.00 Via2:0.33/0.00 Metal3:165.47/200.00 Via3:0.66/0.00 Metal4:172.71/14136.00,2.0154 Metal2,0.1092 Metal2,Metal1=0.1218 Metal2=7.5378 Metal3=4.092,Via1=0.0722 Via2=0.0722,yes
15,224.8,Ant.b_Metal2,"(671.66,1461.635;671.79,1462.055) (671.66,1459.67;671.79,1460.09)",u_eq0,R0,hold6415,sg13g2_dlygate4sd3_1,R0,A,"661.645,14.105",pref_freq[6],pref_freq[6],INPUT,Metal2,"(675.26,0.0;675.46,0.72)","(685.34,1447.74;685.54,1448.46)",pref_freq\[6\],pref_freq\[6\]_reg/Q (sg13g2_sdfrbpq_2),Metal4,wire2898/A load_slew2895/A loop_delay\[9\]_reg/SCD u_eq0/pref_freq[6],Metal2,Metal1=4.04 Metal2=28.22 Metal3=27.69 Metal4=7.89 Metal5=28.33,port_diode_pref_freq_6_,"649.195,50.765",50.045,76.57,"input2267 at 649.92,11.34",39.24,none,Metal4,yes,Metal4,Metal4,pref_freq\[6\]_reg/Q u_eq0/port_diode_pref_freq_6_,m1=3.87 v1=0.33 m2=211.01 v2=0.66 m3=9.91 v3=0.66 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=214.9 sum_m1_m3=224.8 sum_m1_m4=224.8 sum_m1_m5=224.8 sum_m1_tm1=224.8 sum_m1_tm2=224.8,yes,Metal2:CAR=186.34/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=193.05/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=200.7/54444.0 Via4:CAR=0.7/0.0 Metal5:CAR=216.89/54444.0,186.34,40308.0,empty,Metal2:186.34/200.00 Via2:0.33/0.00 Metal3:193.05/200.00 Via3:0.66/0.00 Metal4:200.70/14136.00 Via4:0.70/0.00 Metal5:216.89/14136.00,2.0154 Metal2,0.1092 Metal2,Metal1=2.4964 Metal2=6.1036 Metal3=2.8738 Metal4=4.944,Via1=0.1444 Via2=0.1444 Via3=0.0722,yes
16,223.7,Ant.b_Metal2,"(680.3,906.19;680.43,906.61) (680.3,904.225;680.43,904.645)",u_eq2,MX,hold6387,sg13g2_dlygate4sd3_1,R0,A,"670.285,12.14",pref_freq[8],pref_freq[8],INPUT,Metal2,"(674.3,0.0;674.5,0.72)","(684.38,917.82;684.58,918.54)",net2880,load_slew2889/X (sg13g2_buf_8),Metal3,u_eq2/pref_freq[8] u_eq0/pref_freq[8],Metal2,Metal2=109.91 Metal3=14.10,port_diode_pref_freq_8_,"676.075,32.395",25.185,33.71,"input2269 at 674.4,22.68",8.52,none,Metal3,yes,Metal3,Metal3,load_slew2889/X u_eq0/port_diode_pref_freq_8_ u_eq2/port_diode_pref_freq_8_,m1=3.87 v1=0.33 m2=219.80 v2=0.66 m3=0.00 v3=0.00 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=223.7 sum_m1_m3=223.7 sum_m1_m4=223.7 sum_m1_m5=223.7 sum_m1_tm1=223.7 sum_m1_tm2=223.7,yes,Metal2:CAR=190.51/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=254.71/137160.0,190.51,40308.0,empty,Metal2:190.51/200.00 Via2:0.33/0.00 Metal3:254.71/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=0.9604 Metal2=6.7098 Metal3=1.308,Via1=0.1444 Via2=0.0722,yes
17,208.6,Ant.b_Metal3,"(651.02,1463.665;651.15,1464.085) (651.02,1465.63;651.15,1466.05)",u_eq0,R0,hold6334,sg13g2_dlygate4sd3_1,MX,A,"641.005,16.135",tap_data[33],tap_data[33],INPUT,Metal2,"(642.62,0.0;642.82,0.72)","(652.7,1447.74;652.9,1448.46)",net2708,load_slew2717/X (sg13g2_buf_8),Metal4,u_fit.h1_q\[6\]_reg/SCD u_eq0/tap_data[33] _30152_/A,Metal2,Metal2=14.63 Metal3=15.51 Metal4=68.25,port_diode_tap_data_33_,"610.315,35.645",49.095,67.69,"input2337 at 636.0,18.9",41.52,none,Metal4,yes,Metal4,Metal4,load_slew2717/X u_eq0/port_diode_tap_data_33_,m1=3.87 v1=0.33 m2=16.74 v2=0.66 m3=187.99 v3=0.66 m4=0.00 v4=0.00 m5=0.00 tv1=0.00 tm1=0.00 tv2=0.00 tm2=0.00,sum_m1_m2=20.6 sum_m1_m3=208.6 sum_m1_m4=208.6 sum_m1_m5=208.6 sum_m1_tm1=208.6 sum_m1_tm2=208.6,yes,Metal2:CAR=111.83/40308.0 Via2:CAR=0.33/0.0 Metal3:CAR=239.86/40308.0 Via3:CAR=0.66/0.0 Metal4:CAR=360.92/96852.0,111.83,40308.0,empty,Metal2:111.83/200.00 Via2:0.33/0.00 Metal3:239.86/200.00 VIOLATED Via3:0.66/0.00 Metal4:360.92/56544.00,2.0154 Metal2,0.1092 Metal2,Metal1=0.1218 Metal2=5.1176 Metal3=7.0298 Metal4=2.76,Via1=0.0722 Via2=0.1444 Via3=0.0722,yes
