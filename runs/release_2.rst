Release run 2: ``make signoff`` from a clean checkout of 6ac38f5
================================================================

``make signoff`` was run once on a fresh clone of commit 6ac38f5, with an
empty ``build/`` (a link to a new folder), at the pinned 8 threads, on the
15-core machine. The clone stood beside the project's usual checkout, so
``signoff``'s ``lock`` check applied. The continuous-integration run of the
same commit and, later, ``signoff run --release`` and the stricter antenna
deck shared the machine with it, so the times are not minimum times. It
started at 19:04:18 UTC. The run's verdicts are in
``runs/release_2/verdicts.txt``, and short excerpts of its reports are in
``runs/release_2/``.

This is the release run of release 1.0 (``doc/release_1.0.rst``).

Steps
-----

=====================  =======  ====================================================
Step                   Verdict  Figure
=====================  =======  ====================================================
``eq_gds``             pass     partition to GDS and routed abstract, 62 min
``top_gds``            pass     top to GDS on those views, 86 min
``eq_signoff``         pass     SIGNOFF PASS kgde_eq: 30 passed
``top_signoff``        pass     SIGNOFF PASS kgde_top: 31 passed
``eq_scan``            pass     6 chains, 1,707 flops
``top_scan``           pass     31 chains, 9,326 flops
``eq_four_state``      pass     8 control outputs, RTL and gate netlist
``top_four_state``     pass     15 control outputs, RTL and gate netlist
``outline_eq``         pass     1448.16 x 907.20 um, 1.596:1
``outline_top``        pass     2956.32 x 2366.28 um, 1.249:1, 39.84 um channels
``flat_timing``        pass     every mode and corner, least setup +0.051 ns
``clock_slew``         pass     6,868 pins, worst 0.088 ns at slow
``idle_power``         pass     14.44% of the workload's standard-cell power
``flat_ir``            pass     worst 0.91% (VDD, top's grid) against 3%
``handoff``            pass     22 files with their manifest, both budget sets read back
=====================  =======  ====================================================

The run took 15,926 s (4 h 25 min) and ended with all 15 steps passed.
The partition took 62 minutes and the top 86. The three strands after
them took 117 minutes, most of it the idle power run's gate-level
simulation of the workload (its build 21 minutes, the workload's trace
89), and the hand-off, which packs the views as built, 7 seconds.

Partition
---------

The partition was rebuilt byte for byte as in ``runs/eq_route_5.rst`` and
``runs/release_1.rst``: ``detail_route.odb``, ``final.odb``, ``final.v``
and the abstract's slow and fast Liberty have the same SHA-256 in all three
builds. Sign-off (``runs/release_2/kgde_eq_signoff.txt``) passes every
check, ``lock`` and ``record`` among them::

    PASS  slack        setup at slow +0.051195 ns, u_history.forward_s3_reg/Q to u_fir.imag_low_s4[0][48]_reg/D
                       hold at fast +0.057376 ns
    PASS  electrical   worst read pin u_taps.u_t1.u_macro/A_DOUT[27] 44.72 fF (at most 64)
    PASS  ir           0.219% VDD, 0.150% VSS (at most 1.5)
    PASS  drc          3 of 3 items passed, 1220 s
    PASS  lvs          10 of 10 items passed, 445 s
    SIGNOFF PASS kgde_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top
---

The top was built on those views from synthesis. Its stages up to
``detail_route`` gave the same databases as the release run of c4b6df3
(``runs/release_1.rst``), ``global_route.odb`` aside, whose log is the same
line for line but whose file differs. ``detail_route.odb`` has the same
SHA-256. The ECO of c4e8902 then ran as in ``runs/top_route_4.rst``, with
the same figures::

    detail_route  setup -0.016 ns  hold +0.015 ns  violations 0
    eco_1         setup +0.139 ns  hold +0.047 ns  nets 781
    eco_2         setup +0.146 ns  hold +0.049 ns  nets 36
    final         setup +0.146 ns  hold +0.049 ns  cells 23,790  cell area 388,463 um2

The layout pictures ``runs/images/kgde_top_route.png`` and its small copy
in the README were drawn from ``top_route_4``'s GDS. This run's
``final.odb`` and ``final.v`` have the same SHA-256 as that build's.

Sign-off (``runs/release_2/kgde_top_signoff.txt``)::

    PASS  electrical   worst slew scan_out[13] 0.6764 ns (at most 0.75)
    PASS  slack        setup at slow +0.14632 ns, u_estimates.captured_fit[3]_reg/Q to u_fit.sum_i[49]_reg/D
                       hold at fast +0.049279 ns
    PASS  ir           0.163% VDD, 0.161% VSS (at most 1.5)
    PASS  lvs          11 of 11 items passed, 833 s
    PASS  drc          3 of 3 items passed, 2798 s
    PASS  levels       1 of 1 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS kgde_top: 31 passed; not applicable: frozen, rebuilt, faults

Coverage is 98.7% of lines and 97.4% of branches at the top, 99.1% and
98.6% in the partition.

Own checks
----------

Flat timing (``runs/release_2/flat_timing.txt``) passes in both modes at
every corner with the second budget set, with no unannotated driver and no
constraint problem: least setup +0.051 ns (func, slow), least hold
+0.049 ns (fast). The least slack through each port group over the four
placements, at slow in ``func`` (setup) and at fast (hold):

==========================  ==========  ============  ==========  ============
Group                       Setup, ns   Placement     Hold, ns    Placement
==========================  ==========  ============  ==========  ============
rx                          +4.471      ``u_eq1``     +0.324      ``u_eq2``
tx                          +4.730      ``u_eq1``     +0.084      ``u_eq0``
tap bus                     +3.342      ``u_eq3``     +0.386      ``u_eq0``
pilot reference             +3.656      ``u_eq3``     +0.501      ``u_eq2``
estimates                   +2.221      ``u_eq2``     +0.224      ``u_eq1``
configuration and status    +3.717      ``u_eq1``     +0.099      ``u_eq3``
reset                       +0.404      ``u_eq3``     +1.110      ``u_eq2``
scan                        +0.670      ``u_eq1``     +0.362      ``u_eq3``
==========================  ==========  ============  ==========  ============

The partitions' registers stand 0.17 to 0.31 ns before the top's at slow,
0.08 to 0.16 ns at typical and 0.05 to 0.10 ns at fast (the clock offset
column of the same report).

Clock-pin slew under the top's tree passes at every mode and corner on
6,868 pins (worst 0.088 ns at slow against 0.75 ns,
``runs/release_2/clock_slew.txt``). Scan shift passes on the partition's 6
chains (1,707 flops) and the top's 31 chains (9,326 flops). The four-state
run leaves no control output unknown after reset, at either level, in RTL
or gate netlist. Both outlines pass: the top's channels are 39.84 um.

``make signoff`` does not run the floorplan and scan check. After the run,
``make check CHECK_STAGE=detail_place`` ran on this build's placed
databases of both levels, with the databases taken as built (``make -o``):
the top passes 30 items and the partition 26, with ``wide TopMetal2
spacing`` at 0 pairs of lines over 5 um wide closer than 5 um, of the
top's 59 TopMetal2 lines, and every chain through its partition. The same
check on the top's final database fails two items, ``spine height`` (it
reads the utilization from the routed cell area, 99.5%) and ``partition
chains`` (chains 0 to 23). The check is written for a placed level, and the
second failure's cause in the routed database was not traced.

