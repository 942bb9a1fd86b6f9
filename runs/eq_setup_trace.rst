Partition setup trace, candidate run 4
======================================

The partition's binding setup path in candidate run 4 starts at
``u_history.forward_s3_reg``. The select fans out through a buffer tree to
the history's forwarding mux (``previous_s3`` and ``older_s3``, 40 bits in
``rtl/kgde_eq_history.v``). The mux output is the FIR multiplicand, which
fans out to the Booth selection of ``rtl/kgde_eq_fir.v``, and the partial
products are summed into ``u_fir.real_low_s4[0][45]_reg``. The final
database misses setup by 0.059 ns on this path, as ``logs/final.log`` of the
build of candidate run 4 reports.

All figures below were taken at the slow corner with propagated clocks, as
the flow times the stages. The final, ECO and detail_route databases were
timed with their extracted SPEF (``<stage>_slow.spef``), and the
global_route database with ``estimate_parasitics -global_routing`` on its
stored routes. The build folder is ``/var/cache/kgde-release4-build/kgde_eq``
for run 4 and ``/var/cache/kgde-release2-build/kgde_eq`` for the 1.0 build.

Commands
--------

Each trace was run from the repository in the level's settings::

    TRACE_STAGE=final TRACE_DIR=<scratch> make -s LEVEL=kgde_eq script \
        SCRIPT=scripts/setup_trace/path_trace.tcl \
        OUT=/var/cache/kgde-release4-build/kgde_eq THREADS=2 CORNERS=slow

============================ ========================================= ===========================================
Script                       Stages and builds                         Gives
============================ ========================================= ===========================================
``path_trace.tcl``           run 4 final, detail_route, global_route;  paths from ``forward_s3_reg``, worst 20
                             1.0 detail_route, global_route            endpoints, select tree, wire load of every
                                                                       net, diodes, macros, register connections
``endpoint_slack.tcl``       run 4 global_route and detail_route;      slack and path of the same endpoints at
                             1.0 global_route                          both routing stages
``eco_pins.tcl``             run 4 detail_route, eco_1 to eco_4, final input pin connections of every gate
``eco_swaps.py``             output of ``eco_pins.tcl``                pin swaps and resizes between rounds
``summarize.py``             output of the Tcl scripts                 the tables of this record
============================ ========================================= ===========================================

The scripts are in ``scripts/setup_trace/``. ``summarize.py`` is run as
``summarize.py path|tree|ends|worst|nets <trace folder> ...``.

Worst path by section
---------------------

The path is ``u_history.forward_s3_reg`` to
``u_fir.real_low_s4[0][45]_reg/D``, reported with ``report_checks -from
u_history.forward_s3_reg -to <D pin> -format full_clock_expanded -fields
{input_pin net fanout capacitance slew}``. The left columns are the final
database (slack -0.059 ns). The right columns are the same instances on
detail_route.odb, where this endpoint has +0.109 ns. A dash marks a cell the
ECO added after detail routing. "Wire" is the wire delay into the cell's
input, "Load" the load on its output, "Slew" the slew at its output, and all
times are in ns.

=================== ============================ ========= == ======= ===== ===== ======== ======= ======= ======= ======= =========== ==========
Section             Instance                     Cell      FO Load pF Slew  Wire  Cell dly Arrival DR cell DR load DR wire DR cell dly DR arrival
=================== ============================ ========= == ======= ===== ===== ======== ======= ======= ======= ======= =========== ==========
select register     u_history.forward_s3_reg     sdfrbpq_2 2  0.035   0.151 0.000 0.446    3.013           0.035   0.000   0.446       3.017
select buffer tree  fanout3971                   buf_16    3  0.093   0.057 0.003 0.179    3.196           0.101   0.003   0.181       3.200
                    rebuffer4824                 buf_16    3  0.162   0.081 0.024 0.149    3.369           0.162   0.026   0.151       3.377
                    fanout3967                   buf_16    2  0.023   0.034 0.043 0.149    3.560           0.022   0.043   0.148       3.568
                    fanout3966                   buf_16    3  0.042   0.037 0.001 0.109    3.670           0.044   0.001   0.109       3.678
                    rebuffer5730                 buf_16    2  0.027   0.033 0.002 0.106    3.779           0.028   0.003   0.107       3.788
                    fanout3965                   buf_16    7  0.038   0.036 0.003 0.107    3.889           0.040   0.003   0.108       3.899
                    rebuffer5768                 buf_8     1  0.009   0.029 0.003 0.103    3.995   buf_1   0.006   0.002   0.111       4.012
