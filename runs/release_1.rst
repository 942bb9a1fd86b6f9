Release run: ``make signoff`` from a clean checkout
====================================================

``make signoff`` was run once on a fresh clone of commit c4b6df3, with an
empty ``build/`` (a link to a new folder), at the pinned 8 threads, on the
15-core machine. Other runs shared the machine, so the times are not
minimum times. It started at 14:10:38 UTC. The run's verdicts are in
``runs/release_1/verdicts.txt``, and short excerpts of its reports are in
``runs/release_1/``.

Steps
-----

=====================  =======  ====================================================
Step                   Verdict  Figure
=====================  =======  ====================================================
``eq_gds``             pass     partition to GDS and routed abstract, 58 min
``top_gds``            pass     top to GDS on those views, 89 min
``eq_signoff``         pass     SIGNOFF PASS kgde_eq: 29 passed
``top_signoff``        FAIL     SIGNOFF FAIL kgde_top: 28 passed; electrical and record failed
``eq_scan``            pass     6 chains, 1,707 flops
``top_scan``           pass     31 chains, 9,326 flops
``eq_four_state``      pass     8 control outputs, RTL and gate netlist
``top_four_state``     pass     15 control outputs, RTL and gate netlist
``outline_eq``         pass     1448.16 x 907.20 um, 1.596:1
``outline_top``        pass     2956.32 x 2366.28 um, 1.249:1, 39.84 um channels
``flat_timing``        pass     every mode and corner, least setup +0.051 ns
``clock_slew``         pass     6,868 pins, worst 0.088 ns at slow
``idle_power``         FAIL     read_saif stopped on the trace (below); 14.44% on rerun
``flat_ir``            FAIL     the same; 0.91% on rerun
``handoff``            pass     22 files with their manifest, both budget sets read back
=====================  =======  ====================================================

The run took 13,635 s (3 h 47 min). The partition took 58 minutes and the top 89. The three strands after them and the hand-off took 81 minutes, most of it the idle power run's gate-level simulation of the workload. The run ended with 12 steps passed and 3 failed.

Partition
---------

The partition was rebuilt byte for byte as in ``runs/eq_route_5.rst``.
``detail_route.odb``, ``eco.odb``, ``final.odb``, ``final.v`` and the
abstract's LEF and slow Liberty have the same SHA-256 in both builds; the
GDS differs only in its time stamp. The ECO kept round 2 (+0.051 ns setup at
slow, +0.057 ns hold at fast, no electrical miss). Sign-off passes every
check:

    SIGNOFF PASS kgde_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable because the clone stood outside the project's
usual checkout. ``signoff run --only lock`` in the usual checkout passes at
both levels on the same files.

Top
---

The top was built on those views from synthesis. Its stages, at slow and
fast::

    global_route  setup +0.015 ns  hold +0.030 ns  overflow 0
    detail_route  setup -0.016 ns  hold +0.015 ns  violations 0
    eco_1         setup +0.105 ns  hold +0.049 ns  electrical misses 8, 115 nets
    eco_2         setup +0.105 ns  hold +0.044 ns  electrical misses 2, 12 nets
    eco_3         setup +0.105 ns  hold +0.051 ns  electrical misses 2, 4 nets
    eco_4         setup +0.105 ns  hold +0.051 ns  electrical misses 2, 0 nets
    final         setup +0.105 ns  hold +0.044 ns  (round 2 kept)

Every round left ``scan_out[3]`` and ``scan_out[0]`` at 0.76 ns of slew at
slow, against 0.75 ns. Each of these output ports is driven by an
``sg13g2_buf_4`` that placement left near the die centre (x = 1484,
y = 903 um), 1.46 mm from the port on the north edge. Timing repair met
those ports by its estimates, but not once they were routed.

``signoff run signoff/kgde_top.toml`` on this top
(``runs/release_1/kgde_top_signoff.txt``)::

    FAIL  electrical   17 of 19 items passed, 137 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst scan_out[3] 0.761 ns (at most 0.75),
              scan_out[0] 0.7594 ns (at most 0.75)
    PASS  drc          3 of 3 items passed, 1973 s
    PASS  lvs          11 of 11 items passed, 750 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kgde_top: run once with --record, and commit it
    SIGNOFF FAIL kgde_top (not signed off): 28 passed; failed: electrical, record

Every other check passed: setup +0.105 ns at slow and hold +0.044 ns at
fast, crossings (24), clocks, IR drop (0.16%), coverage (98.7% of lines,
97.4% of branches), mutants, gate-level simulation and equivalence. The top
had never been run with ``--record``. ``runs/top_route_4.rst`` repairs the
two ports and records the top.

Own checks
----------

