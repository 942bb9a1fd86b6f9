Top ECO with slew margins and port buffers, on the release run's top
======================================================================

The release run (``runs/release_1.rst``, commit c4b6df3) signed the
partition off. Its top failed only ``electrical``:
``scan_out[3]`` and ``scan_out[0]`` were at 0.761 and 0.759 ns of slew at
slow, against 0.75 ns. This run repeated only the top's ECO and the stages
after it. It started from a copy of the release run's routed top (every
stage up to detailed routing taken as built) and the release run's
partition views, with commit c4e8902, at 8 threads, in a build folder of
its own.

The stamps of the stages before the ECO were rewritten for the top
configuration's new content, since the settings that were added
(``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``, ``ECO_PORT_SLEW``,
``ECO_PORT_BUFFER``) are read only by the ECO. ``BLOCK_REBUILD=no`` took the
partition's views as the release run built them. The partition's ECO now
calls ``repair_design`` in ``eco.tcl`` itself, with no margin, as before.
That partition was not rebuilt in this run.

Cause
-----

Each failing port is driven by an ``sg13g2_buf_4`` that placement left
near the die centre (x = 1484, y = 903 um). That is 1.46 mm from the port
on the north edge, with the wire running up the vertical channel between
``u_eq0`` and ``u_eq1``. The ECO's rounds time new nets by estimate. Repair
met both ports by that estimate in every round, and once routed they came
out 1% over the limit again. On the stage-built top on ``eq_route_5``'s
views (``top_route_3``, four rounds, not kept), the same happened to
``scan_out[15]``, ``scan_out[10]`` and one SRAM data pin: up to 0.80 ns in
the fourth round. That run's fourth round also stopped on a Tcl parse error,
because its script was edited while the round ran. The committed script
parses.

Changes
-------

* In the top's ECO, ``repair_design`` works to 20% inside the slew and
  capacitance limits (``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``).
* Each output port over 0.6 ns at slow (``ECO_PORT_SLEW``) gets an
  ``sg13g2_buf_8`` at the midpoint between the port and its driver, so that
  each half of the wire is about 0.73 mm.

Rounds
------

==========  =========  =========  ==================================  ============
Round       Setup, ns  Hold, ns   Electrical misses                   Nets routed
==========  =========  =========  ==================================  ============
before      -0.016     +0.015
1           +0.139     +0.047     3 (``scan_out[5]`` 0.81 ns, one     781
                                  internal net 0.92 ns)
2           +0.146     +0.049     0                                   36
==========  =========  =========  ==================================  ============

Round 1 put port buffers on ``scan_out[1]``, ``[3]``, ``[4]``, ``[15]``,
``[24]`` and ``[28]``. With the 20% margin, ``repair_design`` found 170
slew violations. ``scan_out[5]`` was under 0.6 ns by its estimate and
0.81 ns once routed. Round 2 buffered it, ``scan_out[8]``, ``scan_out[30]`` and
``ring_frame_out``, met every check, and was kept. Cell area went from 387,282 um2 (the release run) to
388,463 um2.

Own checks
----------

On this top, with the release run's partition, each run as ``make
signoff``'s third strand runs it (``BLOCK_REBUILD=no``):

=======================  =======  ==============================================
Check                    Verdict  Figure
=======================  =======  ==============================================
``scan_shift``           pass     31 chains, 9,326 flops
``four_state``           pass     15 control outputs, RTL and gate netlist
``outline``              pass     2956.32 x 2366.28 um, 39.84 um channels
``flat_timing``          pass     every mode and corner; func slow setup +0.051
                                  ns, fast hold +0.049 ns
``clock_slew``           pass     6,868 pins, worst 0.088 ns at slow
=======================  =======  ==============================================

Idle power and flat IR were not run on this top. They were measured on the
release run's top (``runs/release_1.rst``), from which this one differs by
70 buffers and resized cells, all in the ECO.

The picture ``runs/images/kgde_top_route.png`` is this run's GDS.

Sign-off
--------

The partition was signed off again on the same views, with ``--record``
(``signoff_7/kgde_eq``: SIGNOFF PASS, 28 passed, figures written to
``runs/signoff.csv``). The top's sign-off reads that report for
``levels`` and for the partition's LVS. An attempt that read a copy of the
release run's partition report stopped in LVS (``inside/kgde_eq``), since
this build's partition GDS differs from the release's in its time stamp.
``signoff run signoff/kgde_top.toml --record`` on this top
(``signoff_7/kgde_top``)::

    PASS  electrical   19 of 19 items passed
            slew at slow: 0 pins over; worst scan_out[13] 0.6764 ns (at most 0.75)
    PASS  slack        39 of 39 items passed
            setup at slow +0.14632 ns, u_estimates.captured_fit[3]_reg/Q to u_fit.sum_i[49]_reg/D
            hold at fast +0.049279 ns
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  lvs          11 of 11 items passed, 590 s
    PASS  ir           drop 0.163% VDD, 0.161% VSS (at most 1.5)
    PASS  coverage     98.689% of lines, 97.364% of branches
    SIGNOFF PASS kgde_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``record`` wrote the top's 23 figures to ``runs/signoff.csv``, which the
project's runs now compare against. This is a stage-built result. A clean
``make signoff`` of this commit has not been run.