mux                 _15728_                      nand2_2   1  0.005   0.052 0.001 0.062    4.059   nand2_1 0.005   0.000   0.091       4.104
                    _15729_                      o21ai_1   1  0.017   0.293 0.000 0.142    4.201           0.017   0.000   0.153       4.258
multiplicand fanout wire3723                     buf_8     1  0.127   0.127 0.002 0.277    4.480           0.127   0.002   0.278       4.538
                    rebuffer5231                 buf_16    3  0.227   0.069 0.030 0.178    4.687           0.268   0.030   0.187       4.754
                    fanout3714                   buf_16    7  0.069   0.057 0.135 0.221    5.043           0.053   0.115   0.208       5.078
                    _18139_                      inv_8     4  0.026   0.031 0.015 0.049    5.108   inv_4   0.025   0.010   0.061       5.149
Booth selection     _22762_                      a22oi_1   1  0.005   0.149 0.003 0.123    5.233           0.005   0.002   0.128       5.279
                    _22763_                      o21ai_1   2  0.013   0.167 0.000 0.193    5.426           0.013   0.000   0.194       5.473
                    _22764_                      xnor2_1   2  0.012   0.150 0.001 0.259    5.687           0.011   0.001   0.256       5.730
partial-product sum rebuffer5761                 buf_2     1  0.010   0.048 0.001 0.183    5.871   buf_1   0.009   0.001   0.178       5.909
                    _22768_                      a21oi_2   2  0.015   0.141 0.001 0.144    6.016           0.014   0.001   0.150       6.059
                    _22769_                      xor2_1    2  0.012   0.195 0.001 0.281    6.298           0.013   0.001   0.286       6.347
                    _22817_                      xor2_1    2  0.007   0.137 0.001 0.252    6.552           0.011   0.001   0.292       6.639
                    rebuffer6614                 buf_1     1  0.007   0.059 0.000 0.164    6.716           -       -       -           -
                    _22818_                      nor2_2    2  0.009   0.047 0.001 0.064    6.780           -       -       -           -
                    _22822_                      nor2_2    1  0.006   0.068 0.000 0.096    6.877           0.006   0.001   0.074       6.964
                    _22823_                      xnor2_1   2  0.012   0.198 0.000 0.214    7.091           0.012   0.000   0.207       7.171
                    _22854_                      xnor2_1   2  0.009   0.179 0.001 0.231    7.323           0.010   0.001   0.243       7.415
                    _22855_                      nor2_2    2  0.008   0.060 0.001 0.101    7.425           0.009   0.001   0.117       7.532
                    _22868_                      o21ai_1   2  0.013   0.240 0.000 0.245    7.671           0.012   0.000   0.250       7.783
                    slow_input_eco1_36661        buf_4     1  0.013   0.056 0.001 0.246    7.917           -       -       -           -
                    _22876_                      a21oi_2   2  0.010   0.086 0.001 0.115    8.034           0.010   0.001   0.181       7.966
                    _22877_                      nand2_2   1  0.007   0.051 0.000 0.080    8.114           0.007   0.000   0.084       8.050
                    _22881_                      nand2_2   4  0.051   0.261 0.000 0.252    8.366           0.049   0.000   0.238       8.288
                    rebuffer5225                 buf_8     2  0.016   0.043 0.005 0.218    8.589           0.016   0.006   0.214       8.508
                    _23423_                      nand2b_2  1  0.006   0.047 0.001 0.050    8.640           0.006   0.001   0.049       8.558
                    _23424_                      nand2_2   2  0.009   0.073 0.000 0.083    8.724           0.012   0.000   0.095       8.653
                    rebuffer6610                 buf_1     1  0.007   0.051 0.000 0.136    8.860           -       -       -           -
                    _30566_                      nand2_2   2  0.007   0.054 0.001 0.056    8.916           0.007   0.001   0.070       8.725
                    _30568_                      nand2_1   1  0.003   0.057 0.000 0.079    8.996           0.004   0.000   0.080       8.805
                    _30570_                      nand2_1   1  0.006   0.060 0.000 0.075    9.071           0.007   0.000   0.076       8.880
                    _30572_                      nand2_2   1  0.027   0.147 0.001 0.157    9.229           0.030   0.001   0.171       9.051
