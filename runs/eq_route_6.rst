Development partition of 9918084: a clock tree of sg13g2_buf_8
==============================================================

``make LEVEL=kgde_eq THREADS=8 gds abstract_final`` ran on a fresh clone
of commit 9918084 (``/var/cache/kgde-dev14``), with an empty ``build/``
(``/var/cache/kgde-dev14-build``), from 02:27 to 03:34 UTC, beside CI and
at most 4 other threads. 9918084 gives the partition's tree stage
``-buf_list sg13g2_buf_8`` (``flow/config/kgde_eq.mk``), since in candidate
run 10 the builder's tree of ``sg13g2_buf_16`` gave about half the top's
idle power (``runs/release_10.rst``, Idle power). Every other input is
run 10's.

Stages
------

==============  ======  ===========  ==========  ===========================
Stage           Time    Setup (ns)   Hold (ns)   Note
==============  ======  ===========  ==========  ===========================
cts             64 s    -2.648       -1.072      before the tree's repair
post_cts        41 s    -0.026       +0.043      321,189 um2 (run 10: 333,322)
global_route    268 s   -0.146       -0.003      overflow 0
detail_route    1589 s  +0.113       -0.043      0 violations
eco_1           614 s   +0.110       +0.006      11 electrical misses
eco_2           333 s   +0.106       +0.050      2 electrical misses
eco_3           444 s   +0.106       +0.050      2 electrical misses
eco_4           276 s   +0.106       +0.050      2 electrical misses
final           25 s    +0.106       +0.050      23,366 cells, 326,559 um2
==============  ======  ===========  ==========  ===========================

Run 10's partition: +0.012 and +0.052 ns at final after two ECO rounds,
23,323 cells, 338,039 um2. The ECO here ran all four rounds, since two
max-slew misses stayed: ``_27783_/Y`` and ``wire3156/A``, 0.78 ns against
0.75 ns (``eco_2.log``), and it kept round 2. The four rounds' routed
setup stood within 0.005 ns of their estimates.

**Antennas.** The detailed route's two diode rounds left no signal net
over the rule and no clock net over it, with a tree whose input gates
are half a ``sg13g2_buf_16``'s. The abstract states 138 of the 140 port
diodes; ``cfg_dwell[3]`` (Metal3) and ``tap_data[31]`` (Metal4) join above
their pins.

**Port registers.** The worst port register stood 0.217, 0.219, 0.250
and 0.493 ns off the mean clock arrival at slow at cts, post_cts,
global_route and final, all at ``in_tap_data[14]_reg``, and 0.101, 0.102,
0.127 and 0.190 ns at fast. The final figure is inside the flow's 0.5 ns
guard but over the 0.3 ns target, and run 10 read 0.255 ns there. Between
global route and final the register's arrival moved 0.24 ns further from
the mean; which stage or which wire moved it was not traced.

**FIR stage and SRAM reads** (``scripts/stage_slack.tcl`` on the final
partition, by hand): ``real_low_s4`` +0.284, ``imag_low_s4`` +0.154,
``real_high_s4`` +0.386, ``imag_high_s4`` +0.426 ns; SRAM reads +0.453,
+0.444, +0.365 and +0.439 ns (run 10: FIR stage +0.136 ns at worst, reads
+0.417 ns at worst).

**Clock power at the tree stage** (``scripts/tree_power.tcl`` on this
build's ``cts.odb``, at full clock activity on placement parasitics, slow):
free 1.573 mW (229 cells), delay chain 0.394 mW (41 cells), gated trees
5.788 mW (401 cells), as the trial on run 10's placement gave
(``runs/release_10.rst``). No top and no power simulation has been run on
this partition, so its effect on the idle power check is not yet measured.

Sign-off
--------

``signoff run signoff/kgde_eq.toml`` on this build, with its own
output folder, in the clone (so ``lock`` reads N/A), from 03:34 to 03:57
(``runs/eq_route_6_signoff.txt``)::

    SIGNOFF FAIL kgde_eq (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

* ``electrical`` failed on the two pins that the ECO left: ``wire3156/A``
  0.7775 ns and ``_27783_/Y`` 0.7774 ns of slew against 0.75 ns, in
  ``func`` and ``shift`` at slow.
* ``record`` failed where the figures moved: cell area 326,560 um2
  against 339,060, power 52.698 mW against 59.125 mW (-10.9%), and
  ``excepted_endpoints`` 2,140 against 2,136.
* ``antenna``, ``slack`` (setup +0.106 ns, hold +0.012 ns), ``lvs``,
  ``drc``, ``rtl``, ``goals`` and the rest passed. Run 10's partition read
  hold +0.024 ns.

Since the partition fails ``signoff`` and its port register stands near
the guard, the setting was taken back out of main in the commit after
this record's, and main's partition is again run 10's. The trial stays
the lead for the idle power fix.

What stays open
---------------

* The port register ``in_tap_data[14]_reg`` at 0.493 ns off the mean at
  final, against the 0.3 ns target and the 0.5 ns guard.
* Two max-slew misses after four ECO rounds (0.78 ns against 0.75 ns).
* The top on this partition, and the idle power that it gives.
* Hold at sign-off: +0.012 ns against run 10's +0.024 ns.