Idle power and flat IR
----------------------

Both steps passed (``runs/release_2/idle_power.txt``,
``runs/release_2/flat_ir.txt``). The activity comes from the bench's
``idle`` and ``workload`` runs on the final netlists, at slow, with the
final SPEF. The windows are 29.08 us and 1,351.52 us long, and 100% of pins
are annotated in both. The window script left 4 empty instance blocks out
of each trace, as it is written to::

    run         internal W  switching W    leakage W      cells W      SRAMs W  annotated
    idle        1.3697e-02   6.0918e-03   1.2437e-04   1.9913e-02   1.9498e-04     100.0%
    workload    9.4068e-02   4.3726e-02   1.2183e-04   1.3792e-01   8.0129e-02     100.0%
    idle over workload: 14.44% (limit 15%)

Flat IR read the workload activity at each placement's scope. Each
partition drew 49.3 to 49.5 mW and the top's own cells 18.3 mW. The worst
drops, against 3% per rail::

    VDD   top          9.88      0.00     9.88    0.91  FILLER_257_3390 (1637.52, 982.80)
    VDD   u_eq0        3.24      4.66     7.90    0.73  u_eq0/FILLER_107_2939 (1431.12, 1863.54)
    VSS   top          8.74      0.00     8.74    0.81  FILLER_252_3365 (1625.52, 963.90)
    VSS   u_eq3        2.79      4.12     6.90    0.64  u_eq3/wire4869 (2580.92, 332.94)

