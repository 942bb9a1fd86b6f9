Release 1.0
===========

Release 1.0 of Kyoto-GDE is the design and flow of commit 6ac38f5. The
commits after it add only run records and documents: no RTL, testbench,
constraint, flow script, configuration or sign-off file changes.

It was signed off by one ``make signoff`` run on a fresh clone of 6ac38f5,
with an empty ``build/``, at the pinned 8 threads (``runs/release_2.rst``,
excerpts in ``runs/release_2/``). Every step of that run passed, and
``signoff run --release`` on its build then passed at both levels:

=====================  =============================================================
Step                   Result
=====================  =============================================================
``kgde_eq``            SIGNOFF PASS, 30 checks
``kgde_top``           SIGNOFF PASS, 31 checks
flat timing            every mode and corner passes with the second budget set
flat IR drop           worst 0.91% (VDD, in the top's grid) against 3% per rail
idle power             14.44% of the workload's standard-cell power, against 15%
scan shift             6 chains (1,707 flops) and 31 chains (9,326 flops)
four-state run         no control output unknown after reset, RTL and gate netlist
clock-pin slew         6,868 pins, worst 0.088 ns at slow against 0.75 ns
outline                partition 1.596:1, top 1.249:1 with 39.84 um channels
hand-off               22 files with their manifest, both budget sets read back
floorplan check        both placed levels, TopMetal2 spacing among its items (run after)
=====================  =============================================================

What is delivered
-----------------

* The RTL (``rtl/``), frozen at 4c10554 and changed once after it for idle
  power (``runs/idle_gating.rst``), with ``CORRELATORS`` = 1.
* The testbench (``tb/``, ``tests/cases``) and the reference model
  (``model/``).
* The constraints of both levels in the ``func`` and ``shift`` modes, the
  partition's in both budget sets (``sdc/``).
* The Yosys and OpenROAD flow, driven by ``make`` (``Makefile``, ``flow/``),
  and the project's own checks (``scripts/``).
* The sign-off configuration of both levels (``signoff/``) and the recorded
  figures (``runs/signoff.csv``).
* The hand-off views, which ``make handoff`` builds from a clean checkout:
  the top GDS with its four partitions merged in, the partition's GDS, LEF
  and Liberty at three corners, both final netlists, SPEF at three corners
  and the SDC of each mode, with a manifest of sizes and SHA-256 sums.
* The specification, interface, integration notes and design review
  (``doc/``).

Figures
-------

The README's table gives every target against its measured figure, each
with the run that made it. The main figures of the release run:

* ``clk`` at 7.27 ns, slow corner, 5% OCV, 220 ps uncertainty: setup
  +0.051 ns in the partition and +0.146 ns at the top; hold at fast
  +0.057 ns and +0.049 ns.
* Flat timing of the top with its four partitions: least setup +0.051 ns
  (func, slow), least hold +0.049 ns (fast). The least port-group setup slack
  is +0.404 ns (reset release, ``u_eq3``) and the least port-group hold
  slack +0.084 ns (tx, ``u_eq0``).
* Latency 8 cycles from every ``rx`` port to its ``tx`` port, spread 0
  (``runs/bench_3.rst``).

Known limits and weaknesses
---------------------------

* The mutant draws leave survivors that the bars allow: six in the partition
  (``runs/bench_2.rst``, ``runs/bench_3.rst``) and one at the top,
  ``u_arbiter.held[0]`` stuck at 0. That register is the fit queue's
  holding slot. By a reading of the RTL, not by a proof: with
  ``CORRELATORS`` = 1 each dwell queues at most one bin per port, and the
  sweep starts a dwell only when no port of it has a full queue, so the
  slot is never set from the top's inputs. No test reaches it, and none was
  added.
* The stricter copy of the kit's antenna deck, which ``signoff`` does not
  run, flags six gates of the release top's GDS at ratios of 200.2 to
  246.9 against 200, four of them at the top's estimate stores. The one at
  246.9, an input of ``g_store[1]``, is above the 220 that may stand. The
  kit's deck as ``signoff`` runs it passes. No repair was made
  (``runs/release_2.rst``, Stricter antenna deck).
* The partition's SDC sources ``/opt/signoff/sdc.tcl``, which the sign-off
  tool installs, for ``at_mean_arrival`` (integration notes, Physical
  hand-off).
* The floorplan check's 40 um channel rule runs in ``make selftest
  LEVEL=kgde_top``, not in CI, since it needs the routed partition's
  abstract.
