Candidate run 10: ``make signoff`` from a clean checkout of 90ab5db
===================================================================

``make signoff THREADS=8`` ran once on a fresh clone of commit 90ab5db
(``/var/cache/kgde-release10``), with an empty ``build/`` (a link to
``/var/cache/kgde-release10-build``), at the pinned 8 threads, from
22:37:42 UTC. 90ab5db reserves each input port's diode by its pin before
global placement and joins it at global route (``flow/scripts/port_diodes.tcl``),
since on the development top of ``runs/top_route_5.rst`` sign-off's
antenna check failed on a top net into a partition input whose diode the
partition's router had joined above the pin's layer. Beside the run the
machine ran ``signoff run --release`` on the partition and the scripts
named below, at 4 threads or fewer. The verdict lines are in
``runs/release_10/``.

The run ended at 02:20:27 UTC, after 3 h 43 min (13,365 s), the first
release run of release 1.1 to give every step a verdict inside a session.
Sixteen of its 17 steps passed, the antenna check of both sign-offs
among them, and flat timing, flat IR and the hand-off's readback. One
failed: ``idle_power`` read idle standard-cell power at 15.03% of the
workload's, against the specification's 15% (below, Idle power). So the
run is a candidate run, and release 1.1 is not marked; release 1.0
(6ac38f5) stays the signed-off release. ``signoff run --release`` gave
SIGNOFF PASS on both levels of this build, with the top's figures renewed
by ``--record`` in the working tree; since a step failed, those renewed
figures and the removal of the ``kgde_top:record`` row were not committed
(below, Record and release bars).

Steps
-----

The verdict lines (``runs/release_10/verdicts.txt``):

=====================  =======  ====================================================
Step                   Verdict  Figure or cause
=====================  =======  ====================================================
``eq_gds``             pass     partition to GDS and routed abstract, 47 min
``eq_signoff``         pass     SIGNOFF PASS kgde_eq: 29 passed (lock read N/A
                                outside the usual checkout)
``eq_antenna``         pass     stricter deck, no marker
``eq_scan``            pass     6 chains, 1,715 flops
``eq_four_state``      pass     8 control outputs, RTL and gate netlist
``outline_eq``         pass     1448.16 x 907.20 um, 1.596:1, 1,313,771 um2
``top_gds``            pass     top to GDS, 96 min; setup +0.166 ns, hold +0.050 ns
``top_scan``           pass     31 chains, 9,358 flops
``top_four_state``     pass     15 control outputs, RTL and gate netlist
``outline_top``        pass     2956.32 x 2366.28 um, 1.249:1, 39.84 um channels
``flat_timing``        pass     every mode and corner; least setup +0.134 ns, least
                                hold +0.033 ns
``clock_slew``         pass     145 s; worst flat clock pin 0.118 ns at slow
``top_antenna``        pass     stricter deck on the top's GDS, no marker
``top_signoff``        pass     SIGNOFF OPEN kgde_top: 29 passed, open: record
                                (``excepted_endpoints`` 6,460 against release 1.0's
                                6,466), ``antenna`` passed
``idle_power``         FAIL     idle cell power 15.03% of the workload's, over 15%
``flat_ir``            pass     worst 1.05% (VDD, top) against 3%
``handoff``            pass     24 files in the manifest at 90ab5db, every SDC
                                read back
=====================  =======  ====================================================

The ``top_signoff`` step passes on SIGNOFF OPEN, as ``make signoff`` takes
the command's exit status; the open ``record`` check is the one that
``signoff/pending`` lists.

Partition
---------

The partition went to GDS and its routed abstract in 47 minutes
(22:37:42 to 23:24:56; run 9: 60). The stage lines of its logs:

==============  ======  ===========  ==========  ===========================
Stage           Time    Setup (ns)   Hold (ns)   Note
==============  ======  ===========  ==========  ===========================
cts             49 s    -2.770       -1.210      before the tree's repair
post_cts        47 s    -0.014       +0.043
global_route    308 s   -0.180       -0.041      overflow 0
detail_route    1210 s  -0.120       -0.064      0 violations
eco_1           659 s   +0.045       +0.011      207 nets rerouted
eco_2           311 s   +0.012       +0.052      16 nets rerouted
final           32 s    +0.012       +0.052      23,323 cells, 338,039 um2
==============  ======  ===========  ==========  ===========================

Run 9's partition ended at +0.077 ns and +0.051 ns after three ECO rounds
(eco_2 read -0.010 ns). ``signoff`` read setup +0.104 ns and hold
+0.024 ns (``record`` figures in ``runs/release_10/kgde_eq_signoff.txt``).

**Port registers.** The flow's guard (0.5 ns) passed at every stage. The
worst port register stood 0.261, 0.266, 0.156 and 0.255 ns off the mean
clock arrival at slow at cts, post_cts, global_route and final
(``in_tap_data[23]_reg``, ``in_tap_data[23]_reg``,
``correlator[0].u_correlator.delay[2]_reg``, ``in_tap_data[24]_reg``),
and 0.157, 0.158, 0.087 and 0.135 ns at fast: within the issue's 0.3 ns
at every guarded stage and both corners.

**FIR stage and SRAM reads** (``make LEVEL=kgde_eq script
SCRIPT=scripts/stage_slack.tcl CORNERS=slow OUT=build/kgde_eq`` on the
run's final partition, by hand, at the flow's extraction):

===================================  ========  ======================================
Group or macro                       Slack     From or to
===================================  ========  ======================================
``real_low_s4``                      +0.136    ``u_history.read_older_s3[6]_reg``
``imag_low_s4``                      +0.239    ``u_history.read_previous_s3[2]_reg``
``real_high_s4``                     +0.359    ``taps_s3[55]_reg``
``imag_high_s4``                     +0.475    ``u_history.select_copy[4].forward_copy_s3_reg``
``u_history.u_h0.u_macro`` read      +0.543    ``u_history.read_previous_s3[16]_reg``
``u_history.u_h1.u_macro`` read      +0.533    ``u_history.read_older_s3[14]_reg``
``u_taps.u_t0.u_macro`` read         +0.417    ``taps_s3[21]_reg``
``u_taps.u_t1.u_macro`` read         +0.423    ``taps_s3[42]_reg``
===================================  ========  ======================================

The FIR stage is at +0.136 ns, over the +0.10 ns that an earlier job aimed
at. The partition's worst path at the flow's final stage (+0.012 ns) lies
outside these groups.

**Port diodes.** Global placement reserved 140 diodes, none off its pin's
track; the largest offset between a diode's pin and its port's track was
0.23 um, and the farthest diode stood 14.76 um from its pin's edge (the
second row). Global route joined all 140. The routed abstract states the
diode's diffusion on 138 of them: only ``cfg_dwell[3]`` and
``tap_data[30]`` join on Metal3, above their Metal2 pins, and stand as
bare gates with inside ratios of 62.41 and 53.02 (with ``clk``, which has
no diode, three bare gates). In run 9's partition, whose diodes were
placed after the repairs, 103 of the 140 diodes joined above the pin's
layer, and 104 inputs stood as bare gates, with inside ratios up to
187.28 (``tap_data[28]``). The head comment of ``port_diodes.tcl`` and
the message of 90ab5db say "103 of 104"; the count is 103 of 140 diodes,
104 bare gates with ``clk``. Measured by hand with ``scripts/antenna_trace/port_cells.py``
(Manhattan distance from the pin's centre to the diode's origin), run 9's
final partition had its diodes 23 to 63 um from their pins, and this
run's 10 to 16 um.

Top
---

The top went from synthesis to GDS in 96 minutes (23:24:56 to 01:00:36),
88 of them from the tree to the GDS (``runs/top_route_5.rst``: 124; run 9:
about 226). The stage lines of its logs:

==============  ======  ===========  ==========  ==============================
Stage           Time    Setup (ns)   Hold (ns)   Note
==============  ======  ===========  ==========  ==============================
cts             407 s   -3.455       -1.931      before the tree's repair
post_cts        40 s    -0.019       +0.043
global_route    388 s   -0.119       -0.012      overflow 0
detail_route    2635 s  +0.149       -0.086      0 violations
eco_1           1096 s  +0.156       +0.040      541 nets rerouted
eco_2           626 s   +0.166       +0.050      56 nets rerouted
final           38 s    +0.166       +0.050      22,889 cells, 384,751 um2
==============  ======  ===========  ==========  ==============================

**Antennas.** Global placement reserved 125 diodes at the top's own
inputs, 3 of them off their pin's track (north scan inputs whose track
runs in the halo of ``u_eq0`` or ``u_eq1``; the farthest 22.32 um from the
edge). Global route's diode repair left no net over the rule and put a
diode on one net into a partition pin. The detailed route's two diode
rounds left no signal net over the rule; two leaf clock nets (``net3704``,
``net3724``) were over it, got a buffer each beside the gate that the
checker named, and their route cleared them with no route of the whole
block. Each ECO round needed one diode round and left no net over the
rule. ``signoff``'s ``antenna`` check passed (top route 5: failed on
``net2731`` into ``u_eq1/tap_data[28]``), and the stricter deck found no
marker on the top's GDS with the partitions merged in.

**ECO estimates.** The rounds' routed setup stood above their estimates:
+0.156 against +0.149 ns and +0.166 against +0.156 ns, gaps of +0.007 and
+0.010 ns (top route 5: -0.142 and -0.001 ns).

**Port registers.** The top's worst port register stood 0.416, 0.371,
0.457 and 0.410 ns off the mean clock arrival at slow at cts, post_cts,
global_route and final (``eq_rx_q[37]_reg``, ``eq_rx_i[33]_reg``,
``tx3_valid_reg``, ``g_port[3].u_ports.eq_rx_frame_reg``), inside the
flow's 0.5 ns guard; 0.294 ns at fast at global route.

**Partition clock offsets** (``scripts/clock_offsets/offsets_all.sh`` on
the run's build, by hand, ``runs/release_10/offsets.csv``): the
partitions' registers stood -0.052, -0.057, -0.163 and -0.071 ns from
the top's mean at slow on the routed wires (``u_eq0`` to ``u_eq3``),
spread 0.111 ns, and -0.023, -0.003, -0.065 and -0.015 ns at fast. The
spread is within 0.143 ns; only ``u_eq2`` is within 0.13 to 0.21 ns early.
The first ECO round's trim (``eco_1.log``) read -0.049, -0.056, -0.061
and -0.071 ns on the routed wires and moved only ``u_eq2``, to -0.169 ns;
each pin stood behind a ``sg13g2_buf_16``, driven by ``sg13g2_buf_2``,
``sg13g2_buf_16``, ``sg13g2_buf_8`` and ``sg13g2_buf_8``. Why the trim
left ``u_eq0`` and ``u_eq3`` where they were was not traced. Flat timing
passed.

**Flat timing** (``runs/release_10/flat_timing.txt``): every mode and
corner passed; least setup +0.134 ns (func, slow), least hold +0.033 ns
(func and shift, fast); run 9: +0.093 and +0.017 ns.

The top's layout is ``runs/images/kgde_top_release_10.png`` (the run's
``build/kgde_top/final.png``).

Idle power
----------

``idle_power`` (``flow/checks_flat.mk``) failed by 0.03 points:

============  ===========  ============  ==========  ==========  ==========
Run           internal W   switching W   leakage W   cells W     SRAMs W
============  ===========  ============  ==========  ==========  ==========
idle          1.4140e-02   5.9723e-03    1.1600e-04  2.0229e-02  1.9498e-04
workload      9.2327e-02   4.2179e-02    1.1389e-04  1.3462e-01  8.0129e-02
============  ===========  ============  ==========  ==========  ==========