end register        u_fir.real_low_s4[0][45]_reg sdfrbpq_1            0.147 0.003 0.000    9.231                   0.003   0.000       9.055
=================== ============================ ========= == ======= ===== ===== ======== ======= ======= ======= ======= =========== ==========


The sections were assigned from the cell types: the mux is the nand2 and
o21ai pair after the select tree, the multiplicand fanout is the buffers and
inverter after the mux, and the Booth selection is the a22oi, o21ai and
xnor2 after it. These boundaries are read from the netlist, not from any
name kept by synthesis.

======================== ============== ==============
Section                  Final (ns)     Detail route
======================== ============== ==============
Launch clock latency     2.567          2.570
Select register, CLK->Q  0.446          0.446
Select buffer tree       0.981          0.996
Mux                      0.205          0.244
Multiplicand fanout      0.907          0.891
Booth selection          0.579          0.581
Partial-product sum      3.539          3.322
Capture clock latency    2.350          2.348
Clock skew               -0.217         -0.222
Uncertainty              -0.220         -0.220
CRPR                     +0.150         +0.150
Library setup            0.378          0.384
Slack                    -0.059         +0.109
======================== ============== ==============

Wire delay is small everywhere on this path: 0.28 ns of the 6.66 ns between
the launch and capture pins on the final database, 0.18 ns of it in the
multiplicand fanout. The path is long because of where its pieces sit. The
select register is at (1105.0, 587.8) um, east of the SRAM column, while
the mux cells ``_15728_``/``_15729_`` are at (348.2, 663.4) um, west of it.
The multiplicand then comes back through ``wire3723`` (365.0, 640.7),
``rebuffer5231`` (560.9, 345.9) in the 70 um channel between
``u_taps.u_t0`` and ``u_taps.u_t1``, and ``fanout3714`` (908.4, 122.9) to
the Booth cells at y = 138 um below ``u_taps.u_t1``.

The worst forward path on detail_route.odb was a different one,
``u_fir.imag_low_s4[0][45]_reg`` at -0.270 ns. Its last cell, ``_30547_``
(xnor2_1), drove 65 fF at 0.855 ns slew into the D pin (0.723 ns). Round 1
of the ECO swapped and resized it, and it is off the list on the final
database.

Select fanout
-------------

The tree was walked on final.odb from the Q net of
``u_history.forward_s3_reg`` through every buffer and inverter.

============================== ====================================================
Item                           Final database
============================== ====================================================
Buffers in the tree            31 (buf_16 10, buf_8 3, buf_4 4, buf_2 3, buf_1 10,
                               inv_4 1)
Buffer levels                  8; the leaves sit 1 to 8 buffers from Q, most (41)
                               at 5
Gate pins reached              80 (o21ai_1 34, nand2_1 26, nand2_2 18, a21oi_2 2)
Mux bits reached               40 (``previous_s3`` 20, ``older_s3`` 20), found from
                               the ``forward_*_s3``/``read_*_s3`` registers behind
                               each gate's other inputs
Other load                     ``taps_s3[22]_reg/SCD`` through ``rebuffer4743``
                               (buf_1), the scan chain
Buffers on the worst path      7, 0.98 ns from Q to the mux input
============================== ====================================================

End registers
-------------

The table lists the 12 worst endpoints from ``forward_s3_reg`` on final.odb.
Distances are Manhattan distances between cell centres in um. The SCD
column is the register whose Q drives this register's SCD, and the next
column the register whose SCD this register's Q drives. The macro column is
the distance to the nearest SRAM's outline (``u_taps.u_t1`` spans y 199 to
336 um, x 372 to 1075 um).

