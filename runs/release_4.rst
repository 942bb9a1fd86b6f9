Release-candidate run 4: the antenna, clock-net and clock-offset fixes
=====================================================================

``make signoff`` was started on fresh clones of three commits in turn, each
with an empty ``build/`` (``/var/cache/kgde-release4-build``) at the pinned
8 threads, beside the project's usual checkout. The first two stopped in
the partition's global routing, and the third built the partition and then
stopped at the top's antenna view. The top was then built by hand on that
partition, with the abstract of the next commit. No run of this record
signs anything off: the partition misses setup, and the whole ``make
signoff`` did not run to its end.

Starts
------

=========  ========  ==================================================================
Commit     Started   How it ended
=========  ========  ==================================================================
e2b7dc9    10:15     stopped in the partition's global routing, when a trial of the same
                     code (``/var/cache/kgde-dev3``) showed the port diodes, legalized at
                     the pins after the repairs, had moved cells by up to 150 um and cost
                     0.5 ns of setup
c4bf0f8    10:28     ``eq_gds`` failed: diodes placed in the free sites at the pins before
                     the repairs left the hold buffers no room, legalization moved cells
                     by up to 160 um, and the incremental route overflowed (GRT-0232)
1058e56    11:02     ``eq_gds`` passed (partition below); ``top_gds`` failed at once: the
                     top's antenna view refused the abstract, whose ``tap_bin[6]`` stated
                     an own ratio of 203.9, over the limit
=========  ========  ==================================================================

On the first start a trial also showed a CTS delay buffer near the
partition's clock port, pushed 37 um aside by the diodes, taking 0.57 ns
instead of 0.1 at slow: the worst port register stood 0.507 ns off the
mean, over the flow's limit of 0.5 ns. Placing the diodes in free sites,
with no legalization, took that back to 0.282 ns.

Partition (1058e56)
-------------------

The partition went to GDS in 76 minutes. Every input but ``clk`` has its
diode in the free site nearest the pin, placed after the global route's
repairs: 140 port diodes. Their distance from the pins was measured only
on a trial of c4bf0f8's placement (35 um on average). Antenna repair, with the clock nets kept out of the diode passes:

================================  =============================================
Stage                             Antenna repair
================================  =============================================
global route                      109 violations: 74 jumpers, then 65 diodes,
                                  1 jumper and 1 diode; 0 left
detailed route                    16 violations: 24 diodes; then 3: 3 diodes; 0
ECO round 1                       6 violations: 6 diodes; 0
ECO rounds 2 to 4                 none
================================  =============================================

The partition's scan shift (6 chains, 1,707 flops) and its four-state run
(RTL and gate netlist, 8 control outputs) pass on this build.

The final database holds 239 diodes (244 in run 3), none on a clock net,
and every stage reported no clock net breaking the rule. The stricter
antenna deck finds no marker on the partition's GDS. The floorplan check
passes 27 items on the final database, among them the frozen outline, and
reports 58.3% of the core (clock tree 2.0 points, hold delay cells 1.2,
repair buffers 3.0, diodes 0.1).

The partition misses setup. The ECO's rounds::

    detail_route  setup -0.876 ns  hold -0.116 ns
    eco_1         setup -0.123 ns  hold +0.048 ns  electrical misses 10
    eco_2         setup -0.105 ns  hold +0.051 ns
    eco_3         setup -0.059 ns  hold +0.050 ns
    eco_4         setup -0.104 ns  hold +0.051 ns
    final         setup -0.059 ns  hold +0.050 ns  (round 3 kept)

The worst path is the one that bound runs 1 to 3,
``u_history.forward_s3_reg`` to ``u_fir.real_low_s4[0][45]_reg``. Each of
rounds 2 to 4 timed its repair at +0.054 or +0.055 ns and came out 0.11 to
0.16 ns worse once its nets were rerouted and extracted. Round 4 swapped
three pins, and two more rounds on a copy of the build (5 and 6, at 3
threads) swapped them back and forth: -0.059 and -0.104 ns.

Abstract
--------

The abstract step of 2970c91, run on this partition, states an input's
diode only where the partition's wire joins it on the pin's layer or below.
The router joined 42 of the 139 diodes on Metal2, and 97 on Metal3 (49) or
Metal4 (48), so 97 inputs read to the top as bare gates, each with the
inside metal below its diode's layer as its own ratio (at most 151.7).

Top
---

