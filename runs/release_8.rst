Candidate run 8: ``make signoff`` from a clean checkout of 4f48525
==================================================================

``make signoff THREADS=8`` ran once on a fresh clone of commit 4f48525
(``/var/cache/kgde-release8``), with an empty ``build/`` (a link to
``/var/cache/kgde-release8-build``), at the pinned 8 threads, from
04:33:02 UTC. The flow files of 4f48525 are those of the development build
of 5fe8982 (``runs/release_7.rst``). The clone stood outside the project's
usual checkout, so ``signoff``'s ``lock`` check had no lock to compare and
read N/A; it was run separately in the usual checkout (below). Beside the
run the machine ran only the single-thread scripts named below. The verdict
lines are in ``runs/release_8/``.

It built the partition and signed it off, and stopped in the top's
detailed routing on two clock nets over the antenna rule. It signs
nothing off; release 1.0 (6ac38f5) stays the signed-off release.

Steps
-----

The verdict lines (``runs/release_8/verdicts.txt``):

=====================  =======  ====================================================
Step                   Verdict  Figure or cause
=====================  =======  ====================================================
``eq_gds``             pass     partition to GDS and routed abstract, 69 min
``eq_signoff``         pass     SIGNOFF PASS kgde_eq: 29 passed
``eq_antenna``         pass     stricter deck, no marker
``eq_scan``            pass     6 chains, 1,715 flops
``eq_four_state``      pass     8 control outputs, RTL and gate netlist
``outline_eq``         pass     1448.16 x 907.20 um
``top_gds``            FAIL     detailed routing: 2 clock nets over the antenna rule
``top_four_state``     pass     15 control outputs, RTL only (no top netlist)
``top_scan``           FAIL     no top netlist (``final.v``)
``idle_power``         FAIL     no top netlist
``flat_ir``            FAIL     no top layout
``top_antenna``        FAIL     no top layout
``outline_top``        FAIL     no top layout
``flat_timing``        FAIL     no top layout
``clock_slew``         FAIL     no top layout
``top_signoff``        none     ended at 07:52 UTC while it ran on the missing top
``handoff``            none     not reached
=====================  =======  ====================================================

The top's step started at 05:42 UTC. Once it had failed, the steps after it
could only fail for want of the top's views, and ``top_signoff`` was
ended; the same signal ended ``make``, so ``handoff`` never ran and the
run printed no ``done`` line.

Partition
---------

The partition's part of ``eq_gds`` took 69 minutes. Its final database
and netlist (``final.odb``, ``final.v``) are byte for byte those of the
development build of 5fe8982 (``/var/cache/kgde-dev10``), so every figure
of that build repeats here, and the layout is
``runs/images/kgde_eq_dev_5fe8982.png`` (the release run's ``final.png``
is the same file).

=============  ======  ===========  ==========  ========================================
Stage          Time    Setup (ns)   Hold (ns)   Port registers off the mean, slow (ns)
=============  ======  ===========  ==========  ========================================
cts            59 s    (ideal)      (ideal)     0.207 at most (fast 0.072)
post_cts       57 s    +0.052       +0.042      0.209 at most (fast 0.072)
global_route   337 s   -0.271       -0.018      0.200 at most (fast 0.093); overflow 0
detail_route   1716 s  +0.030       -0.042      0 router violations, no clock net over
                                                the antenna rule, no block reroute
eco_1          675 s   +0.082       +0.052      estimate +0.095 (gap -0.013), 10
                                                electrical misses
eco_2          627 s   -0.010       +0.051      estimate +0.082 (gap -0.092), 1 miss
eco_3          374 s   +0.077       +0.051      estimate +0.082 (gap -0.004), 0 misses
final          28 s    +0.077       +0.051      0.274 at most (fast 0.128)
=============  ======  ===========  ==========  ========================================

The port-register figures are the guard's own lines in each stage's log
(``PORT_ARRIVAL_LIMIT`` 0.5 ns); every guarded stage stood inside the
0.3 ns target at both corners.

FIR stage and SRAM reads at slow on the final database, by
``make LEVEL=kgde_eq script SCRIPT=scripts/stage_slack.tcl CORNERS=slow
OUT=build/kgde_eq`` in the release clone, beside run 5's final partition:

==============================  ===========  ===========
Path group                      Run 5 (ns)   Run 8 (ns)
==============================  ===========  ===========
``real_low_s4``                 +0.104       +0.120
``imag_low_s4``                 +0.081       +0.111
``real_high_s4``                +0.439       +0.231
``imag_high_s4``                +0.440       +0.109
SRAM read, ``u_h0``             +0.316       +0.452
SRAM read, ``u_h1``             +0.422       +0.533
SRAM read, ``u_t0``             +0.129       +0.337
SRAM read, ``u_t1``             +0.277       +0.415
Partition worst                 +0.052       +0.077
==============================  ===========  ===========

