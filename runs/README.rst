Runs
====

Each row is a run that decided something. Figures are at the slow corner
(1.08 V, 125 C) in mode ``func`` unless a column says otherwise; setup and
hold before the clock tree are with ideal clocks and estimated wires. Area is
the standard-cell area without macros. A record of each run is in the file
named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``correlators.rst``
     - both
     - synthesis at CORRELATORS 1, 2, 3
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 243,063 (partition at 1)
   * - ``eq_place_1.rst``
     - kgde_eq
     - detailed placement
     - -0.286
     - -1.297
     - -0.480 (ideal clock)
     - none
     - none
     - 270,028
   * - ``eq_route_1.rst``
     - kgde_eq
     - clock tree; global route stopped
     - -0.008 (after tree)
     - -0.008
     - +0.041 (fast)
     - 6,976 (not converged)
     - not reached
     - 328,827
   * - ``top_place_1.rst``
     - kgde_top
     - detailed placement
     - -0.043
     - -0.124
     - -0.522 (ideal clock)
     - none
     - none
     - see record
   * - ``eq_route_2.rst``
     - kgde_eq
     - detailed route, 0 violations
     - -0.534 (extracted)
     - -7.549
     - -0.088 (fast)
     - 0
     - 0
     - see record
   * - ``bench_1.rst``
     - both
     - RTL testbench and mutants
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``bench_2.rst``
     - both
     - RTL testbench, mutants and coverage after the ring fixes
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``eq_route_3.rst``
     - kgde_eq
     - GDS and routed abstract
     - +0.095 (flow), -0.238 (sign-off)
     - 0.000 (flow), -0.677 (sign-off)
     - +0.050 (fast)
     - 0
     - 0 (sign-off drc)
     - 342,795
   * - ``top_route_1.rst``
     - kgde_top
     - GDS with the partitions merged
     - +0.137 (flow), -0.180 (sign-off)
     - 0.000 (flow), -1.515 (sign-off)
     - +0.050 (fast)
     - 0
     - see ``signoff_1.rst``
     - 373,966
   * - ``bench_3.rst``
     - both
     - RTL testbench with the reset and ring-edge cases
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``idle_gating.rst``
     - kgde_top
     - RTL clock gates for idle power, synthesis and a tree trial
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - ``rebudget/budgets.rst``
     - kgde_eq
     - second port budget set from the first flat run
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``eq_route_4.rst``
     - kgde_eq
     - GDS and routed abstract at the corner capacitance
     - -0.012 (flow and sign-off)
     - -0.012
     - +0.053 (fast)
     - 0
     - 0 (sign-off drc)
     - 353,400
   * - ``top_route_2.rst``
     - kgde_top
     - GDS with the partitions merged, clock gates
     - +0.097 (flow and sign-off)
     - 0.000
     - +0.046 (fast)
     - 0
     - see ``top_route_2.rst``
     - 387,291
   * - ``flat_ir_2.rst``
     - both
     - flat IR drop at the workload activity, first pass layouts
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``eq_route_5.rst``
     - kgde_eq
     - ECO again from ``eq_route_4``'s routed database: best round, rows at the read pins
     - +0.051 (flow and sign-off)
     - 0.000
     - +0.057 (fast)
     - 0
     - 0 (sign-off drc)
     - 353,471
   * - ``release_1.rst``
     - both
     - ``make signoff`` from a clean checkout of c4b6df3
     - partition +0.051, top +0.105 (sign-off)
     - 0.000
     - partition +0.057, top +0.044 (fast)
     - 0
     - 0 (sign-off drc, both levels)
     - 353,471 and 387,282
   * - ``top_route_4.rst``
     - kgde_top
     - ECO with slew margins and port buffers on the release run's top
     - +0.146 (flow and sign-off)
     - 0.000
     - +0.049 (fast)
     - 0
     - see ``top_route_4.rst``
     - 388,463
   * - ``release_2.rst``
     - both
     - ``make signoff`` from a clean checkout of 6ac38f5 (release 1.0)
     - partition +0.051, top +0.146 (sign-off)
     - 0.000
     - partition +0.057, top +0.049 (fast)
     - 0
     - 0 (sign-off drc, both levels)
     - 353,471 and 388,463
   * - ``antenna_trace.rst``
     - both
     - stricter antenna deck's six gates of release 1.0 traced to their nets
     - not timed
     - not timed
     - not timed
     - none
     - none
     - see record
   * - ``held_proof.rst``
     - kgde_top
     - k-induction proof of the fit queue's holding slot
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - ``floorplan_check_final.rst``
     - both
     - floorplan and scan check on the routed databases of release 1.0 and run 3
     - not timed
     - not timed
     - not timed
     - none
     - none
     - see record
   * - ``release_3.rst``
     - both
     - ``make signoff`` from a clean checkout of e0c6223, stopped after the top's GDS
     - partition +0.046 (sign-off), top +0.107 (flow and sign-off)
     - 0.000
     - partition +0.061, top +0.051; flat -0.026 (fast)
     - 0
     - partition 0 (sign-off drc); top not run
     - 352,108 and 382,971
   * - ``antenna_top_trace.rst``
     - top
     - the 17 stricter-deck markers of run 3's merged GDS traced net by net
     - not timed
     - not timed
     - not timed
     - none
     - 17 gates above 200 (stricter deck)
     - none
   * - ``clock_offsets.rst``
     - top
     - partition clock offsets of release 1.0 and run 3, final and tree databases
     - not timed
     - not timed
     - not timed
     - none
     - none
     - none
   * - ``release_4.rst``
     - both
     - ``make signoff`` of 1058e56 to the partition's GDS; the top by hand on it
     - partition -0.059 (flow), top +0.154 (flow), +0.154 (sign-off, part)
     - partition -0.088
     - partition +0.050, top +0.051; flat +0.039 (fast)
     - 0
     - not run
     - 351,511 and 383,827
   * - ``eq_setup_trace.rst``
     - kgde_eq
     - trace of run 4's setup path and of its detailed-route miss
     - -0.059 (final), -0.876 (detailed route)
     - -0.088
     - not timed
     - 0
     - not run
     - 351,511
   * - ``top_clock_pins.rst``
     - kgde_top
     - clock-pin slew of run 4's top by stage, and a tree trial
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 383,827
   * - ``release_5.rst``
     - both
     - partition of 700572b's flow to GDS, its global and detailed route and ECO by hand; top of 11b7d73 on run 4's partition
     - partition +0.052 (flow), top +0.149 (flow and sign-off, part)
     - 0.000
     - partition +0.074, top +0.051; flat +0.050 (fast)
     - 0
     - partition clean (sign-off); top not run
     - 349,283 and 385,219
   * - ``port_clock_trace.rst``
     - kgde_eq
     - fd095ba by make to global route (guard raised to keep it), run 5's final partition, and a trial of c7aebce's tree repair to global route
     - -0.692 (fd095ba), -0.246 (trial), both at global route
     - -5.874, -1.477
     - -0.105, -0.075 (fast)
     - 0
     - not reached
     - 346,068 and 336,617
   * - ``release_6.rst``
     - kgde_eq
     - ``make signoff`` of c7aebce: partition through the ECO, final stopped on the port-register guard (0.653 ns)
     - +0.062 (last ECO round)
     - 0.000
     - +0.055 (fast)
     - 0
     - 0 router violations; not signed off
     - 339,944
   * - ``release_7.rst``
     - kgde_eq
     - ``make signoff`` of d824b13: partition to detailed route, stopped on two clock nets over the antenna rule
     - -0.283 (global route)
     - -1.169
     - -0.107 (fast)
     - 0
     - not reached
     - 336,468
   * - ``release_8.rst``
     - both
     - ``make signoff`` of 4f48525: partition signed off (final equal to 5fe8982's development build); top stopped in detailed routing, two clock nets over the antenna rule
     - partition +0.077; top -0.026 (global route)
     - 0.000; -0.050
     - +0.051 and -0.018 (fast)
     - 0
     - partition clean (sign-off); top not reached
     - 339,055 and 382,042
   * - ``release_9.rst``
     - both
     - ``make signoff`` of 0e09c44: partition signed off again (as run 8); top to GDS, sign-off OPEN on record only, flat timing and the top's stricter deck passed; ended in idle power (about 7 hours needed)
     - partition +0.077; top +0.116
     - 0.000; 0.000
     - +0.051 and +0.049 (fast)
     - 0
     - clean at both levels (sign-off; top SIGNOFF OPEN on record only)
     - 339,055 and 385,279
   * - ``power_sim_speed.rst``
     - both
     - idle power simulation on run 9's netlists, by hand: build jobs, simulator threads and compiler level
     - not timed
     - not timed
     - not timed
     - none
     - none
     - not measured
   * - ``top_route_5.rst``
     - top
     - development top of a9b5973 by ``make`` at 8 threads on run 9's partition: tree to GDS in 124 minutes, two ECO rounds; checks after the GDS by hand: flat timing, scan, stricter deck and idle power (14.93%) passed, sign-off failed ``antenna`` on one partition-input net
     - +0.113
     - 0.000
     - +0.049 (fast)
     - 0
     - router 0; sign-off antenna FAIL (571.05 against 200); stricter deck clean
     - 384,758
   * - ``release_10.rst``
     - both
     - ``make signoff`` of 90ab5db (port diodes reserved by their pins) from a clean checkout, in 3 h 43 min: 16 of 17 steps passed, sign-off antenna passed at both levels, ``--release`` passed on both levels of its build; ``idle_power`` failed at 15.03% against 15%
     - partition +0.012; top +0.166
     - 0.000; 0.000
     - +0.052 and +0.050 (fast)
     - 0
     - clean at both levels (sign-off antenna, stricter deck)
     - 338,039 and 384,751
   * - ``eq_route_6.rst``
     - partition
     - development partition of 9918084 (tree of ``sg13g2_buf_8``) by ``make`` at 8 threads: four ECO rounds; sign-off FAIL on two slew pins (0.778 against 0.75 ns) and moved figures (power 52.7 mW against 59.1); port register 0.493 ns off the mean at final; setting taken back
     - +0.106
     - 0.000
     - +0.050 (fast)
     - 0
     - clean (sign-off antenna)
     - 326,559
   * - ``eq_route_7.rst``
     - partition
     - development partition of 9f78c95 (tree of ``sg13g2_buf_8``, second regroup after the leaf pull, ECO slew margin 10%): two ECO rounds; sign-off FAIL on moved figures only (power 52.6 mW against 59.1); port register 0.219 ns off the mean at final
     - +0.049
     - 0.000
     - +0.051 (fast)
     - 0
     - clean (sign-off drc and antenna)
     - 327,383
   * - ``release_11.rst``
     - both
     - release run of release 1.1: ``make signoff`` of 77f3386 from a clean checkout, then again in the same clone at d215846 after the top's floorplan stopped on an unconstrained synchronizer input; every step passed but the top's sign-off (a missing ``[[crossing]]`` entry, added in 92156d8); ``--release`` SIGNOFF PASS on both levels of its build; idle power 13.87%
     - partition +0.086; top +0.060
     - 0.000; 0.000
     - +0.050 and +0.054 (fast)
     - 0
     - clean at both levels (sign-off drc and antenna, stricter deck)
     - 326,093 and 384,564