====================== ====== ============= ========================= ===== ======= ==== ============================ ============================ =========
End register           Slack  Location (um) D driver                  Dist  To sel. Q FO Scan in (dist)               Scan out (dist)              Macro
====================== ====== ============= ========================= ===== ======= ==== ============================ ============================ =========
``real_low_s4[0][45]`` -0.059 843.1, 69.9   ``_30572_``               104.3 779.7   3    ``real_high_s4[0][37] (35)`` ``real_low_s4[0][49] (17)``  t1, 129.1
``real_low_s4[0][48]`` -0.029 707.3, 69.9   ``slow_input_eco1_16659`` 338.4 915.5   3    ``real_high_s4[0][38] (14)`` ``real_s5[0][53] (16)``      t1, 129.1
``real_low_s4[0][47]`` +0.005 893.5, 69.9   ``_30578_``               121.2 729.3   3    ``real_low_s4[0][42] (14)``  ``real_low_s4[0][46] (19)``  t1, 129.1
``real_low_s4[0][43]`` +0.006 750.0, 73.7   ``_30565_``               179.2 869.0   3    ``real_high_s4[0][33] (11)`` ``real_high_s4[0][34] (20)`` t1, 125.3
``real_low_s4[0][46]`` +0.011 908.4, 66.2   ``slow_input_eco1_46662`` 96.7  718.2   3    ``real_low_s4[0][47] (19)``  ``term_i_d[15] (269)``       t1, 132.8
``real_low_s4[0][31]`` +0.121 48.7, 614.2   ``_25264_``               116.6 1082.7  3    ``real_high_s4[0][24] (20)`` ``real_high_s4[0][22] (32)`` h1, 323.3
``real_low_s4[0][50]`` +0.126 688.1, 73.7   ``wire2619``              229.0 931.0   8    ``real_high_s4[0][31] (9)``  ``real_high_s4[0][38] (24)`` t1, 125.3
``real_low_s4[0][49]`` +0.132 859.9, 69.9   ``_30587_``               124.7 762.9   3    ``real_low_s4[0][45] (17)``  ``real_low_s4[0][42] (27)``  t1, 129.1
``real_low_s4[0][30]`` +0.134 78.5, 602.9   ``_25269_``               87.4  1041.6  3    ``real_high_s4[0][21] (15)`` ``real_high_s4[0][20] (14)`` h1, 293.5
``imag_low_s4[0][47]`` +0.136 872.9, 183.3  ``_26236_``               113.5 636.5   3    ``imag_low_s4[0][45] (12)``  ``imag_low_s4[0][46] (5)``   t1, 15.7
``real_low_s4[0][44]`` +0.151 777.8, 69.9   ``slow_input_eco1_06658`` 170.1 845.0   3    ``real_high_s4[0][34] (12)`` ``real_high_s4[0][35] (22)`` t1, 129.1
``real_low_s4[0][32]`` +0.171 31.9, 614.2   ``_25253_``               113.5 1099.5  3    ``real_low_s4[0][33] (15)``  ``real_high_s4[0][24] (12)`` h1, 340.1
====================== ====== ============= ========================= ===== ======= ==== ============================ ============================ =========

Names drop the ``u_fir.`` prefix and the ``_reg`` suffix, except ``term_i_d[15]``, which is ``correlator[0].u_correlator.term_i_d[15]_reg``. The worst registers sit in a
row at y = 66 to 74 um, 125 to 133 um below ``u_taps.u_t1`` and outside any
macro channel. Each has a fanout of 3: two logic loads and the next scan
flop. The loads of ``real_low_s4[0][45]_reg`` are ``_21304_`` (a21o) at
(799.4, 69.9) and ``_21301_`` (xor2) at (803.0, 69.9), 40 to 44 um away, and
its scan neighbours are 17 and 35 um away. Nothing pulls the register away
from its own logic: its D driver ``_30572_`` is 104 um east at (943.7, 66.2)
among the partial-product cells, and its loads and scan neighbours are
closer still. The 780 to 1100 um that separate these registers from the
select register are the cost of the select and multiplicand crossing the
SRAM column, not of the end registers' placement.

Detail route at -0.876 ns
-------------------------

The -0.876 ns at detail_route is not on the forward path. The 20 worst
endpoints of detail_route.odb (``report_checks -group_path_count 20
-endpoint_path_count 1``) are all SRAM input pins of ``u_taps.u_t0`` and
``u_taps.u_t1``::

    sts_ready_reg            u_taps.u_t1.u_macro/B_ADDR[4]  -0.876  cells 8.531  hold cells 3.817  buf_1 2.697  wires 0.104
    sts_ready_reg            u_taps.u_t0.u_macro/B_ADDR[2]  -0.808  cells 8.475  hold cells 3.929  buf_1 2.697  wires 0.101
    in_valid_reg             u_taps.u_t1.u_macro/B_DIN[6]   -0.769  cells 8.185  hold cells 1.387  buf_1 0.842  wires 0.334
    u_taps.step_carry[3]_reg u_taps.u_t1.u_macro/B_DIN[8]   -0.565  cells 8.274  hold cells 4.730  buf_1 0.000  wires 0.057