``eq_signoff`` gave SIGNOFF PASS kgde_eq with 29 checks passed, ``record``
among them (25 of 25 items, against the partition rows that the
development build of 5fe8982 wrote), and ``goals`` with the frozen outline
(die 1,313,770 um2 against at most 1,315,000). Not applicable: lock (no
lock beside the clone), frozen, rebuilt, levels, faults.

Top
---

=============  ======  ===========  ==========  ========================================
Stage          Time    Setup (ns)   Hold (ns)   Port registers off the mean, slow (ns)
=============  ======  ===========  ==========  ========================================
cts            308 s   (ideal)      (ideal)     0.418 at most (fast 0.228)
post_cts       52 s    -0.036       +0.038      0.393 at most (fast 0.210)
global_route   380 s   -0.026       -0.018      0.333 at most (fast 0.205); overflow 0
detail_route   failed
=============  ======  ===========  ==========  ========================================

The tree stage trimmed the partition pins with a buf_16 at ``u_eq0``,
``u_eq3`` and two at ``u_eq1`` (2232f24); after legalizing, the estimate
put the partitions' registers 0.061 to 0.112 ns early at slow, the aim
being 0.07 ns (0.17 ns less the 0.10 ns that extraction takes off). The
ECO sizes the trim again on the routed wires, which this run did not
reach.

Detailed routing
----------------

The first route and five rounds of diode repair ended with 0 router
violations, and two clock nets broke the antenna rule. The stage routed
the block again from jumpered guides, as it does for a clock net, the
global router put in no jumper, the second route left the same two nets
over the rule, and the stage stopped (from 06:01 to 07:40 UTC). Tool
lines (``build/kgde_top/logs/detail_route.log``)::

    antenna violation on clock net net3728
    antenna violation on clock net net3737
    rerouting the block with jumpers for 2 clock nets
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0302] Inserted 0 jumpers for 0 nets.
    antenna violation on clock net net3728
    antenna violation on clock net net3737
    clock nets rerouted with jumpers in 1 passes
    Error: detail_route.tcl, 26 2 clock nets break the antenna rule

Cause
-----

Both nets are leaves that the tree's wire-length split left
(``CTS_LEAF_WIRE_LENGTH`` 500 um, 11b7d73), read on the global route's
database:

==============  =========================  ======================================  ==========
Net             Driver                     Loads                                   Half
                                                                                   perimeter
==============  =========================  ======================================  ==========
``net3737``     buf_8 at (1985.8, 929.9)   clock gate ``g_port[3].u_ports.         529.5 um
                                           u_input_gate`` (slgcp_1, gate
                                           0.389 um2) at (1503.4, 979.0)
``net3728``     buf_16 at (1684.3, 1066.0) ``est_i[48]``, ``est_i[50]``,           544.8 um
                                           ``est_i[52]`` (0.235 um2 each),
                                           from (1614.7, 952.6) to
                                           (2023.7, 929.9)
==============  =========================  ======================================  ==========

The kit's rule is a cumulative ratio of 200 for a gate alone on its metal,
and of thousands once the driver's diffusion joins (3,200 and up from
0.16 um2). A leaf wire is safe while it reaches its driver on the layer of
its long run or below. The global route of ``net3737`` took the wire up
to TopMetal1 towards its driver and down again, so that its Metal5 run
hung on the clock gate alone: Metal5's cumulative ratio read 257.84
against 200 (``reports/antennas_global_route.rpt``), and on TopMetal1,
with the driver joined, 537.82 against 56,544. A jumper would have to
lift the run's end beside the gate to TopMetal1; the global router's
repair found one violation on the guides and inserted no jumper, and the
second route left both nets over the rule again. At the top the clock nets
route on every signal layer, up to TopMetal1. By
``scripts/clock_pins/leaf_ratio.tcl`` on the global route's database, 40
of the top's 848 clock nets carry more than 350 um of half perimeter for
each um2 of the gates they drive (``net3737`` 1,360; ``net3728`` 773; the
highest, 2,060, on a net that met the rule), with the gate areas of the
flow's cell LEF: the ratio by placement does not tell which net will break
the rule, only the route does.

Fix
---

When a clock net breaks the antenna rule after a route, the stage now
reads the gates over the rule from the checker's report of that net and
puts a buffer (``CLOCK_ANTENNA_BUFFER``, sg13g2_buf_16, input gate
1.42 um2) beside each, legalized with every other cell held, before it
routes the block again with jumpers. The long wire then ends at the
buffer's gate, 3.6 times the clock gate's and 6 times a flop's, and the
gate's own wire is a few um. By its global route, ``net3737``'s Metal5
ratio would read 70.7 on the buffer's gate (257.84 x 0.389 / 1.420). The ECO's rounds take the same step.
The stage still fails if a clock net stays over the rule after that
route, or if the report names no gate. A route without a clock net over
the rule is unchanged, so the partition's databases of this run stand.

