Top route 5: the top of a9b5973 at 8 threads, on run 9's partition
==================================================================

A development build of the top with the flow of a9b5973, that is with
8626034 (diode rounds that stop, the buffered clock nets routed before any
route of the whole block) and a543cb7 (partition clock trims held to the
ECO's clock-pin slew), neither of which had been built on a routed top.

How it was run
--------------

By hand, not by ``make signoff``: a clone of a9b5973
(``/var/cache/kgde-dev12``) with ``build/`` a copy of candidate run 9's
build folder (``/var/cache/kgde-release9-build``, ``runs/release_9.rst``),
then ``make LEVEL=kgde_top BLOCK_REBUILD=no THREADS=8 gds`` from 17:24 UTC.
The stages' content stamps kept synthesis to detailed placement as run 9
built them and redid the tree stage and every stage after it, since
a543cb7 and 8626034 change their scripts. The partition is run 9's, which
head's flow would build the same: its stages met no antenna round that
the new stop changes (each round cleared every net it met) and no clock
net over the rule. From 17:25 to 18:25 a trial at 4 threads ran beside it
(below, ECO round 1 on run 9's route). Before the checks after the GDS,
the clone was brought to c953dd8, which changes only the idle power
simulation's build jobs and documents.

The build folder still holds run 9's ``eco_3`` files, which the stage
table below prints; this build's ECO ended after its second round, and
the fill and final stages read that round.

Stages
------

=============  ======  ===========  ==========  ========================================
Stage          Time    Setup (ns)   Hold (ns)   Note
=============  ======  ===========  ==========  ========================================
cts            390 s   (ideal)      (ideal)     run 9: 346 s
post_cts       48 s    -0.036       +0.038      as run 9
global_route   376 s   +0.009       -0.029      overflow 0 (run 9: -0.026 and -0.018)
detail_route   4628 s  -0.144       -0.004      0 router violations; run 9: 7106 s,
                                                +0.032 and +0.009
eco_1          1250 s  -0.009       +0.048      estimate +0.133 (gap -0.142), 10
                                                electrical misses, 460 nets
eco_2          694 s   +0.113       +0.049      estimate +0.114 (gap -0.001), 0 misses,
                                                64 nets; the rounds end here
final          36 s    +0.113       +0.049      22,952 cells, 384,758 um2 (run 9:
                                                +0.116, +0.049, 23,073 cells)
=============  ======  ===========  ==========  ========================================

The tree stage to the GDS took 124 minutes (17:25 to 19:28), against
about 226 minutes in run 9.

**Detailed route.** The first route left 73 nets over the rule (run 9:
69), and four diode rounds took them to 8, 3, 2 and 2, where the rounds
stopped (``antenna repair: round 4 left the same 2 nets over the rule``,
``net2646`` and ``net2731``). The checker then named the two clock gates of run 9,
``est_i[52]_reg/CLK`` on ``net3728`` and
``g_port[3].u_ports.u_input_gate.u_cell/CLK`` on ``net3737``; each got a
buffer, and the four changed nets were routed again from the session's
global routes, after which no clock net was over the rule, so the block
was not routed again. Three diode rounds followed, and left ``net2731``.
The stage ran nine detailed routes in 77 minutes (run 9: twelve, among
them a route of the whole block of 30 minutes, in 118 minutes). Each
detailed route starts with the router's pin access over every instance,
about 1.5 to 2 minutes at 8 threads after the first (8 minutes), read
from the log's progress every 15 s.

**ECO.** Round 1 put one clock-pin buffer (``delaynet_25_clk``) and three
port buffers, and sized the trims on the routed wires (below). Its
routed setup, -0.009 ns from ``stores_ready_reg`` to
``u_estimates.g_store[0].u_store.address[7]_reg``, missed the round's
estimate by 0.142 ns, the largest gap of the top's rounds so far (run 9:
-0.031, -0.012, +0.001 ns); it was not traced. Round 2 met setup, hold
and every electrical limit, so the rounds ended after two rounds (run 9:
three, 104 minutes; here 32 minutes). The diode rounds stopped after
three rounds in round 1 and one in round 2, each with ``net2731`` left,
a top wire into a partition input that the abstract states as a bare
gate (``runs/release_9.rst``, Partition inputs that diodes do not
protect).

**Port registers of the top.** The top's port registers stood -0.171 to
+0.418 ns from the mean at slow after the tree, +0.392 after its repairs,
+0.322 at global route and +0.452 ns at final (run 9: +0.379), within the
flow's 0.5 ns guard.

Partition clock offsets
-----------------------

The ECO's first round sized the trims on the routed wires::

    clock trim u_eq0  on the routed wires: -0.121 ns, driver sg13g2_buf_8, buffer sg13g2_buf_16: -0.121 ns off the mean at slow
    clock trim u_eq1  on the routed wires: -0.076 ns, driver sg13g2_buf_16, buffer sg13g2_buf_16: -0.076 ns off the mean at slow
    clock trim u_eq2  on the routed wires: -0.062 ns, driver sg13g2_buf_8, buffer sg13g2_buf_8: -0.062 ns off the mean at slow
    clock trim u_eq3  on the routed wires: -0.134 ns, driver sg13g2_buf_16, buffer sg13g2_buf_16: -0.159 ns off the mean at slow

``scripts/clock_offsets/offsets_all.sh`` on the final top
(``runs/top_route_5/offsets.csv``), mean offset of each partition's
registers from the top's mean:

=========  ==========  ==========  =====================
Partition  Slow (ns)   Fast (ns)   Run 9, slow (ns)
=========  ==========  ==========  =====================
u_eq0      -0.123      -0.034      -0.028
u_eq1      -0.077      -0.009      -0.102
u_eq2      -0.066      -0.018      -0.006
u_eq3      -0.161      -0.042      -0.190
=========  ==========  ==========  =====================

The spread at slow is 0.095 ns, within the target of 0.143 ns (run 9:
0.184), but only ``u_eq3`` stands within 0.13 to 0.21 ns early; ``u_eq0``
misses by 0.007 ns, ``u_eq1`` by 0.053 and ``u_eq2`` by 0.064. At
``u_eq1`` and ``u_eq3`` the trim stood at its largest sizes (buf_16 and
buf_16), so sizing alone cannot take them earlier; why ``u_eq2`` stopped
at buf_8 was not traced.

ECO round 1 on run 9's route, at 4 threads
------------------------------------------

To see where an ECO round spends its time, ``eco.tcl`` of a9b5973 ran
round 1 by hand (``make LEVEL=kgde_top script SCRIPT=flow/scripts/eco.tcl``
with ``ECO_ROUND=1``, ``THREADS=4``) on a copy of run 9's build, from its
``detail_route.odb``, beside the build above. It gave run 9's figures for
that round to the last digit (setup +0.023 ns, hold +0.050 ns, 17
electrical misses, estimate gap -0.031 ns) with four diode rounds in
place of five (``round 4 left the same 2 nets``), in 59 minutes. By the
log's progress, every 15 s: 3.5 minutes before the first route (global
route, repair and buffers), then five detailed routes of 9 to 16 minutes
each, each starting with about 3 minutes of pin access, and under a
minute after the last route (extraction and reports).

