Testbench and mutants, first passing run
========================================

``signoff run signoff/kgde_top.toml --only design,bench`` and the same for
``signoff/kgde_eq.toml`` (the partition is tested inside the top's bench, as
``dut.u_eq0`` to ``dut.u_eq3``), on the RTL with ``CORRELATORS`` = 1. All
nine runs pass at both levels, with about 8 s of simulation in all::

    PASS  bench        13 of 13 items passed
    figures: bench_port_samples_per_cycle=1 bench_latency_cycles=8
             bench_latency_spread_cycles=0 bench_fit_cycles_per_bin=64
             bench_fit_wait_max=2

The first mutant run failed before drawing any mutant, because the RTL as
Yosys reads it did not pass the bench::

    BENCH FAIL workload: cycle 6851: dwell 0 of sweep 0 started for ports
    0101, expected 1111

Two register writes at a computed slice position
(``shadow_port[20*write_address[1:0] +: 20]`` in the ring node and
``slots[7*tail +: 7]`` in the arbiter) come back from Yosys as slices that
start below bit 0. Verilator drops the in-range bits of such a slice, so the
configuration of ports 1 and 3 was lost. Both writes are now case statements
onto fixed slices. Yosys's equivalence check proved each module unchanged.

==========================  ============================  ==================
Check                       Before                        After
==========================  ============================  ==================
top mutants                 error, baseline fails         PASS, 328 s
partition mutants           bench did not build (1P RAM)  PASS, 136 s
==========================  ============================  ==================

Survivors that the bars allow but that still want a better test:

* top: ``rtl/kgde_eq.v:116`` (``u_taps.busy`` inverted in the root gate's
  enable) and ``rtl/kgde_eq_correlator.v:108`` (``arming`` inverted in
  ``dwell_log``);
* partition: ``rtl/kgde_eq_history.v:50`` (bit 17 of the zero fill),
  ``rtl/kgde_eq_taps.v:171`` and ``:170`` (pending-swap update),
  ``rtl/kgde_eq_taps.v:153`` (``update_s5`` not reset),
  ``rtl/kgde_eq_correlator.v:211`` (saturation of ``est_i`` never taken),
  ``rtl/kgde_eq.v:65`` (``in_enable`` not reset),
  ``rtl/kgde_eq_history.v:82`` (``valid_s2`` stuck at 1) and
  ``rtl/kgde_eq.v:116`` (root gate enable stuck at 1, a power-only change).

Coverage, gate-level simulation and the other sign-off checks were not run.

Weaknesses of the bench that are known and not yet mended:

* R3 is checked write by write against the step rule in ``+test=workload``,
  and a tap reaches its fit exactly there only at leak 0 and for small steps.
  Convergence at every leak from 0 to 15 is shown by the reference model
  (``model/test_model.py``), not yet by the bench.
* Some timings are checked within windows rather than at one cycle:
  acceptance after reset (cycles 256 to 271), ``fit_queued`` within 128
  cycles of its estimate, ``pilot_on`` falling up to 64 cycles after the last
  estimate, the exact timeout cycle, and configuration loads for about 80
  cycles after a ring write.
* Never exercised: a full fit queue delaying a dwell (unreachable at
  ``CORRELATORS`` = 1), the dropped bit of ``PORT_STS`` clearing at the next
  sweep, the frame-error counter's wrap, scan shift, and the ordering of
  several correlators' estimates (run only in local copies at 2 and 3).
* A wrong LSB of h1 or h2 changes the FIR output in about 6% of samples, so
  such a fit error is caught only over many samples.
