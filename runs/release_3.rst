Release-candidate run 3: ``make signoff`` from a clean checkout of e0c6223
==========================================================================

``make signoff`` was run once on a fresh clone of commit e0c6223, with an
empty ``build/`` (a link to a new folder), at the pinned 8 threads, on the
15-core machine, beside the project's usual checkout so that ``signoff``'s
``lock`` check applied. It started at 05:07:16 UTC. Two earlier starts, of
bef06a2 and 45463dd, were stopped in the partition's detailed routing to
change the partition's ECO (``runs/antenna_trace.rst`` and the commit
messages give why). The
continuous-integration run of e0c6223, a trial build of the partition and
the recording runs below shared the machine with it, so the times are not
minimum times. Short excerpts of its reports are in ``runs/release_3/``.

The commit changes the antenna repair, the partition's abstract and the
top's diodes (``runs/antenna_trace.rst``), so the layouts of both levels,
and the figures that ``signoff``'s ``record`` check compares with
``runs/signoff.csv``, moved from release 1.0. That file still held release
1.0's figures in e0c6223, so ``record`` was expected to fail in this run at
both levels. On the same build, ``signoff run --record`` then ran at each
level, with an output folder of its own, and wrote the new figures, which
the commit of this record holds for the partition. The top's are left at
release 1.0's, since the misses below need a new top. A clean run of a
commit with both levels recorded and no miss is what marks release 1.1.

The run was stopped once the top was streamed (08:31 UTC), since the
misses below need a new build in any case, and the rest of
the steps would have run past the time left. The steps that ran after
that were started by hand on the same build:

=====================  =======  ====================================================
Step                   Verdict  Figure
=====================  =======  ====================================================
``eq_gds``             pass     partition to GDS and routed abstract, 68 min
``top_gds``            pass     top to GDS on those views, 136 min
partition sign-off     pass     ``--record``: SIGNOFF PASS kgde_eq, 29 checks
top sign-off, part     pass     ``--only`` 8 checks: antenna, electrical, slack,
                                corners, placement, routing, macros, structure
``eq_antenna``         pass     stricter deck: 0 markers on the partition's GDS
``top_antenna``        FAIL     stricter deck: 17 gates above 200 (worst 836.2)
``flat_timing``        FAIL     hold at fast -0.026 ns (func and shift)
``top_scan``           pass     31 chains, 9,326 flops
``clock_slew``         pass     6,868 pins, worst 0.121 ns at slow against 0.75 ns
``outline_top``        pass     aspect 1.249 (at most 1.25), channels within 40 um
=====================  =======  ====================================================

Not run on this build: the top's whole sign-off (DRC, LVS, levels, power,
IR, equivalence, the bench on the netlist and the rest), idle power, flat
IR, the partition's scan shift, both four-state runs, the partition's
outline and the hand-off. This run signs nothing off.

Partition
---------

The partition went to GDS in 68 minutes. Its antenna repair, on the
charged views, worked as follows, against release 1.0's 118, 39 and 8
violations at global routing and 21 after detailed routing:

================================  =============================================
Stage                             Antenna repair
================================  =============================================
global route                      107 violations: 72 jumpers, then 72 diodes,
                                  then 2 jumpers; 0 left
detailed route                    16 violations: 23 diodes; then 2: 2 diodes; 0
ECO round 1                       2 violations: 6 diodes; 0
ECO round 2                       none
================================  =============================================

The final database holds 244 diodes, against 221 in release 1.0. The ECO
buffered four SRAM inputs over 0.55 ns at the middle of their wires in its
first round and none in its second::

    eco_1   setup -0.192 ns  hold +0.060 ns  electrical misses 6
    eco_2   setup +0.046 ns  hold +0.061 ns  electrical misses 0
    final   setup +0.046 ns  hold +0.061 ns  cells 24,038  cell area 352,108 um2

The abstract step wrote antenna figures for all 208 signal pins, and its
second count from the DEF agreed on the eight pins it checks. Every input
pin states a gate area, and every pin a diffusion area.

``signoff run signoff/kgde_eq.toml --record`` on this build
(``runs/release_3/kgde_eq_signoff.txt``) passes every check, ``record``
being the one it writes rather than judges::

    PASS  antenna      1 of 1 items passed
    PASS  slack        setup at slow +0.045606 ns, u_history.forward_s3_reg/Q to u_fir.imag_low_s4[0][45]_reg/D
    PASS  electrical   worst slew _27436_/B1 0.7368 ns (at most 0.75), worst read pin A_DOUT[27] 33.49 fF (at most 64)
    PASS  ir           0.152% VDD, 0.157% VSS (at most 1.5)
    PASS  drc          3 of 3 items passed, 1054 s
    PASS  lvs          10 of 10 items passed, 408 s
    SIGNOFF PASS kgde_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hold at fast is +0.0607 ns. The figures that moved from release 1.0 are
the cell area (353,471 to 352,108 um2), the wire length (1.338 to
1.325 m), the power (59.96 to 59.22 mW), the slacks, and the endpoints:
8,400 timed (8,376) and 2,156 under exceptions (2,108).

Top
---