Trials of the step
------------------

``scripts/clock_pins/antenna_buffer_trial.tcl`` runs the step on a copy of
a routed database with the checker's answer stood in for and the
detailed router left out. On the partition's ``detail_route.odb`` of this
run, with ``clknet_5_4_0_clk_regs`` named as over the rule (the net of
candidate run 7, ``runs/release_7.rst``) and its register
``in_tap_data[25]_reg`` as the gate, it put one sg13g2_buf_16 beside the
pin (legalized 6 um from it, PLACED), routed every net globally again and
ran the jumper and diode repairs::

    clock antenna: in_tap_data[25]_reg/CLK on clknet_5_4_0_clk_regs buffered by clock_antenna_buffer_5662 at 1186.5 428.8 um
    rerouting the block with jumpers for 1 clock nets, 1 gates buffered
    clock nets rerouted with jumpers in 1 passes

With the checker's own answer kept (``TRIAL_CHECKER=real``), the same net,
which meets the rule, stops the step, as a net over the rule whose report
named no gate would::

    Error: antenna_buffer_trial.tcl, 42 clock net clknet_5_4_0_clk_regs breaks the antenna rule, and its report names no gate

A first version of the step looked the buffer up by the name it had
given; the tool appends a count to that name, so the trial found no
buffer to legalize and the placement check failed (DPL-0033). The step
now takes the instance that ``insert_buffer`` returns.

Development build of deda7d8's top
----------------------------------

The release clone's folder was copied to ``/var/cache/kgde-dev11`` (the
partition whole, the top through its global route), and the top's
detailed-route stage of deda7d8 ran on it by hand, in the project's usual
checkout, at 8 threads (``make LEVEL=kgde_top THREADS=8 script
SCRIPT=flow/scripts/detail_route.tcl``). ``make`` itself would have built
the top again from its tree, since the stamps follow ``backend.tcl``'s
content. The continuous-integration run of deda7d8 shared the machine for
17 minutes, so the time is not a minimum.

The first route and its five diode rounds repeated run 8's, router
violation counts alike, and left the same two clock nets over the rule.
The stage then buffered one gate on each and routed the block again::

    clock antenna: est_i[52]_reg/CLK on net3728 buffered by clock_antenna_buffer_4703 at 2035.2 932.0 um
    clock antenna: g_port[3].u_ports.u_input_gate.u_cell/CLK on net3737 buffered by clock_antenna_buffer_4704 at 1509.1 980.8 um
    rerouting the block with jumpers for 2 clock nets, 2 gates buffered
    [INFO GRT-0302] Inserted 206 jumpers for 167 nets.
    clock nets rerouted with jumpers in 1 passes
    router violations 0

On the routed wires, before the buffers, ``net3737``'s Metal5 ratio read
256.40 against 200 (``reports/clock_antenna_gates.rpt``). After the second
route no clock net broke the rule:

=============  ======  ===========  ==========  ========================================
Stage          Time    Setup (ns)   Hold (ns)   Note
=============  ======  ===========  ==========  ========================================
detail_route   7304 s  +0.032       +0.009      0 router violations, no clock net over
                                                the antenna rule; 22,936 cells,
                                                383,444 um2
=============  ======  ===========  ==========  ========================================

Three signal nets were still over the rule when the stage's five diode
rounds ended, each a top wire into a partition input that the abstract
states as a bare gate, on Metal2: ``u_eq3/tap_data[28]`` (cumulative ratio
697.02), ``u_eq1/tap_data[28]`` (535.78) and ``u_eq3/tap_data[22]``
(413.03) (``reports/antennas_detail_route.rpt``). The stage does not stop
on signal nets; the ECO's rounds repair antennas again, and ``signoff``'s
antenna check judges the final top. Whether they clear is open: the ECO
round that started at 09:55 UTC had not ended when this record was
written, and the release run has to show the top's ECO, final stage,
sign-off, flat timing and clock offsets.

The first ECO round on this build, read from its log while it ran
(``logs/eco_1.log``): the clock-pin step found the ``clk`` pins of
``u_eq0`` (behind its trim buffer) and ``u_eq2`` over 0.15 ns of slew at
slow and put a buffer in front of each, and the trim's sizing on the
routed wires then left the partitions' registers at -0.030 (``u_eq0``),
-0.107 (``u_eq1``), -0.066 (``u_eq2``) and -0.194 ns (``u_eq3``) from the
top's mean at slow, against the 0.13 to 0.21 ns early that the port
budgets assume; its estimate of setup was +0.053 ns. This is the same
pattern as ``u_eq3`` in run 5, where the trim could not use the ECO's
buffer in front of its own, now at two pins with a buf_16 trim; it is
open, and flat timing has to judge it on the release run.
