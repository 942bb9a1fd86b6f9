Development partition: the tree of sg13g2_buf_8 with a second regroup
=====================================================================

``make LEVEL=kgde_eq gds abstract_final`` ran on the flow of 9f78c95 (main
at 0123967 with the partition's tree of ``sg13g2_buf_8``, a second register
regroup after the leaf pull, and ECO slew repair 10% inside the limit),
with an empty ``build/`` (``/var/cache/kgde-dev20``), from 18:01 to 19:04
UTC. Synthesis to global route ran at 4 threads, and the tree stage onward
ran again at 8 threads after the regroup change. Its RTL is 0123967's: the
partition's abort on a cleared enable came later and is not in this build.

Cause
-----

In ``runs/eq_route_6.rst`` the port register ``in_tap_data[14]_reg``
stood 0.250 ns off the mean clock arrival at global route and 0.493 ns at
final. The stage's trace (``scripts/port_clock/trace.tcl`` on that flow's
``global_route.odb``, rebuilt here) shows its leaf net
``clknet_5_5_0_clk_regs`` at 972 um of wire for two registers,
``in_tap_data[0]_reg`` at x = 349 um and ``in_tap_data[14]_reg`` at
x = 1091 um, from a leaf buffer at x = 551 um. The tree stage's log gives
the order: ``regroup`` had run first, then ``pull_leaves`` moved the
sibling leaf ``clkbuf_5_4_0_clk_regs`` from (625, 346) to (1105, 296), 15 um
from the register, and nothing regrouped after that::

    clock leaf: moved clkbuf_5_4_0_clk_regs from (625, 346) to (1105, 296), 2 registers 530 um away

Fix
---

``flow/scripts/cts.tcl`` runs ``::clock_detour::regroup`` once more after
a leaf pull. In this run it moved two registers::

    clock regroup: in_tap_data\[14\]_reg from clkbuf_5_5_0_clk_regs to clkbuf_5_4_0_clk_regs, 560 um nearer
    clock regroup: in_tap_data\[25\]_reg from clkbuf_5_1_0_clk_regs to clkbuf_5_0_0_clk_regs, 520 um nearer

The two slew misses of ``runs/eq_route_6.rst`` (0.778 ns against
0.75 ns, left by four ECO rounds) led to ``ECO_SLEW_MARGIN`` = 10 for the
partition (``flow/config/kgde_eq.mk``). Whether the margin or the changed
routing cleared them was not separated.

Results
-------

=============  ===========  ==========  ==============================
Stage          Setup (ns)   Hold (ns)   Worst port register (slow)
=============  ===========  ==========  ==============================
cts            -2.648       -1.072      0.198 ns (``in_tap_data[15]``)
post_cts       -0.026       +0.043      0.202 ns
global_route   -0.657       +0.021      0.145 ns
detail_route   -0.183       -0.043
eco_1          -0.128       +0.051      10 electrical misses
eco_2          +0.049       +0.051      0 electrical misses
final          +0.049       +0.051      0.219 ns (``in_tap_data[25]``)
=============  ===========  ==========  ==============================

At fast the port registers stood within 0.102 ns of the mean at final
(``runs/eq_route_6.rst``: 0.493 ns slow and 0.190 ns fast). Global route
read -0.657 ns on a path from ``u_history.select_copy[5].forward_copy_s3_reg``
to the FIR stage ``u_fir.real_low_s4[0][48]_reg``, through one wire of about
1.2 ns on the guides. Detailed routing took it to -0.183 ns and the ECO
recovered it. ECO round 1 was 0.171 ns worse routed than its estimate and
left 10 slew misses up to 0.93 ns. Round 2 was 0.027 ns better than its
estimate, with none left. Final: 23,411 cells, 327,383 um2.

Clock cells at the tree stage (``scripts/tree_power.tcl``, full clock
activity, placement parasitics, slow): free tree 1.538 mW (229 cells), delay
chain 0.394 mW (41 cells), gated trees 5.788 mW (401 cells). Candidate run
10's tree of ``sg13g2_buf_16`` read 2.406, 0.800 and 9.40 mW on the same
script.

Sign-off
--------

``signoff run signoff/kgde_eq.toml`` on this build, in its own output folder,
from 19:04 to 19:27 (``runs/eq_route_7_signoff.txt``)::

    SIGNOFF FAIL kgde_eq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``slack`` read setup +0.049 ns and hold +0.051 ns, and ``electrical``,
``antenna``, ``lvs``, ``drc`` and the rest passed. ``record`` failed where the
figures moved from release 1.0's: cell area 327,380 um2 against 339,060,
power 52.558 mW against 59.125, wire 1,286,830 um against 1,313,800.

What stays open
---------------

* The top and its idle power on this partition were not built here. The
  release run that follows builds both.
* The partition of the release run carries the abort on a cleared enable,
  so its figures will differ from these.