Checks after the GDS
--------------------

The strands that ``make signoff`` runs after the top's GDS ran by hand on
this build, with the same commands (``make LEVEL=kgde_top
BLOCK_REBUILD=no`` and each step's target, and ``signoff run
signoff/kgde_top.toml --record`` with its own ``--out``), from 19:46 UTC,
side by side. Verdicts and figures:

==================  =======  ================================================
Step                Verdict  Figure or cause
==================  =======  ================================================
``top_scan``        pass     31 chains, 9,358 flops
``top_four_state``  pass     15 control outputs, RTL and gate netlist
``outline_top``     pass     outline and channels
``flat_timing``     pass     every mode and corner; least setup +0.093 ns
                             (func, slow), least hold +0.033 ns (fast; run 9:
                             +0.017)
``clock_slew``      pass     161 s
``top_antenna``     pass     stricter deck on the merged GDS, no marker
top sign-off        FAIL     ``antenna``: ``net2731`` on Metal2 at
                             ``u_eq1/tap_data[28]``, ratio 571.05 against 200;
                             ``lvs`` ERROR, below; ``drc`` still running when
                             this record was written
``idle_power``      pass     14.93% of the workload's standard-cell power
                             against 15% (release 1.0: 14.44%); 89 minutes
``flat_ir``         pass     worst 1.16% (VDD, the top's grid) against 3%
                             (release 1.0: 0.91%)
==================  =======  ================================================

Flat timing, by mode and corner (``build/checks/flat/flat_timing.rpt``):

======  ======  =========  =========
Mode    Corner  Setup WNS  Hold WNS
======  ======  =========  =========
func    slow    +0.093     +0.164
func    typ     +1.666     +0.098
func    fast    +2.251     +0.033
shift   slow    +10.162    +0.164
shift   typ     +13.930    +0.098
shift   fast    +16.032    +0.033
======  ======  =========  =========

The top's sign-off passed every other check that gave a verdict: design,
size, placement, structure, crossings, grid, bench, equiv, parasitics,
electrical, slack, corners, macros, coverage, exceptions, constrained,
clocks, sdc, gatesim, routing, power, rtl, ir and mutants. ``lvs`` gave
an ERROR on the partition: ``nothing shows that this macro is clean``. The
partition's sign-off report in this build folder is run 9's, made from the
files of 0e09c44, and ``signoff`` compares a block's report with the
project's present files, among them the flow scripts that a543cb7 and
8626034 changed; the partition was not signed off again on this build.
Since the run failed, its ``--record`` figures were not committed.

The antenna failure
-------------------

``signoff``'s antenna check reads the flow's final database (its
``layout/export.tcl`` reads ``build/kgde_top/final.odb``), whose partition
master carries the flow's charged gate areas, and it read the figure of
the flow's own report, 571.05 on the charged gate. ``check_antennas`` on
the final databases of candidate run 9 and of the development build of
deda7d8 finds no violation: there the last ECO round's diode rounds, five
at most with no stop, had cleared the nets that earlier rounds left. Here
8626034's stop ended the ECO's diode rounds with ``net2731`` over the rule
(``round 1 left the same 1 nets over the rule`` in the second ECO round).
The stricter deck on the merged GDS, which measures the real layout,
found no marker on this top.

Read on the final database (an odb script): ``net2731`` is driven by
``wire2740`` 470 um west over Metal5 and TopMetal1, and reaches the pin on
13.5 um of Metal2 (from y 1434.2 to the partition's edge at 1447.74 um),
straight down to the Metal3 turn that joins ``load_slew2739``'s input at
y 1434.3. Between the partition's edge and its first row (y 1440.18) lies
a 7.6 um band without cells, in which Metal1 and Metal3 wires of other
nets run along the edge; the pins of the tap bus stand on Metal2 at a
0.48 um pitch. The abstract states ``tap_data[28]`` as a bare gate with
an inside ratio of 187.28, so the flow's view leaves the top a ratio of
8.7, about 4.8 um of Metal2. Four diodes on the net stand 10 to 30 um from
the pin, and the router joined them above Metal2. Five partition inputs
have an inside ratio over 170 (``tap_data[28]``, ``[22]``, ``[47]``,
``[16]`` and ``pref_sel[1]``), 40 of 104 over 100.

Trials by hand on this build's ``eco_2.odb``, with a script for a new
stage between the ECO and the fill (``make LEVEL=kgde_top script``, 8
threads, beside the checks above). None cleared the net, and the stage was
not kept; its last form is not committed.

* A diode at the pin: a sg13g2_antennanp put on the pin's axis just
  outside the partition and legalized with every other cell held landed
  32 um from the pin, since the rows next to the pin are full. The trial
  was stopped before its route.
* A keepout: the top's Metal2 blocked on the pin's own track, first from
  2 um outside the partition to 30 um, then only to the first row. The
  first left the router two violations that it did not clear in 35
  iterations, since the keepout took the track from cells' own pin
  access, and was stopped. With the second the net routed with no
  violation, but the router took the next Metal2 track (x 2145.0 in
  place of 2144.54 um) down the same 13 um, and the ratio rose to 591.20.
* Diode rounds with no stop (five at most) after a detailed route: the
  session crashed in the first diode repair, in
  ``grt::GlobalRouter::mergeSegments``, after a fresh global route alone
  and again after a global route with an incremental pass. The routing
  stages' and the ECO rounds' sessions, which reach the repair through
  their own steps, did not crash there.

The ECO rounds' diode rounds no longer stop on a round that leaves the
same nets (c81f391; the routing stage's rounds still do), as in run 9,
where the last ECO round's fourth diode round cleared such a net. On a
copy of this build's route that did not clear ``net2731`` (below).

ECO rounds with every diode round
---------------------------------

``eco.tcl`` with every diode round (the change above, c81f391) ran by
hand, round after round as the ECO stage runs them, on a copy of this
build's ``detail_route.odb`` (``/var/cache/kgde-dev12c``), at 8 threads,
from 21:16 UTC. Its first round gave this build's figures (setup
-0.009 ns, hold +0.048 ns, 10 electrical misses, gap -0.142 ns) and ran
all five diode rounds, in 38.5 minutes against 21 here, leaving 6, 2, 1,
1 and 1 nets over the rule: ``net2731`` stayed. Its second round's diode
rounds left ``net2731`` after each of the first four; the trial was ended
at 22:19 UTC, in the fifth. On this top, then, every diode round does not
clear the net either: the change gives the rounds the chance that cleared
run 9's net, at up to about 4 minutes a round, and the lasting fix is a
lower inside ratio at those partition inputs.