The worst point is in the top's own grid, east of the die centre.

Release bars
------------

After the run's two sign-off steps, ``signoff run --release`` was run on
the same build at each level, the partition first, each with an output
folder of its own (``build/signoff_release``), and both pass
(``runs/release_2/kgde_eq_release.txt``, ``kgde_top_release.txt``)::

    SIGNOFF PASS kgde_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kgde_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells ``signoff`` leaves the kit's extra DRC
rules out (its note says so); the ``make signoff`` runs above ran them, and
passed.

Stricter antenna deck
---------------------

``signoff`` does not run it, and it is not one of the project's checks.
After the run, the stricter copy of the kit's antenna deck that ``signoff
help closing`` gives (it counts no driver that only a higher metal joins)
ran on the release top's GDS with the partitions merged in, in 24 minutes.
It flags six gates, each reported as two polygons, in 56 items over the
Metal2 to TopMetal2 sums (Ant.b), against a ratio of 200. The guide allows
up to 220 to stand; one gate is above that:

==================  =========  ===================================================
Location, um        Ratio      Where
==================  =========  ===================================================
(1832.5, 1353.1)    246.9      input of the top's estimate store ``g_store[1]``
(1188.0, 1315.0)    210.1      input of the estimate store ``g_store[0]``
(1143.1, 1315.0)    203.3      input of the estimate store ``g_store[0]``
(12.3, 977.7)       200.3      ``eq_rx_i[21]_reg``, an ``rx`` input register at the west edge
(961.1, 1287.0)     200.2      ``hold4770``, a hold buffer on ``g_store[0]``'s ``write_data[12]``
(180.5, 187.0)      200.2      inside ``u_eq2``
==================  =========  ===================================================

The places were found by the instance whose outline holds each polygon in
the routed database; the nets were not traced. This is listed as a
weakness of the release: its repair (diodes on those nets, then a new
detailed route and sign-off of both levels) has not been made.

What this run does not show
---------------------------

* ``signoff``'s notes say what its checks left out. The top's antenna
  check had no antenna values for the partition's inputs (the abstract
  carries none). Equivalence and the RTL check compare with ``scan_en``
  and ``scan_mode`` at 0 and leave the scan outputs out; in the partition,
  112 of 6,421 RTL compare points rest on 20,000 random cycles, not on a
  proof. DRC leaves density out. Power activity comes from runs without
  cell delays, so glitch power is left out. ``crossings`` lists
  ``u_eq*.est_sel`` with its reason and did not verify it.
* The top's mutant check passes on its bars, with one survivor,
  ``u_arbiter.held[0]`` stuck at 0, the same as in ``runs/release_1.rst``.
  By a reading of the RTL, not by a proof, ``CORRELATORS`` = 1 never sets
  the queue's holding slot. No test was added for it.