Flat timing (``runs/release_1/flat_timing.txt``) passes in both modes at
every corner with the second budget set. There are no unannotated drivers
and no constraint problems. The least slack through each port group over
the four placements, at slow in ``func`` (setup) and at fast (hold), is:

==========================  ==========  ============  ==========  ============
Group                       Setup, ns   Placement     Hold, ns    Placement
==========================  ==========  ============  ==========  ============
rx                          +4.471      ``u_eq1``     +0.324      ``u_eq2``
tx                          +4.730      ``u_eq1``     +0.082      ``u_eq0``
tap bus                     +3.342      ``u_eq3``     +0.387      ``u_eq2``
pilot reference             +3.656      ``u_eq3``     +0.500      ``u_eq2``
estimates                   +1.918      ``u_eq1``     +0.224      ``u_eq1``
configuration and status    +3.700      ``u_eq1``     +0.099      ``u_eq3``
reset                       +0.114      ``u_eq3``     +1.107      ``u_eq2``
scan                        +0.677      ``u_eq0``     +0.362      ``u_eq3``
==========================  ==========  ============  ==========  ============

The partitions' registers stand 0.17 to 0.31 ns before the top's at slow,
0.08 to 0.16 ns at typical and 0.05 to 0.10 ns at fast (the clock offset
column of the same report).

Clock-pin slew under the top's tree passes at every mode and corner, on
6,868 pins (worst 0.088 ns at slow against 0.75 ns,
``runs/release_1/clock_slew.txt``). Scan shift passes on the partition's 6
chains (1,707 flops) and the top's 31 chains (9,326 flops). The four-state
run leaves no control output unknown after reset, at either level, in RTL
or gate netlist. Both outlines pass: the partition is at 58.5% with its
macros, and the top's channels are 39.84 um.

Idle power and flat IR
----------------------

Both steps failed in the run, and neither on its figure. The simulator's
SAIF traces held five empty instance blocks, ``(INSTANCE $unnamedudp2 )``,
inside flop models, and the window script copied them through. OpenSTA's
``read_saif`` then stopped at the first one (STA-0169, ``idle.saif`` line
368,121, and ``workload.saif`` at the same line for the flat IR).
``top_route_2``'s traces had none. Commit 2383019 makes
``scripts/flat/saif_window.py`` leave instances with no nets out, and say
how many.

The two steps were then run again in the same build folder, with that one
script copied into the clone, and nothing else changed. The simulations
and traces were not run again. Each window left out 5 empty instances, and
no net line changed. ``make LEVEL=kgde_top idle_power``::

    run         internal W  switching W    leakage W      cells W      SRAMs W  annotated
    idle        1.3697e-02   6.0953e-03   1.2422e-04   1.9917e-02   1.9498e-04     100.0%
    workload    9.4061e-02   4.3742e-02   1.2169e-04   1.3792e-01   8.0129e-02     100.0%
    idle over workload: 14.44% (limit 15%)
    PASS

The activity comes from the bench's ``idle`` and ``workload`` runs on the
final netlists, at slow, with the final SPEF. The windows are 29.08 us and
1,351.52 us long, and 100% of pins are annotated in both.

``make LEVEL=kgde_top flat_ir`` then read that workload activity at each
placement's scope (``runs/release_1/flat_ir.txt``). Each partition drew
49.5 mW and the top's own cells 18.3 mW. The worst drops against 3% per
rail::

    VDD   top          9.87      0.00     9.87    0.91  FILLER_257_3390 (1637.52, 982.80)
    VDD   u_eq0        3.24      4.66     7.90    0.73  u_eq0/FILLER_107_2939 (1431.12, 1863.54)
    VSS   top          8.73      0.00     8.73    0.81  FILLER_252_3365 (1625.52, 963.90)
    VSS   u_eq3        2.79      4.12     6.90    0.64  u_eq3/wire4869 (2580.92, 332.94)
    pass  flat IR drop

The worst point is in the top's own grid, east of the die centre, at 0.91%
on VDD.

What this run does not show
---------------------------

* The top's fix (c4e8902) came after this run. It was run on this run's
  routed top, in stages (``runs/top_route_4.rst``), and not in a clean
  ``make signoff``.
* The top's mutant check passes (its bars allow it), but this draw on the
  new netlist has one survivor: ``rtl/kgde_top_arbiter.v:82``,
  ``u_arbiter.held[0]`` stuck at 0. That register is the arbiter queue's
  holding slot. It is used only when one dwell queues two bins into a full
  queue, which needs ``CORRELATORS`` above 1 (``runs/bench_2.rst``,
  coverage). No test was added for it here, and it stays listed.
* The steps' times include sharing the machine with the stage runs of
  ``eq_route_5`` and ``top_route_3``.