The largest single wire delay on any of the 20 paths is 0.126 ns, on
``net2948`` into ``fanout2938``, and the sum of wire delays on a path is at
most 0.373 ns. The sts_ready paths carry four hold delay cells
(``hold6147``, ``hold6141``, ``hold6142``, ``hold5493``, 3.8 ns) and a chain
of buf_1 fanout buffers (2.7 ns).

These endpoints were timed again on global_route.odb with
``endpoint_slack.tcl``:

=============================== ========== ============ ========
Endpoint                        GR (ns)    DR (ns)      Change
=============================== ========== ============ ========
u_taps.u_t1.u_macro/B_ADDR[4]   +0.171     -0.876       -1.047
u_taps.u_t0.u_macro/B_ADDR[2]   +0.180     -0.808       -0.988
u_taps.u_t1.u_macro/B_ADDR[1]   +0.196     -0.708       -0.904
u_taps.u_t1.u_macro/B_ADDR[6]   +0.540     -0.340       -0.880
u_taps.u_t1.u_macro/B_DIN[6]    -0.952     -0.769       +0.183
u_taps.u_t1.u_macro/B_DIN[8]    -0.442     -0.565       -0.123
u_taps.update_word[14]_reg/D    -0.981     +0.275       +1.256
taps_s3[40]_reg/D               -0.746     +0.123       +0.869
=============================== ========== ============ ========

The B_ADDR paths lost about 1 ns and the paths launched from the SRAMs
(``update_word``, ``taps_s3``) gained about 1 ns. The data nets explain
little of it. On the B_ADDR[4] path the data arrival grew by 0.29 ns, mostly
at ``hold6147`` (load 60 to 97 fF, ``net6141``) and ``hold5493`` (57 to
106 fF, ``net5487``). The SRAM clock explains the rest: the capture latency
at ``u_taps.u_t1.u_macro/B_CLK`` fell from 3.740 ns on global_route to
2.667 ns on detail_route. The clock reaches the SRAMs through the delay chain
``delaybuf_0_clk`` to ``delaybuf_*_clk``, and its net ``delaynet_6_clk``
runs 302 um north to south over the SRAM column, from (715.9, 395.0) to
(761.5, 697.4) um. From the reports::

    global_route   1.102  0.523  9.549 ^ delaybuf_7_clk/A (sg13g2_buf_16)
                   0.077  0.342  9.891 ^ delaybuf_7_clk/X (sg13g2_buf_16)
    detail_route   0.165  0.070  8.896 ^ delaybuf_7_clk/A (sg13g2_buf_16)
                   0.037  0.155  9.051 ^ delaybuf_7_clk/X (sg13g2_buf_16)

Its capacitance hardly moved (164.6 fF estimated, 157.8 fF extracted), so
the difference is in the resistance the global-route estimate gives that
wire: 0.523 ns of wire delay and 1.1 ns of slew, against 0.070 ns once the
wire is routed and extracted. The estimate put the SRAM clock 1.07 ns late,
and the hold and setup repair at global_route was done against that late
clock.

The nets of the 20 worst paths with the largest extracted-minus-estimated
wire capacitance:

=========== ============== =============== ========== ======================
Net         Extracted (fF) Estimated (fF)  Difference Diodes on / near / port
=========== ============== =============== ========== ======================
net2947     229.5          175.5           +54.1      0 / 4 / 0
net5487     97.7           49.5            +48.2      0 / 5 / 0
net2932     144.5          99.9            +44.6      1 / 2 / 0
net6141     91.5           53.9            +37.6      0 / 0 / 0
net6117     78.6           52.2            +26.4      0 / 5 / 0
net5683     110.0          84.7            +25.3      0 / 0 / 0
=========== ============== =============== ========== ======================

"Near" counts diodes within 10 um of the bounding box of the net's pins.
Of the 126 nets on the 20 paths, one carries an antenna repair diode
(``net2932``, ``ANTENNA_33`` at (365.0, 447.9) um), 28 have a diode
within 10 um of their pins, and none passes near a ``port_diode_*`` cell.
Over all nets the extracted wire capacitance is 250.4 pF against 268.7 pF
estimated (0.93), and 249.1 against 270.7 pF (0.92) in the 1.0 build. Global
routing reported no overflow in either build (``logs/global_route.log``,
total usage 20.47% in run 4 and 20.79% in 1.0), and neither build kept a
congestion report.

