Top to GDS with its clock gates, on the partition of eq_route_4
===============================================================

This run took the top from synthesis to GDS (``make gds LEVEL=kgde_top``,
8 threads) on the routed views of ``eq_route_4``, with the four partitions'
GDS merged in. Against ``top_route_1`` it carries the clock gates of
``runs/idle_gating.rst`` (15 gates in the synthesized netlist, 1,249
free-running registers down to 43), the corner capacitance of the flow,
the ECO rounds, and a buffer at each estimate store's read pin (128).

Flow
----

==============  =========  =========  ========  ==========  ====================
Stage           Setup, ns  Hold, ns   Cells     Area, um2   Note
==============  =========  =========  ========  ==========  ====================
post_cts        +0.062     +0.042     22,408    378,246
global_route    +0.028     +0.018     23,638    386,275     0 overflow
detail_route    -0.069     -0.001     23,678    386,493     0 violations, 2,206 s
eco round 1     +0.097     +0.047     23,717    387,151     21 electrical misses
eco round 2     +0.097     +0.046     23,725    387,291     0 electrical misses
final           +0.097     +0.046     23,725    387,291
==============  =========  =========  ========  ==========  ====================

The first ECO round buffered nine clock pins on four tree nets that were
slower than 0.15 ns at slow, and the second cleared the slew on the
``scan_en`` fanout that the first left at 1.13 ns. The layout streamed with
0 errors (341 cells).

Partition clock offsets
-----------------------

The top's tree drives each partition pin early by the partition's
insertion delay, which its timing view gives (2.067 to 2.550 ns at slow,
0.933 to 1.188 ns at fast). The partitions' registers then stand before
the top's registers by the mean offsets below (``report_block_offsets``
after the tree):

=========  ==========  ==========
Partition  Slow, ns    Fast, ns
=========  ==========  ==========
u_eq0      -0.187      -0.059
u_eq1      -0.187      -0.014
u_eq2      -0.212      -0.020
u_eq3      -0.159      +0.006
=========  ==========  ==========

The worst port register of the top stands 0.321 ns after the mean arrival
at slow (``tx3_valid_reg``).

Sign-off
--------

``signoff run signoff/kgde_top.toml`` ran every check but ``drc`` and
``record`` in one run (``build/signoff_2/kgde_top``), and ``drc`` in a run of
its own. The first gives ``SIGNOFF FAIL kgde_top (not signed off): 25
passed; failed: lvs, slack, electrical; open: levels``. The three failures
are pending rows from ``top_route_1`` under which nothing fails any more::

    fail pending/*: nothing fails under the pending row kgde_top:slack: remove the row
    fail pending/*: nothing fails under the pending row kgde_top:electrical: remove the row
    fail pending/*: nothing fails under the pending row kgde_top:lvs: remove the row

With the rows removed, ``--only slack,electrical`` passes (39 and 19
items). Setup at slow is +0.097 ns and hold at fast +0.046 ns, as the flow
read them. LVS passes, with the partition taken as a black box that its own
run passed. ``levels`` stays open because the partition is SIGNOFF OPEN
(``runs/eq_route_4.rst``). Crossings (24 items, with the ring node's flops
renamed by the gated synthesis), equivalence, gate-level simulation,
coverage (98.7% of lines, 97.4% of branches), mutants (100%), the grid and
IR drop (0.16%) pass.

The DRC run (``build/signoff_2/kgde_top_drc``) took 1,802 s on the merged
GDS, with the partitions taken as black boxes that their own run passed,
and found nothing; it failed only on the first pass's pending row::

    FAIL  drc          3 of 4 items passed, 1802 s
            fail pending/*: nothing fails under the pending row kgde_top:drc: remove the row
            note: density was not checked

The first pass's DRC of the top had not ended in 90 minutes. Why this run
took a third of that was not established; it ran with fewer other jobs on
the machine. The extra-rule parts of the first pass's layout, run later at
a low priority, ended with 0 errors where they finished. A second run of every check but DRC, into
``build/signoff_3/kgde_top`` with the rows removed, passed 27 checks; it had
no partition run beside it, so its LVS could not find the partition's
report and stopped on that, which the run above does not.

Own checks
----------

======================================  ===============================================
Check                                   Result
======================================  ===============================================
``make flat_timing``                    fails only on the partition's own endpoint:
                                        setup -0.012 ns at slow in ``func`` at each of
                                        the four placements; hold +0.009 ns at fast;
                                        every port group passes at every placement
``make clock_slew``                     pass, worst 0.097 ns at slow on 6,868 pins
``make scan_shift``                     pass, 31 chains, 9,326 flops
``make four_state``                     pass, RTL and final netlist
``make outline``                        pass, 39.84 um channels
``make handoff HANDOFF_BUILD=no``       pass, 22 files, both budget sets read back
``make idle_power``                     pass, 14.45% (limit 15%): idle cells 19.9 mW,
                                        workload cells 137.9 mW, at slow, 100% of
                                        pins annotated in both windows; finished
                                        in a later session (below)
``make flat_ir``                        pass, 0.85% VDD and 0.81% VSS (limit 3%);
                                        finished in a later session (below)
======================================  ===============================================

Flat slack through each port group at slow in ``func`` on the second
budget set, the least over the four placements: rx +4.477, tx +4.745, tap
bus +3.309, pilot reference +3.607, estimates +2.021, configuration and
status +3.766, reset +0.201 and scan +0.581 ns. The least hold slack at fast
is +0.063 ns on ``tx`` of ``u_eq0``. The full table is in
``build/checks/flat/flat_timing.rpt``.

Idle power and flat IR
----------------------

The workload window's trace did not end before the session stopped. In the
next session ``make LEVEL=kgde_top idle_power`` was run again on the same
layouts and simulation build. The empty trace that the stop had left was
removed first. The workload's end trace took 3,314 s::

    run         internal W  switching W    leakage W      cells W      SRAMs W  annotated
    idle        1.3672e-02   6.1268e-03   1.2419e-04   1.9923e-02   1.9498e-04     100.0%
    workload    9.4026e-02   4.3754e-02   1.2166e-04   1.3790e-01   8.0129e-02     100.0%
    idle over workload: 14.45% (limit 15%)
    PASS

``make LEVEL=kgde_top flat_ir`` then read that workload activity. The
partitions drew 49.3 to 49.5 mW and the top's own cells 18.3 mW::

    VDD   top          9.18      0.00     9.18    0.85  FILLER_257_3390 (1637.52, 982.80)
    VDD   u_eq2        3.20      4.66     7.86    0.73  u_eq2/FILLER_107_2939 (1431.12, 502.74)
    VSS   top          8.70      0.00     8.70    0.81  FILLER_250_6113 (2945.28, 956.34)
    VSS   u_eq3        2.79      4.17     6.96    0.64  u_eq3/wire4869 (2580.92, 332.94)
    pass  flat IR drop

The worst flat drop is in the top's own grid, 0.85% of 1.08 V on VDD,
against 3%.
