Release run 11: ``make signoff`` from a clean checkout of 77f3386
=================================================================

``make signoff THREADS=8`` started at 19:19:06 UTC on a fresh clone of
77f3386 (``/var/cache/kgde-rel11``), with an empty ``build/`` (a link to
``/var/cache/kgde-rel11-build``). 77f3386 carries the five RTL mends of
release 1.1 (``doc/release_1.1.rst``, Function), their testbench cases, and
the partition's clock tree of ``sg13g2_buf_8`` with a second regroup after
the leaf pull and ECO slew repair 10% inside the limit
(``runs/eq_route_7.rst``). Beside the run the machine ran ``make ci`` and
the ``signoff`` runs named below, at 4 threads or fewer.

First invocation
----------------

The partition went to GDS and its abstract in 31.5 minutes (19:19:06 to
19:50:41) and passed. The top's floorplan stage then stopped on its
constraint check::

    u_ring.u_sample_reset_sync.stage1_reg/D
    Error: floorplan.tcl, 17 timing setup is incomplete: 1 items

The synchronizer that tells the ring node that the clk side is in reset
took the raw ``rst_n`` at its first stage, an input that no clock times.
d215846 feeds it from the clk domain's reset synchronizer instead (an
ordinary clk to ``ring_clk`` crossing under the SDC's bound), and the
bench, ``make reset_skew`` and ``make bench_correlators3`` passed again
on it. The steps that needed the top failed at once
(``runs/release_11/first_verdicts.txt``), and the run was stopped.

Second invocation
-----------------

In the same clone, pulled to d215846, with the top's, the checks' and the
verdicts' folders removed, ``make signoff THREADS=8`` ran again from
19:55:49. No input of the partition's stages had changed, so its stages
stood as the first invocation built them (``eq_gds`` passed in 1 s), and
every other step ran afresh. It ended at 22:20:42 UTC, after 8,693 s.
The verdict lines
(``runs/release_11/verdicts.txt``):

=====================  =======  ====================================================
Step                   Verdict  Figure or cause
=====================  =======  ====================================================
``eq_gds``             pass     built by the first invocation, 31.5 min; setup
                                +0.086 ns, hold +0.050 ns at the flow's final stage
``eq_signoff``         pass     SIGNOFF OPEN kgde_eq: 28 passed, open: record (lock
                                read N/A outside the usual checkout)
``eq_antenna``         pass     stricter deck, no marker
``eq_scan``            pass     6 chains, 1,716 flops
``eq_four_state``      pass     8 control outputs, RTL and gate netlist
``outline_eq``         pass     1448.16 x 907.20 um, 1.596:1
``top_gds``            pass     top to GDS, 72 min; setup +0.060 ns, hold +0.054 ns
``top_scan``           pass     31 chains, 9,366 flops
``top_four_state``     pass     15 control outputs, RTL and gate netlist
``outline_top``        pass     2956.32 x 2366.28 um, 1.249:1
``flat_timing``        pass     every mode and corner; least setup +0.060 ns, least
                                hold +0.046 ns
``clock_slew``         pass     worst flat clock pin 0.110 ns at slow
``top_antenna``        pass     stricter deck on the top's GDS, no marker
``top_signoff``        FAIL     SIGNOFF FAIL kgde_top: 27 passed, failed: crossings,
                                open: levels, record
``idle_power``         pass     idle cell power 13.87% of the workload's (15.88 of
                                114.50 mW)
``flat_ir``            pass     worst 0.73% (VSS, top) against 3%
``handoff``            pass     24 files in the manifest at d215846, every SDC
                                read back
=====================  =======  ====================================================

``top_signoff`` failed ``crossings`` on one crossing with no
``[[crossing]]`` entry, the synchronizer of d215846::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset_sync.synced_reg (clk) to u_ring.u_sample_reset_sync.stage1_reg (ring_clk).

92156d8 lists it in ``signoff/kgde_top.toml`` as a synchronizer, and
``signoff run --only crossings`` on this build then passed 12 of 12 items.
No input of the layout changed, so the top was not built again; the full
``signoff`` runs on this build below carry the entry. ``levels`` was open
because the partition's run of the step was OPEN, and ``record`` because
``runs/signoff.csv`` held release 1.0's figures (``signoff/pending``).

Partition
---------

==============  ======  ===========  ==========  ===========================
Stage           Time    Setup (ns)   Hold (ns)   Note
==============  ======  ===========  ==========  ===========================
cts             58 s    -2.580       -1.023      before the tree's repair
post_cts        37 s    +0.022       +0.049
global_route    166 s   -0.161       +0.015      overflow 0
detail_route    932 s   -0.233       -0.020      0 violations
eco_1           280 s   -0.021       +0.046      2 electrical misses
eco_2           246 s   +0.086       +0.050      0 electrical misses
final           22 s    +0.086       +0.050      23,333 cells, 326,093 um2
==============  ======  ===========  ==========  ===========================

The worst port register stood 0.209, 0.212, 0.163 and 0.150 ns off the
mean clock arrival at slow at cts, post_cts, global_route and final, and
within 0.089 ns at fast at final (run 10: 0.266 and 0.158 ns). The ECO's
second round was 0.001 ns better than its estimate, the first 0.109 ns
worse. The tree stage regrouped 13 register clock pins, pulled 6 leaf
buffers to their registers and regrouped 3 more after that. The abstract
states 138 of the 140 port diodes; ``cfg_leak[0]`` and ``tap_data[30]``
join on routing level 4 and stand as bare gates.

