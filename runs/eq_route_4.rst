Partition to GDS at sign-off's corner capacitance, on the second budgets
========================================================================

This run took the partition from synthesis to GDS and the routed abstract
(``make gds abstract_final LEVEL=kgde_eq``, 8 threads) with the second port
budget set and the changes below, each from a reading of ``eq_route_3`` and
its sign-off run (``signoff_1``).

Extraction
----------

``eq_route_3``'s final layout read +0.095 ns of setup at slow in the flow
and -0.238 ns in sign-off. Both extract once with the same rules, and both
SPEFs carry identical resistances and capacitances. Sign-off's slow copy
differs in one line::

    *C_UNIT 1.12 PF        (slow; fast 0.88, typical 1)

Timing the same database in the flow's own session with sign-off's slow
SPEF gives -0.238 ns, exactly sign-off's figure, so the scale is the
whole gap. The flow now sets each corner's wire capacitance scaled the same
way (``RC_CAP_SCALE``) for its estimates, and writes each extraction as a
nominal SPEF and a copy per corner with the scale in its unit line. The
abstract's timing views, the flat timing, the clock-pin slew and the flat
IR checks read the corner's copy.

Global route
------------

The first attempt stopped in global route with 24 overflows (GRT-0116),
all at the two mouths of the channel between T0 and T1 (x = 367 to 374 um
and 1073 to 1080 um, y = 331 to 410 um), where every net of the channel
leaves sideways. With the corner capacitance the repairs before routing
added buffers near the mouths. Metal3 and Metal5, the horizontal layers,
now keep 80% of their tracks in global route (adjustment 0.2, was 0.3), and
the route ended with 0 overflow.

ECO rounds
----------

Detailed route (1,917 s, 0 violations) read -0.896 ns of setup at slow
and -0.120 ns of hold at fast with the corner capacitance. The worst path
runs from ``u_taps.step_old[30]_reg`` through the tap read-modify-write's
carry chain to T1's ``B_DIN[9]``, and carries six ``sg13g2_dlygate4sd3_1``
that hold repair put on the chain after the tree, where placement estimates
still showed it met. The SRAM's write-data hold time at fast is about
0.4 ns, so hold repair pads every path to those pins, shared or not.

The ECO stage now runs in rounds, each a session of its own from the round
before, and each times the layout with the previous round's extraction at
the corner capacitance. A round buffers clock pins slower than 0.15 ns at
slow, splits clock nets over the fanout limit, restores read buffers,
repairs slew, capacitance and fanout, then setup and hold, and routes what
changed. Getting the rounds to run took five attempts, each stopped by one
tool fault:

======  =============================================  =======================================
Try     Stop                                           Change
======  =============================================  =======================================
1       GRT-0116 at the end of the incremental route   horizontal adjustment 0.1 in the ECO
2       the same, at 1,251 rerouted nets               unchanged cells locked around
                                                       legalization (573 nets)
3       round 2: RSZ-0074 in repair_design             later rounds estimate from placement
4       round 3: RSZ-0074 in repair_timing             later rounds size without buffering
5       round 2: GRT-0703 in buffer removal            later rounds skip buffer removal too
======  =============================================  =======================================

Timing repair had also taken 59 of the 160 SRAM read buffers away, so that
a read pin drove its register across the channel (T1's ``B_DOUT[10]`` at
0.12 pF against 64 fF). The ECO restores them and marks every read buffer
dont_touch, and the fill stage now joins those cells to the supplies
(global_connect passes over dont_touch cells).

==========  =========  =========  ==================  ============
Round       Setup, ns  Hold, ns   Electrical misses   Nets routed
==========  =========  =========  ==================  ============
before      -0.896     -0.120
1           -0.034     +0.053     15                  573
2           -0.001     +0.053     3                   9
3           -0.012     +0.053     3                   0
==========  =========  =========  ==================  ============

The third round changed no net and still read 11 ps worse than the second
after its detailed route; the stage keeps the last round, not the best.
Round 1 put one clock buffer beside ``taps_s3[16]_reg`` and
``taps_s3[18]_reg``, which hung on a trunk net 250 um from its driver
(192 ps at typical in ``signoff_1``). The three pins still over their
limit are T1's ``B_DOUT[22]`` to ``[24]``: their restored buffers were
legalized about 150 um away, below the macro, because the channel rows
beside the pins were full and their cells locked.

Stages re-stamped
-----------------

The ECO's settings were added to ``flow/backend.mk`` after the stages from
the tree to detailed routing had run, and every stage reads that file. Those
four stages were re-stamped rather than rerun, since the settings added
(the ECO's rounds and route adjustments, and the figures target) do not
reach them. A rebuild from a clean checkout reruns them.

Results
-------

The layout streamed with 0 errors (238 cells), and the routed abstract was
written at slow, typical and fast, each corner in a session of its own.
``signoff run signoff/kgde_eq.toml --record`` (``signoff_2``) gives
``SIGNOFF OPEN kgde_eq (not signed off): 27 passed; open: slack,
electrical``. DRC, LVS, antennas, the grid, IR drop, equivalence, gate-level
simulation, crossings, coverage, mutants and the clocks check pass::

    fail setup/func/slow_1p08V_125C: -0.011722 ns (at least 0), u_history.forward_s3_reg/Q to
      u_fir.imag_low_s4[0][45]_reg/D; 1 of 3598 endpoints miss, by 0.01172 ns in all
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_taps.u_t1.u_macro/B_DOUT[24]
      112.2 fF (at most 64), u_taps.u_t1.u_macro/B_DOUT[23] 94.97 fF (at most 64)

The flow's final stage reads -0.012 ns too, so flow and sign-off now agree
to the picosecond.

=========================================  ==============  ==============
Figure (sign-off)                          ``signoff_1``   this run
=========================================  ==============  ==============
Setup at slow, ``func`` (ns)               -0.238 (8)      -0.012 (1)
Hold at fast (ns)                          met             +0.053
Slew over 0.75 ns (pins)                   44              0
SRAM read pins over 64 fF                  0               3
Clock-pin slew at typical (ps)             192             71
Clock skew (ns)                                            0.422
Power, workload (mW)                       59.4            60.0
IR drop                                    0.20%           0.22%
Cell area (um2)                            342,795         353,400
Utilization (sign-off)                     57.6%           58.5%
=========================================  ==============  ==============

Not done here: the last endpoint and the three read pins need one more
ECO round that keeps the best round and leaves the rows beside the read
pins unlocked; a change to the partition's views now would rebuild the top,
which was routed on these views (``top_route_2``).
