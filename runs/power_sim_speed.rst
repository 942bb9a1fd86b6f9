Power simulation: build jobs, threads and compiler level
========================================================

The idle power step (``make idle_power``) builds a gate-level simulation
of the testbench on the final netlists and traces four runs: the idle and
workload windows, each to its start and to its end. In release run 2 the
build took 21 minutes and the workload's trace to its end 89 minutes
(``$finish`` at 1 ms, 5,343 s of wall time), the longest strand after the
top's GDS (``runs/release_2.rst``). These trials, run by hand on candidate
run 9's final netlists (``/var/cache/kgde-release9-build``) with the
command of ``flow/checks_flat.mk``, asked whether the build or the trace
can be made shorter. Each trace below ran the workload with
``+window_cycles=8000``, which ends it 8,000 cycles into its window
(108.5 us), so that the three builds could be compared in minutes.

=========================  ==========  =====================  =========================
Build                      Build time  Workload to 108.5 us   Idle to its start (17 us)
=========================  ==========  =====================  =========================
as in run 9: ``-Os``,      1,059 s     211 s (1 thread)       22 s (in run 9, beside
1 thread, 3 jobs           (in run 9)                         other runs)
``--threads 4``, 6 jobs    629 s       282 s (4 threads)      33 s
``-O2`` (``OPT_FAST``),    465 s       336 s (1 thread)       30 s
12 jobs
=========================  ==========  =====================  =========================

The two threaded and ``-O2`` traces ran side by side with the other trace
of their build, on an otherwise idle machine; the reference trace ran
beside the threaded build's compile (6 jobs). Neither the simulator's threads
nor the compiler's ``-O2`` made the trace faster; both made it slower. The
trace therefore stays as it was, one thread at ``-Os``, and the only
change is the build's number of jobs: ``POWER_BUILD_JOBS`` (8), in place
of the 3 of ``FLAT_JOBS``. The first build at 8 jobs, on the development
top of ``runs/top_route_5.rst`` beside the top's sign-off, the stricter
deck and the flat timing sessions, took 1,073 s (its compile 801 s), as
long as run 9's at 3 jobs: on a loaded machine the jobs gained nothing.
Its workload trace to the window's end took 4,145 s (run 2: 5,343 s), and
the strand from the build to the idle power verdict 89 minutes.

Not tried: a cap on the workload's window (``POWER_WINDOW_CYCLES``),
which would change the idle power figure's reference, and any other
simulator.