By hand on the final partition, ``scripts/stage_slack.tcl`` read the FIR
stage at +0.110 ns (``real_low_s4``; run 10: +0.136) and the SRAM reads at
+0.265 ns at worst, and ``scripts/tree_power.tcl`` on the tree stage read
the free tree at 1.545 mW (237 cells), the delay chain at 0.411 mW (42)
and the gated trees at 5.723 mW (396), at full clock activity (run 10:
2.406, 0.800 and 9.40 mW).

Top
---

==============  ======  ===========  ==========  ===========================
Stage           Time    Setup (ns)   Hold (ns)   Note
==============  ======  ===========  ==========  ===========================
cts             89 s    -3.422       -1.895      before the tree's repair
post_cts        45 s    +0.092       +0.039
global_route    339 s   -0.062       +0.008      overflow 0
detail_route    2454 s  -0.032       -0.067      0 violations
eco_1           672 s   +0.060       +0.053      12 electrical misses
eco_2           477 s   +0.060       +0.054      0 electrical misses
final           32 s    +0.060       +0.054      22,781 cells, 384,564 um2
==============  ======  ===========  ==========  ===========================

The top's port registers stood 0.367 ns off the mean at global route and
0.301 ns at final (run 10: 0.457 and 0.410 ns). Both ECO rounds stood
within 0.005 ns of their estimates. The diode rounds left no signal or
clock net over the antenna rule, and ``signoff``'s antenna check passed.

Flat timing (``runs/release_11/flat_timing.txt``) passed in every mode and
corner, least setup +0.060 ns at slow and least hold +0.046 ns at fast. The
partitions' registers stand 0.087 to 0.108 ns before the top's mean at
slow (``runs/release_11/offsets.txt``), a spread of 0.021 ns.

Idle power
----------

``idle_power`` (``flow/checks_flat.mk``) passed:

============  ===========  ============  ==========  ==========  ==========
Run           internal W   switching W   leakage W   cells W     SRAMs W
============  ===========  ============  ==========  ==========  ==========
idle          1.0568e-02   5.2026e-03    1.0705e-04  1.5878e-02  1.9498e-04
workload      7.5302e-02   3.9086e-02    1.0648e-04  1.1450e-01  8.0129e-02
============  ===========  ============  ==========  ==========  ==========

Idle over workload 13.87% (limit 15%), against 15.03% in run 10 (20.23 of
134.62 mW). Idle fell by 4.35 mW and the workload by 20.12 mW. The
partition's tree of ``sg13g2_buf_8`` is the change that acts on the clock
trees; the power was not measured by part on this build. Flat IR passed at a worst of
0.73% of 1.08 V, on the top's VSS rail (run 10: 1.05%).

Record and release bars
-----------------------

Run in the usual checkout (``/work/main``, its ``build/`` linked to this
run's build), each with an output folder of its own:

* ``signoff run signoff/kgde_eq.toml --record``, beside the top's build:
  it wrote the partition's figures to ``runs/signoff.csv`` (setup
  +0.110 ns, hold +0.039 ns, cell area 326,093 um2, power 52.56 mW) and
  failed ``record`` only because the ``kgde_eq:record`` row of
  ``signoff/pending`` no longer covered a failure
  (``runs/release_11/kgde_eq_record.txt``).
* With that row removed, ``signoff run signoff/kgde_eq.toml --release``,
  into the run's own partition folder so that the top's ``levels`` check
  reads it: SIGNOFF PASS kgde_eq: 30 passed; not applicable: frozen,
  rebuilt, levels, faults (``runs/release_11/kgde_eq_release.txt``).
* ``signoff run signoff/kgde_top.toml --record``, with the crossing entry
  of 92156d8: it wrote 23 top figures to ``runs/signoff.csv`` (setup
  +0.060 ns, hold +0.054 ns, cell area 384,564 um2, power 232.74 mW,
  ``excepted_endpoints`` 6,360), passed ``crossings``, and failed
  ``record`` on the stale ``kgde_top:record`` row and ``levels`` on the
  partition's record run, which had failed in the same way
  (``runs/release_11/kgde_top_record.txt``).
* With the last row removed and ``signoff/pending`` deleted, ``signoff run
  signoff/kgde_top.toml --release``: SIGNOFF PASS kgde_top: 31 passed; not
  applicable: frozen, rebuilt, faults
  (``runs/release_11/kgde_top_release.txt``).

So ``signoff`` passes both levels of this build at the release bars, and
every own check of ``make signoff`` passed. The run's own ``top_signoff``
step stands as FAIL in its verdicts, for the crossing entry that 92156d8
added after it; the layout and every input of it are those of d215846.

What stays open
---------------

* The partitions' clock offsets: -0.108, -0.097, -0.102 and -0.087 ns from
  the top's mean at slow, none within the 0.13 to 0.21 ns once aimed at.
  Flat timing passed.
* The top's port registers at 0.367 ns from the mean at global route,
  inside the 0.5 ns guard.
* The partition's first ECO round was 0.109 ns worse than its estimate.
* ``cfg_leak[0]`` and ``tap_data[30]`` stand as bare gates in the
  abstract.
* The times are not minimum times: ``make ci``, the record and release
  runs and a development partition shared the machine with the run.