The top was built by hand on that partition in the same clone, ``make gds
LEVEL=kgde_top BLOCK_REBUILD=no`` at 8 threads, with the abstract step of
2970c91. Its ECO stopped twice in the first round on EST-0104 (the resizing
of the clock trim early in the round, as in 1058e56 and 07ec88a), and was
then run with ``eco.tcl`` as 5a22ce2 has it, which resizes at the end of the
round. The rest of the top's flow is 1058e56's: its trim may use an
``sg13g2_buf_4`` and marks the trim cells dont-touch, which 5a22ce2 changes.
The clock tree took 663 s, most of it the trim's trials. The six trim
buffers were marked dont-touch, which ``global_connect`` skips
(ODB-0383), but ``insert_buffer`` had joined their supplies, and the final
database has every one on VDD and VSS.
The trim, by the placement estimates at the tree and then on the extracted
wires in the ECO's first round, at slow (ns, registers' mean against the
top's)::

    tree          u_eq0 -0.387  u_eq1 -0.347  u_eq2 -0.269  u_eq3 -0.317
    trimmed       u_eq0 -0.084  u_eq1 -0.069  u_eq2 -0.057  u_eq3 -0.067   (target -0.07)
    routed        u_eq0 -0.144  u_eq1 -0.140  u_eq2 -0.041  u_eq3 -0.134
    ECO resized   u_eq0 -0.161  u_eq1 -0.173  u_eq2 -0.043  u_eq3 -0.167   (target -0.17)

At ``u_eq2`` and ``u_eq3`` the trim had chosen an ``sg13g2_buf_4``, whose
pin slew broke the ECO's 0.15 ns clock-pin limit, so the ECO put a second
buffer in front of each pin (at the partition's centre, legalized outside
it) before the resizing ran, and the resizing could then size only the
drivers. 5a22ce2 keeps the trim to ``sg13g2_buf_8`` and ``sg13g2_buf_16``.

Antenna repair, with the partition's 97 bare inputs now protected on the
top's side:

================================  =============================================
Stage                             Antenna repair
================================  =============================================
global route                      188 violations: 221 jumpers; then 18: 19
                                  diodes; 0 left (10 diodes on partition nets)
detailed route                    86 violations: 135 diodes; 6: 8 diodes; 1: 1
ECO round 1                       5 violations: 7 diodes; 3: 5 diodes
ECO round 2                       2 violations: 2 diodes
================================  =============================================

The final database holds 302 diodes (125 port diodes, 177 from repair),
none on a clock net. The ECO's first round put a clock-pin buffer on the
register-tree net ``clknet_3_4_2_clk_regs``, whose new route breaks the
antenna rule at that buffer's input, and the repair, kept off clock nets,
left it: every later check reported it, and ``signoff``'s antenna check
fails on it (ratio 286.92 on Metal3, against 200).

The ECO's rounds::

    detail_route  setup +0.075 ns  hold -0.002 ns
    eco_1         setup +0.045 ns  hold +0.049 ns  electrical misses 3
    eco_2         setup +0.154 ns  hold +0.051 ns  electrical misses 0
    final         setup +0.154 ns  hold +0.051 ns  cells 22,907  cell area 383,827 um2

``signoff run signoff/kgde_top.toml --only
antenna,electrical,slack,routing,placement`` (``runs/release_4/kgde_top_part.txt``)::

    PASS  placement    3 of 3 items passed
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: clknet_3_4_2_clk_regs on Metal3 at clock_pin_buffer_54640/A (ratio 286.92, at most 200.00)
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    figures: ... cell_area_um2=3.8383e+05 wire_length_um=1.9273e+06 setup_slack_ns=0.15447 hold_slack_ns=0.05051

Stricter antenna deck
---------------------

``make antenna_strict LEVEL=kgde_top`` on the top's merged GDS
(``runs/release_4/kgde_top_antenna_strict.txt``) finds one gate above 200,
against 17 in run 3, and none inside a partition::

    ratio 281.2 at polygon: (2890.08,939.89;2890.08,940.63;2890.21,940.63;2890.21,939.89) (5 rules)
    antenna_strict: 30 markers, 1 gates, 1 above 200

The gate stands at the ECO's clock-pin buffer on ``clknet_3_4_2_clk_regs``
(placed at 2889.36, 935.55 um), the net that ``signoff``'s antenna check
fails above. On the partition's GDS the deck finds no marker.

Flat timing
-----------

``make flat_timing`` on this build (``runs/release_4/flat_timing.txt``)
passes hold in both modes at every corner (least +0.039 ns at fast, against
-0.026 ns in run 3). It fails setup in func at slow by -0.059 ns, the
partition's own miss above. The partitions' registers against the top's,
flat, in ns:

======  =======  =======  =======  =======
Corner  u_eq0    u_eq1    u_eq2    u_eq3
======  =======  =======  =======  =======
slow    -0.155   -0.155   -0.017   -0.140
typ     -0.070   -0.058   +0.004   -0.046
fast    -0.045   -0.028   +0.001   -0.016
======  =======  =======  =======  =======

Three partitions stand within the budgets' range of 0.13 to 0.21 ns early at
slow. ``u_eq2`` stands 0.017 ns early because of the ECO's extra buffer at
its pin. The spread at slow is 0.138 ns (0.143 ns in release 1.0 by the same
measure, ``runs/clock_offsets.rst``), and 0.015 ns without ``u_eq2``.