Idle over workload 15.03% (limit 15%); release 1.0: 14.44% (19.9 of
137.9 mW), the development top of ``runs/top_route_5.rst``: 14.93%. Of the
idle power, the clock network gives 75.3% (15.38 mW) and the registers
15.8%.

**By part**, measured after the run, by hand, with
``scripts/flat/power_by_instance.tcl`` (``report_power -instances`` on the
same netlists, parasitics, SDC and activity files as ``idle_power``; it
reads them through ``scripts/flat/idle_power.tcl``), on this run's build and
on the development top of ``runs/top_route_5.rst`` (mW at slow; the
partitions' figures hold their SRAMs):

==============================  =======  ========  ===========  ===========
Part                            Run 10   Route 5   Run 10       Route 5
                                idle     idle      workload     workload
==============================  =======  ========  ===========  ===========
four partitions                 12.891   12.840    195.921      196.640
top clock tree and trims        4.665    4.550     9.509        9.314
other top cells                 1.961    2.108     3.899        3.972
top registers                   0.671    0.671     5.085        5.090
top SRAMs                       0.180    0.180     0.245        0.245
top clock antenna buffers       0.032    0.016     0.032        0.016
top clock gates                 0.023    0.023     0.070        0.070
total                           20.424   20.387    214.761      215.347
==============================  =======  ========  ===========  ===========

Between the two tops idle power rose by 0.04 mW and the workload's fell
by 0.59 mW; the ratio moved from 14.93% to 15.03%. Against release 1.0 the
workload's cell power fell by 3.3 mW and the idle power rose by 0.3 mW,
so the 1.1 flow holds the ratio within about 0.1 point of the limit.

Inside ``u_eq0`` (the same script with ``POWER_BY_INSTANCE_PARTITION``),
idle power is 3.223 mW: 2.520 mW in the clock tree's 673 buffers and
inverters (531 of them ``sg13g2_buf_16``), 0.637 mW in the 1,715
registers and 0.066 mW in the rest. Only 108 clock cells switch in the
idle window, and they give 2.515 mW:

* the 75 cells of the free tree ``clk_regs`` (its root and levels 1 to 5,
  all ``sg13g2_buf_16``), 1.877 mW, which clocks only the 131 registers on
  the ungated ``clk`` (the port input registers among them; counted in the
  run's ``final.v``);
* 29 delay buffers on ``clk`` (``delaybuf_*_clk``), 0.548 mW;
* 4 other cells on ``clk``, 0.090 mW.

The tree behind the root clock gate (``correlator[0].u_correlator.clk_regs``,
393 cells for 1,555 registers) and the oscillator gate's tree are quiet:
the root gate's enable (``net4811`` at ``u_root_gate.u_cell/GATE``) stands
at 0 through the whole idle window in each partition (T1 0, TC 0 in the
run's ``idle.saif``). So in idle about 10 mW of the 20.2 mW, across the
four partitions, is spent in a free tree of 75 ``sg13g2_buf_16`` and a
delay chain that serve 131 registers. ``flow/scripts/cts.tcl`` gives
``clock_tree_synthesis`` no buffer list, and the builder put
``sg13g2_buf_16`` in 531 of the partition's 673 clock cells; why it chose
that size was not traced. A smaller or lighter free tree
(fewer levels, smaller buffers, or the balance by delay cells at its root
only) is the likely fix, and it has to keep the port registers within
the guard, since most of the 131 are port registers.

**Trial: a tree of sg13g2_buf_8.** On a copy of this run's placed
partition (``detail_place.odb``), the tree stage ran again by hand,
``make LEVEL=kgde_eq script SCRIPT=flow/scripts/cts.tcl THREADS=4``, once
with ``CTS_ARGUMENTS="-buf_list sg13g2_buf_8"`` and once with
``-buf_list {sg13g2_buf_4 sg13g2_buf_8}``; the builder took
``sg13g2_buf_8`` as root, sink and characterization buffer in both, and
both trees came out alike. ``scripts/tree_power.tcl`` on each tree
stage's database, at full clock activity on placement parasitics at slow
(mW; "free" holds the free tree, the root's buffers and the builder's
dummy loads):

======================  ====================  ====================
Group                   This run's tree       Tree of sg13g2_buf_8
======================  ====================  ====================
free                    2.406 (229 cells)     1.573 (229 cells)
delay chain on ``clk``  0.800 (42 cells)      0.394 (41 cells)
gated trees             9.402 (401 cells)     5.788 (401 cells)
======================  ====================  ====================

At the tree stage the port registers stood within 0.217 ns of the mean
at slow and 0.101 ns at fast (this run: 0.261 and 0.157 ns), with a mean
clock arrival of 2.521 ns at slow (2.613). The trial ran no repair,
routing or power simulation after the tree. 9918084 set this tree in
the partition's configuration, and ``runs/eq_route_6.rst`` carried it
through the flow on a development partition; since that partition failed
``signoff``'s electrical check and stood near the port-register guard,
the setting was taken back out of main.

Record and release bars
-----------------------

Run in the usual checkout (``/work/main``, its ``build/`` linked to this
run's build), each with an output folder of its own:

* ``signoff run signoff/kgde_eq.toml --release``, beside the top's build:
  SIGNOFF PASS kgde_eq: 30 passed; not applicable: frozen, rebuilt,
  levels, faults (``runs/release_10/kgde_eq_release.txt``).
* ``signoff run signoff/kgde_top.toml --record``, after ``top_signoff``:
  it wrote 23 top figures to ``runs/signoff.csv`` (setup
  +0.166 ns, hold +0.048 ns, cell area 384,751 um2, ``excepted_endpoints``
  6,460) and failed ``record`` only because the ``kgde_top:record`` row of
  ``signoff/pending`` no longer covered a failure
  (``runs/release_10/kgde_top_record.txt``).
* With that row removed, ``signoff run signoff/kgde_top.toml --release``:
  SIGNOFF PASS kgde_top: 31 passed; not applicable: frozen, rebuilt,
  faults (``runs/release_10/kgde_top_release.txt``).

Since ``idle_power`` failed, the renewed ``runs/signoff.csv`` rows and the
removed pending row were put back: the top's rows stay release 1.0's, and
``signoff/pending`` keeps its row with this run named.

Time
----

==================================  ========  ===================================
Part                                Minutes   Note
==================================  ========  ===================================
partition to GDS and abstract       47        run 9: 60
partition's steps beside the top    26        sign-off 17 min, then the deck,
                                              scan, four-state, outline
top, synthesis to placement         7
top, tree to GDS                    88        top route 5: 124; run 9: about 226
top's steps after the GDS           80        the idle power strand (workload
                                              trace 3,345 s) is the longest;
                                              sign-off 29 min beside it
hand-off                            4
whole run                           223       13,365 s
==================================  ========  ===================================

``--release`` on the partition took 18 minutes beside the top's build, and
``--record`` and ``--release`` on the top 35 and 11 minutes after the top's
sign-off.

What stays open
---------------

* **Idle power**: 15.03% against 15%. The fix has to take idle power
  down, by 0.5 mW or more for a margin worth the name, most likely in the
  partitions' free clock trees (above), and a release run has to repeat
  every step after it.
* The partitions' clock offsets miss 0.13 to 0.21 ns early at slow for
  ``u_eq0``, ``u_eq1`` and ``u_eq3`` (-0.052, -0.057, -0.071 ns), spread
  0.111 ns; flat timing passed.
* The top's port registers stood 0.457 ns off the mean at global route,
  inside the flow's 0.5 ns guard.
* ``runs/signoff.csv`` holds release 1.0's top figures, with
  ``signoff/pending``'s row.