The 1.0 build does not have -0.016 ns at detail_route for the partition.
Its ``logs/detail_route.log`` reports -0.896 ns (TNS -7.64 ns), on
``u_taps.step_old[30]_reg`` to ``u_taps.u_t1.u_macro/B_DIN[9]``; the
-0.016 ns of ``runs/release_2.rst`` is the top's detail_route. That path
was already -0.789 ns on the 1.0 global_route database, and its capture
latency at ``B_CLK`` was 3.183 ns there and 2.653 ns at detail_route. So both
builds come out of routing with the same SRAM clock and nearly the same
WNS. Run 4 differs in how late its global-route estimate placed that clock
(3.740 against 3.183 ns), which let the global_route repair leave the
B_ADDR paths 1 ns short of what routing gives them, and in its TNS at
detail_route (-18.47 against -7.64 ns).

The estimate's resistance comes from the layers of the global route. The
guides of ``delaynet_6_clk`` on global_route.odb (read with ``[$net
getGuides]``, summing the long side of each guide box) lie on Metal1 for
416 um, Metal2 for 429 um and Metal3 for 481 um. The partition routed
signals from Metal1 (``SIGNAL_LAYERS``), and the platform's Metal1 has
8.5 ohm/um, against 2.5 on Metal2. About 400 um of Metal1 at 8.5 ohm/um
into 160 fF gives the 0.5 ns of the estimate, while the detailed route
took the wire on higher layers.

ECO pin swaps
-------------

The logs give only counts (``RSZ-0043 Swapped pins on N instances``). The
instances were found by comparing the input connections of consecutive
databases with ``eco_pins.tcl`` and ``eco_swaps.py``:

=============== ======= ======= ===========================================
Round           Swapped Resized Instances
=============== ======= ======= ===========================================
eco_1           56      56      56 gates, 161 cells added, 11 removed
eco_2           4       6       ``_22764_``, ``_22854_``, ``_22855_``,
                                ``_22868_``
eco_3           4       1       ``_22764_``, ``_22815_``, ``_22854_``,
                                ``_22868_``
eco_4           3       0       ``_22764_``, ``_22854_``, ``_22868_``
final           3       0       ``_22764_``, ``_22854_``, ``_22868_``
=============== ======= ======= ===========================================

The log of round 1 reports 57 swapped instances and the comparison finds 56.
Three gates on the worst path were swapped back and forth in every round.
``_22854_`` (xnor2_1) has A = ``_00553_`` on detail_route, ``_00570_`` after
round 1, ``_00553_`` after round 2, ``_00570_`` after round 3, and
``_00553_`` after round 4. ``_22868_`` (o21ai_1) alternates A1/A2 between
``_00585_`` and ``_00572_`` in the same way, and ``_22764_`` (xnor2_1)
alternates A/B between ``net4086`` and ``_00493_`` from round 2 on. Each
round undid the previous round's swap on these three gates. The final
database carries round 3's connections, since the flow kept round 3.

Changes
-------

The following changes were made on this trace:

* The forwarding select is held in a register for each group of five mux
  bits (8 copies for the FIR's 40 bits, and ``forward_s3`` for the
  write-back copy), so that no buffer tree stands between the select and
  the mux. Synthesis keeps the copies apart (``keep``, applied to the flops
  in ``flow/synth.tcl``).
* The partition routes its clock nets from Metal3 up, so that no clock
  route is timed on Metal1 or Metal2. Signals from Metal2 up were tried
  first, and the global route then overflowed at the SRAMs' edges (162
  overflows, 109 of them on Metal5). A setup margin of 0.10 ns for the
  repairs was tried and taken back: with it the incremental global route
  after the repairs stalled in three builds (``runs/release_5.rst``).
* ECO rounds after the first no longer swap pins, and each round reports
  its own estimate of setup next to the routed result.

Not measured
------------

The forward path was not timed on the ECO databases; their slacks are taken
from ``logs/eco_N.log``. The hold corner was not timed. The 1.0 build's
final database and its select tree were not traced, nor its ECO rounds.
The section boundaries after the mux are inferred from cell types. Wire
resistance per net and the detailed routes' layers were not read; the
resistance behind ``delaynet_6_clk``'s estimate is inferred from its delay,
its slew and the layers of its global route. No congestion map was available, and diode proximity was
judged from pin bounding boxes, not from the routed shapes.