The top went to GDS in 136 minutes, 50 more than in release 1.0: the
detailed route took 2,748 s with two antenna rounds, and the ECO's first
round 1,650 s. No diode is now put beside the partition pins (975 in
release 1.0); the repair put 1 on a partition net at global routing. The
antenna repair:

================================  =============================================
Stage                             Antenna repair
================================  =============================================
global route                      97 violations: 102 jumpers, then 11 diodes; 0
detailed route                    40 violations: 44 diodes; then 4: 7 diodes; 0
ECO round 1                       4 violations: 4 diodes; then 1: 1 diode; 0
ECO round 2                       none
================================  =============================================

The layout is pictured in ``runs/images/kgde_top_release_3.png`` and
``runs/images/kgde_eq_release_3.png``. The ECO's rounds::

    detail_route  setup -0.028 ns  hold -0.074 ns  violations 0
    eco_1         setup +0.108 ns  hold +0.044 ns  electrical misses 11
    eco_2         setup +0.107 ns  hold +0.051 ns  electrical misses 1
    eco_3         setup +0.107 ns  hold +0.051 ns  electrical misses 1
    eco_4         setup +0.101 ns  hold +0.053 ns  electrical misses 1
    final         setup +0.107 ns  hold +0.051 ns  cells 22,793  cell area 382,971 um2

The miss that the ECO kept is a fanout of 11 against 8 at
``clkbuf_3_2_2_clk_regs/X``: the repair after detailed routing put 5
diodes on that leaf of 6 flops in the top's register tree, and OpenSTA's
``report_check_types`` counts each diode as a load. ``signoff`` counts a
diode as capacitance and not as fanout, and its electrical check passes.
The top holds 194 diodes in all after the second ECO round, 7 of them on 3
clock nets, against 1,160 in release 1.0.

``signoff run signoff/kgde_top.toml --only
antenna,electrical,slack,corners,placement,routing,macros,structure``
(``runs/release_3/kgde_top_part.txt``) passes all eight. Its antenna check
now reads the partition's inputs from the abstract's figures and gives no
note that it left them out::

    PASS  antenna      0 nets break an antenna rule
    PASS  electrical   worst slew scan_out[27] 0.7377 ns (at most 0.75), worst fanout clkbuf_3_2_2_clk_regs/X 6 (at most 8)
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        setup at slow +0.10712 ns, u_estimates.captured_fit[3]_reg/Q to u_fit.sum_q[15]_reg/D
                       hold at fast +0.050888 ns
    SIGNOFF PARTIAL kgde_top (not signed off): 8 passed

Flat timing
-----------

Flat timing (``runs/release_3/flat_timing.txt``) passes setup in both
modes at every corner (least +0.046 ns, func at slow) and hold at slow and
typical, and fails hold at fast by 0.026 ns in func and shift, on three
paths from top ``rx`` inputs of port 1 to their port registers::

    rx1_i[6] -> input509 -> wire3641 -> eq_rx_i[16]_reg/D   slack -0.026
    rx1_i[9] -> input512 -> wire3638 -> eq_rx_i[19]_reg/D   slack -0.025
    rx1_q[3] -> input516 -> wire3634 -> eq_rx_q[13]_reg/D   slack -0.019

The input delay counts from a reference register whose clock arrives at
1.486 ns at fast in the flat session, and the port registers are clocked
at 1.751 ns. Every partition port group passes (least hold +0.092 ns,
estimates at ``u_eq0``). The partitions' registers stand 0.15 to 0.46 ns
before the top's at slow and 0.06 to 0.17 ns at fast, against 0.17 to
0.31 and 0.05 to 0.10 in release 1.0, so the flat mean, and with it the
ports' reference, moves early. The top's own sign-off reads the same ports
against its own registers' mean and passes hold. The cause of the larger
offset, the top's tree against the partition's new insertion delay, was
not traced in this run.

Checks seen to fail
-------------------

* ``make antenna_strict LEVEL=kgde_eq`` on release 1.0's partition GDS
  fails, with the one gate at 200.2 (``fanout4886/A``) in 10 markers, and
  passes on this run's partition GDS with 0.
* The abstract's second count, given a DEF with the first pin's first wire
  left out (``--spoil``), fails on that pin's Metal2 and Metal3 figures.

Stricter antenna deck at the top
--------------------------------

The deck fails the top's merged GDS with 17 gates above 200, worst 836.2
(``runs/release_3/antenna_strict.txt``), against 6 gates and 246.9 in
release 1.0. Every one of them lies inside a partition, 12 to 20 um from
the edge that faces the spine, where the partition's pins are: 10 in
``u_eq0``, 1 in ``u_eq1``, 5 in ``u_eq2`` and 1 in ``u_eq3``, placed by
their coordinates against the partitions' outlines. The partition's GDS
alone passes, so these gates break the rule only with the top's wires on
them. The likely reason the flow's check passed them: the abstract gives
each input pin the diffusion of the diode beside its first gate inside,
which the checker counts at every layer the top's wire reaches, while the
deck counts it only from the layer where the partition's own wire joins
that diode. In release 1.0 a diode beside each partition input
at the top protected such nets, and this commit removed it. The nets were
not traced one by one, so this reason is not shown for each. The fix is for the abstract to state an input's
diffusion only where its inside wire joins the diode on the pin's layer or
below, or to keep the top's diode beside such an input; it needs a new
build of the top.
