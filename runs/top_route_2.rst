Top to GDS with its clock gates, on the partition of eq_route_4
==============================================================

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
``make idle_power``                     not ended when this was recorded: the idle
                                        window gives 20.1 mW at slow (19.9 mW of
                                        cells, 0.2 mW of SRAMs, 100% of pins
                                        annotated), against 30.6 mW before the
                                        clock gates; the workload window's trace
                                        was still running after 55 minutes
======================================  ===============================================

Flat slack through each port group at slow in ``func`` on the second
budget set, the least over the four placements: rx +4.477, tx +4.745, tap
bus +3.309, pilot reference +3.607, estimates +2.021, configuration and
status +3.766, reset +0.201 and scan +0.581 ns. The least hold slack at fast
is +0.063 ns on ``tx`` of ``u_eq0``. The full table is in
``build/checks/flat/flat_timing.rpt``.

``make flat_ir`` was not run on these layouts: it reads the workload
activity that ``make idle_power`` writes.
