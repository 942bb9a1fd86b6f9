Candidate run 9: ``make signoff`` from a clean checkout of 0e09c44
==================================================================

``make signoff THREADS=8`` ran once on a fresh clone of commit 0e09c44
(``/var/cache/kgde-release9``), with an empty ``build/`` (a link to
``/var/cache/kgde-release9-build``), at the pinned 8 threads, from
10:36:00 UTC. Its flow files are those of deda7d8, which buffers a clock
gate that a route leaves over the antenna rule (``runs/release_8.rst``).
Beside it the machine ran the development builds and trials named below,
at 4 threads or fewer. The verdict lines are in ``runs/release_9/``.

It built the partition and signed it off again, built the top to GDS,
and passed every step that gave a verdict: the top's sign-off read
SIGNOFF OPEN, with ``record`` its one open check, and flat timing and the
stricter deck on the top passed. It was ended at 16:15 UTC, while the idle
power run's workload trace ran, because that trace and the flat IR and
hand-off steps after it could not end before the session's sixth hour
(below, Time). It signs nothing off; release 1.0 (6ac38f5) stays the
signed-off release.

Steps
-----

The verdict lines (``runs/release_9/verdicts.txt``):

=====================  =======  ====================================================
Step                   Verdict  Figure or cause
=====================  =======  ====================================================
``eq_gds``             pass     partition to GDS and routed abstract, 60 min
``eq_signoff``         pass     SIGNOFF PASS kgde_eq: 29 passed
``eq_antenna``         pass     stricter deck, no marker
``eq_scan``            pass     6 chains, 1,715 flops
``eq_four_state``      pass     8 control outputs, RTL and gate netlist
``outline_eq``         pass     1448.16 x 907.20 um
``top_gds``            pass     top to GDS, 4 h 03 min; setup +0.116 ns, hold +0.049 ns
``top_scan``           pass     31 chains, 9,358 flops
``top_four_state``     pass     15 control outputs, RTL and gate netlist
``outline_top``        pass     outline and channels
``flat_timing``        pass     every mode and corner; least setup +0.093 ns, least
                                hold +0.017 ns
``clock_slew``         pass     191 s
``top_antenna``        pass     stricter deck on the top's GDS, no marker
``top_signoff``        pass     SIGNOFF OPEN kgde_top: 29 passed, open: record
                                (``excepted_endpoints`` 6,470 against release 1.0's
                                6,466)
``idle_power``         none     ended in the workload's trace (the idle window's
                                report was written)
``flat_ir``            none     not reached (waits for the idle power runs)
``handoff``            none     not reached
=====================  =======  ====================================================

Partition
---------

Every partition step repeated run 8. The final netlist (``final.v``) is
byte for byte run 8's; the final database differs from run 8's as a file,
but read back it holds the same 67,191 instances, each with the same
master, place, orientation and status, and every one of its 23,449 nets
has the same wire length and guide count as in run 8 (compared by an odb
script; where the bytes differ was not traced). Every stage line of the
partition's logs, times aside, is run 8's: setup +0.077 ns and hold
+0.051 ns at final, the port registers within 0.274 ns of the mean at
slow (0.128 ns at fast) at final and within 0.209 ns at every earlier
guarded stage, so the FIR stage and SRAM read slacks of
``runs/release_8.rst`` stand. ``eq_signoff`` gave SIGNOFF PASS kgde_eq with
29 checks passed, ``record`` among them (25 of 25 items) and ``goals``
with the frozen outline; ``lock`` read N/A outside the usual checkout.

=============  ======  ===========  ==========
Stage          Time    Setup (ns)   Hold (ns)
=============  ======  ===========  ==========
cts            51 s    (ideal)      (ideal)
post_cts       45 s    +0.052       +0.042
global_route   320 s   -0.271       -0.018
detail_route   1350 s  +0.030       -0.042
eco_1          661 s   +0.082       +0.052
eco_2          567 s   -0.010       +0.051
eco_3          319 s   +0.077       +0.051
final          28 s    +0.077       +0.051
=============  ======  ===========  ==========

Top
---

=============  ======  ===========  ==========  ========================================
Stage          Time    Setup (ns)   Hold (ns)   Note
=============  ======  ===========  ==========  ========================================
cts            346 s   (ideal)      (ideal)     port registers 0.418 ns off the mean
                                                at slow (fast 0.228); four trim buffers
post_cts       48 s    -0.036       +0.038      port registers 0.393 ns (fast 0.210)
global_route   312 s   -0.026       -0.018      port registers 0.333 ns (fast 0.205);
                                                overflow 0
detail_route   7106 s  +0.032       +0.009      0 router violations, no clock net over
                                                the antenna rule after the block
                                                reroute; 22,936 cells, 383,444 um2
eco_1          38 min  +0.023       +0.050      estimate +0.053 (gap -0.031), 17
                                                electrical misses; clock-pin buffers
                                                at ``u_eq0`` and ``u_eq2``
eco_2          29 min  +0.114       +0.050      estimate +0.127 (gap -0.012), 1 miss
eco_3          37 min  +0.116       +0.049      estimate +0.114 (gap +0.001), 0 misses
final          50 s    +0.116       +0.049      23,073 cells, 385,279 um2
=============  ======  ===========  ==========  ========================================

The top's layout is ``runs/images/kgde_top_release_9.png`` (the run's
``final.png``).

The top's stages up to detailed routing repeated the development build of
deda7d8 (``runs/release_8.rst``) line for line: the same trims, the same
first route with the same two clock nets over the rule, the same two gates
buffered, and the same figures after the block's second route.

The ECO's three rounds gave the figures of the development build's rounds
at 4 threads (below) to the last digit, and the top's ``final.v`` is byte
for byte that build's. The first round's clock-pin step put a buffer in
front of the ``clk`` pins of ``u_eq0`` and ``u_eq2``, and its sizing on
the routed wires then read::

    clock trim u_eq0  on the routed wires: -0.029 ns, driver sg13g2_buf_8, buffer none: -0.030 ns off the mean at slow
    clock trim u_eq1  on the routed wires: -0.107 ns, driver sg13g2_buf_16, buffer sg13g2_buf_16: -0.107 ns off the mean at slow
    clock trim u_eq2  on the routed wires: -0.028 ns, driver sg13g2_buf_8, buffer none: -0.066 ns off the mean at slow
    clock trim u_eq3  on the routed wires: -0.168 ns, driver sg13g2_buf_16, buffer sg13g2_buf_16: -0.194 ns off the mean at slow

Flat timing passed every mode and corner with the figures of the
development build (below): least setup +0.093 ns (func, slow), least hold
+0.017 ns (func and shift, fast), the latter from the top's input port
``rx1_i[0]`` to ``eq_rx_i[10]_reg``, not through a partition. The clock
offsets were not measured on this run's folder: its ``final.def`` and
``final.v`` are byte for byte the development build's, and its slow SPEF
differs from that build's only in the date line, so the offsets measured
there (below, ``runs/release_9/offsets_dev11.csv``) are this top's.

Time
----

The run's steps, by their logs' times (the partition's strand runs beside
the top, and four strands run side by side after the top's GDS):

=====================================  ==========  ===========================
Part                                   Minutes     From
=====================================  ==========  ===========================
partition, ``eq_gds``                  60          this run
top, synthesis to global route         19          this run
top, first detailed route and diode    63          this run (11:55 to 12:58)
rounds
top, clock-gate buffers and the        55          this run (12:58 to 13:53)
block's second route
top, ECO rounds                        104         this run (13:53 to 15:37)
top, fill, final and GDS               2           this run (15:37 to 15:39)
strand after the top's GDS (the idle   117         release run 2; its gate
power run's build and workload trace)              simulation is unchanged
=====================================  ==========  ===========================

That is about 420 minutes to the last verdict, against the session's six
hours less the time to record the run, so a release run of this flow
cannot end inside a session. Two parts of the top's time were spent on
work that changed nothing:

- After each route the stage repairs antennas by diodes, up to five
  rounds, each a new detailed route of 5 to 9 minutes at 8 threads. At
  the top the last rounds met the same nets every time: inputs of the
  partitions, on Metal2 (below). The development build's first ECO round
  at 4 threads spent 35 of its 57 minutes in such rounds, three of them
  on the nets that the round before had left (6, 3, 3, 2, 2, 2 nets).
- A clock net over the rule makes the stage drop every wire and route
  the whole top again, 55 minutes here, although deda7d8 already buffers
  the gate over the rule, which leaves only the buffered nets to route.

Partition inputs that diodes do not protect
-------------------------------------------

The development build of deda7d8's top (``/var/cache/kgde-dev11``,
``runs/release_8.rst``) left three signal nets over the rule after its
detailed route, and two after each ECO round. All are top wires into
partition inputs that the abstract states as bare gates. Read on its
``detail_route.odb`` (an odb script, and ``check_antennas -net``),
``net2730`` into ``u_eq3/tap_data[28]``:

- The pin is on Metal2 at the partition's edge. The top's wire reaches
  it on 16.5 um of Metal2 (3.1 um, a jog, then 12.9 um up to a Via2),
  from a Metal4 trunk of 490 um that comes down beside the pin.
- Six diodes stand 13 to 30 um from the pin, all put in by the stage's
  rounds, and the router joined each of them to the trunk, above Metal2.
  The pin's Metal2 therefore carries no diffusion.
- The abstract gives the pin ANTENNAGATEAREA 0.1092 um2 and an inside
  ratio (ANTENNAMAXAREACAR) of 187.28 on Metal2. The flow's antenna view
  charges the gate with it, so the top may add a ratio of 12.7, about
  7 um of Metal2. The checker read 697.02 against 200 on the charged
  gate, that is a ratio of 44 from the top's own Metal2.

``signoff run signoff/kgde_top.toml --only antenna`` on that build's final
top passed, and the stricter deck (``make antenna_strict``) on its merged
GDS, streamed by the flow's ``gds.py``, found no marker. Corrected after
``runs/top_route_5.rst``: this record first said that the checker there
reads the abstract without the flow's charge. It does not: ``signoff``
reads the flow's final database, whose partition master carries the
charged gate areas, and ``check_antennas`` on the final databases of that
build and of run 9 finds no violation. The nets above were over the rule
after the detailed route and the first ECO rounds, and the last ECO
round's diode rounds (five at most, with no stop) cleared them; they were
not over at sign-off.

The partition's clock trim
--------------------------

Read on the development build's ``cts.odb`` (an odb script; run 9's tree
stage log repeats that build's line for line), the tree stage left a sg13g2_buf_4 as ``u_eq0``'s trim buffer and a
sg13g2_buf_8 as ``u_eq3``'s, where its log printed sg13g2_buf_16 for both,
and no trim at ``u_eq2``, whose pin a sg13g2_buf_4 drove from 240 um away.
The trim's second step takes the buffer that drives the pin as the driver
to size, and that was the first step's trim buffer; it tried every driver
size down to buf_1 before a second buffer, kept the smaller driver that
brought the offset nearer its aim when no second buffer helped, took the
second buffer out and printed nothing. At ``u_eq2`` no trim buffer was
kept, and the wire buffer that drives the pin stood as a buf_4. On
global-route estimates the pins' slews then read 0.183 ns (``u_eq0``) and 0.266 ns (``u_eq2``) at slow,
over the ECO's clock-pin limit of 0.15 ns, and the ECO put a buffer in
front of each pin, which the trim's sizing on the routed wires could not
use. In the development build the partitions' registers then stood -0.028
(``u_eq0``), -0.102 (``u_eq1``), -0.006 (``u_eq2``) and -0.190 ns
(``u_eq3``) from the top's mean at slow on the final top, against 0.13 to
0.21 ns early, a spread of 0.184 ns against at most 0.143.

Flat timing on that build, and on run 9, passed every mode and corner
with these offsets (below).

Development top of deda7d8, after detailed routing
--------------------------------------------------

The ECO rounds, fill and final stage of deda7d8 ran by hand on the
development build at 4 threads, then ``make flat_timing`` and
``scripts/clock_offsets/offsets_all.sh``. These are not ``make`` stages of
a release run, and the ECO ran at 4 threads, not 8.

=============  ======  ===========  ==========  ========================================
Stage          Time    Setup (ns)   Hold (ns)   Note
=============  ======  ===========  ==========  ========================================
eco_1          57 min  +0.023       +0.050      estimate +0.053 (gap -0.031), 17
                                                electrical misses; two clock-pin
                                                buffers at ``u_eq0`` and ``u_eq2``
eco_2          46 min  +0.114       +0.050      estimate +0.127 (gap -0.012), 1 miss
eco_3          44 min  +0.116       +0.049      estimate +0.114 (gap +0.001), 0 misses
final          45 s    +0.116       +0.049      23,073 cells, 385,279 um2
=============  ======  ===========  ==========  ========================================

Flat timing (``build/kgde_top/logs/flat_timing.log`` of that build):

======  ======  =========  =========
Mode    Corner  Setup WNS  Hold WNS
======  ======  =========  =========
func    slow    +0.093     +0.134
func    typ     +1.642     +0.070
func    fast    +2.227     +0.017
shift   slow    +10.128    +0.134
shift   typ     +13.912    +0.070
shift   fast    +16.006    +0.017
======  ======  =========  =========

``offsets_all.sh`` first stopped on that build: the tree stage's log now
reports the offsets before and after the trim, 16 lines, and the script
took only 8. It now checks every log before measuring, takes a multiple of
8 and reads the last report (c08c499); on a log cut to 4 lines it fails.

Fixes
-----

8626034 and a543cb7 change three things, each at a cause found above.
In runs 8 and 9 the partition's routes and ECO rounds cleared their signal
nets in one diode round and had no clock net over the rule, so its stages
take the same steps in the same order as before; no partition has been
built with them yet.

- **Diode rounds.** After a route the stage repairs antennas by diodes
  while a round clears a net, up to five rounds as before, and stops once
  a round leaves the same signal nets over the rule
  (``repair_signal_antennas``). The nets left over are judged by
  ``signoff``'s antenna check and the stricter deck, as before.
- **Clock gates over the rule.** After buffering the gates that the
  checker names, the stage routes only the changed clock nets again, from
  the session's global routes, and routes the whole block again with
  jumpers only if a clock net is still over the rule
  (``protect_clock_nets``).
- **Partition trims.** The trim keeps no size whose slew at the partition
  pin or at a trim buffer's input passes ``CLOCK_PIN_SLEW`` (0.15 ns) at
  slow, in the tree stage and in the ECO's sizing on the routed wires,
  and a start that already passes it is not kept as the fallback.

A buffer beside each partition input still over the rule, whose output
would be the input's only other pin, was tried as well and is not in
8626034: in the development build below the router reached
``u_eq1/tap_data[28]`` from the buffer over Metal3 too, and the input's
Metal2 read 1001.87 on the charged gate against 535.78 before.

Trials
~~~~~~

**Tree stage.** ``flow/scripts/cts.tcl`` of a543cb7 ran by hand on a copy
of the development top's ``detail_place.odb`` at 2 threads, then
``post_cts.tcl`` and ``global_route.tcl`` at 2 threads; the pin slews and
offsets by the global route's estimate were read by a script that calls
the flow's ``report_block_offsets``. The tree stage's own lines::

    clock trim u_eq0  driver sg13g2_buf_8, buffer sg13g2_buf_16, registers -0.084 ns off the mean at slow
    clock trim u_eq1  driver sg13g2_buf_16, buffer sg13g2_buf_16, registers -0.075 ns off the mean at slow
    clock trim u_eq2  driver sg13g2_buf_8, no buffer, registers -0.072 ns off the mean at slow
    clock trim u_eq3  driver sg13g2_buf_8, no buffer, registers -0.116 ns off the mean at slow

==========  ==================================  ==================================
Partition   Run 9 (0e09c44): driver of the      a543cb7: driver of the pin, slew,
            pin, slew, offset at slow           offset at slow
==========  ==================================  ==================================
``u_eq0``   trim buf_4, 0.183 ns, -0.147 ns     second trim buf_16, 0.062 ns,
                                                -0.169 ns
``u_eq1``   second trim buf_16, 0.062 ns,       second trim buf_16, 0.062 ns,
            -0.096 ns                           -0.101 ns
``u_eq2``   wire buffer buf_4, 0.266 ns,        trim buf_8, 0.099 ns, -0.103 ns
            -0.111 ns
``u_eq3``   trim buf_8, 0.108 ns, -0.132 ns     trim buf_8, 0.108 ns, -0.137 ns
==========  ==================================  ==================================

Every pin now stands within the ECO's 0.15 ns, so its clock-pin step has
no reason to buffer one. The offsets' spread by that estimate is 0.068 ns
(run 9: 0.051). Setup at global route read +0.009 ns against run 9's
-0.026 ns, hold -0.029 ns against -0.018 ns, overflow 0. The
first version, 8626034, also held a trim buffer to buf_16 when the next
step sized it (a trial on the same placement kept buf_16 at every pin),
but then the ECO's sizing on the routed wires could not move a pin behind
two trims; a543cb7 takes that rule back and keeps the slew limit. No
routed top has been built on either.

**Detailed route.** The detailed-route stage ran by hand on a copy of the
development top's ``global_route.odb`` (the old trim) at 4 threads, with
the buffer step that was then dropped. Its first route repeated run 9's
(14,636 and 6,052 violations after the first two passes, 69 nets over the
antenna rule after it). The diode rounds left 9, 6, 2 and 2 nets and
stopped after the fourth::

    antenna repair: round 4 left the same 2 nets over the rule
    antenna repair: 4 diode rounds, 2 signal nets over the rule: net2646 net2731

The buffer step then put a buffer before ``u_eq1/tap_data[47]`` and
``u_eq1/tap_data[28]``; after the route the second input read 1001.87 on
the charged gate (``reports/antennas_signal.rpt``), so the step was taken
out of 8626034 before it landed. The stage then found run 9's two clock
nets over the rule, buffered the same two gates, and routed the changed
nets from the global routes::

    routing 4 clock nets again for 2 nets over the antenna rule, 2 gates buffered

That route of the four nets took about 12 minutes at 4 threads (pin
access and route, on a loaded machine), against
55 minutes for the whole block at 8 threads in run 9. After it no clock net was over the rule and the router
left 0 violations, so the stage ended without routing the whole block
again::

    clock nets over the antenna rule after the buffered nets' route: 0
    router violations 0

The stage's line read setup -0.148 ns and hold -0.017 ns at 22,840 cells,
against run 9's +0.032 and +0.009 ns after the block's second route; this
build also carried the three buffers of the dropped step into
``u_eq1``'s tap inputs (the step ran again after the clock route and
chained a second buffer on ``tap_data[28]``), and the setup path was not
traced. The stage took 9,788 s at 4 threads on a loaded machine, with
ten routes after the first; 8626034 takes six on the same
nets (four diode rounds, the clock nets' route and one diode round). The first ECO
round of a543cb7 on this database had not ended when this record was
written.

**Clock gates, on the partition.** ``scripts/clock_pins/antenna_buffer_trial.tcl``
on the partition's ``detail_route.odb`` of the development build, with
``clknet_5_4_0_clk_regs`` named as over the rule and the detailed router
left out, buffered ``in_tap_data[25]_reg`` and routed the two changed nets
from the global routes (the buffer's output net got 6 guides)::

    routing 2 clock nets again for 1 nets over the antenna rule, 1 gates buffered
    clock nets over the antenna rule after the buffered nets' route: 0

With ``TRIAL_CHECKER=real`` the same net, which meets the rule, stopped the
step, as before.


What stays open
---------------

- **The release run does not fit a session.** By this run's times it
  needs about 7 hours to its last verdict. With 8626034 the top's second
  block route (55 minutes) is left out where the buffered nets' own route
  clears the clock nets, and the diode rounds that clear nothing (about 3
  rounds of 5 to 9 minutes in the first ECO round alone) stop; by this
  run's parts that still leaves about 5.7 hours, since the partition (60
  minutes), the top's first route (31 minutes) and ECO rounds, and the
  idle power run's gate simulation after the top's GDS (117 minutes in
  release run 2) run one after another. The next release run is to start
  first in a session, and the strand after the top has to be shortened,
  or the run ends past the sixth hour.
- **Offsets.** On this run's top (as on the development build) the
  partitions' registers stand -0.028, -0.102, -0.006 and -0.190 ns from
  the top's mean at slow, against 0.13 to 0.21 ns early, spread 0.184 ns
  against at most 0.143. Flat timing passes. a543cb7 keeps every pin
  within the ECO's slew limit by the global route's estimate (above); no
  routed top shows it yet.
- **Partition inputs over the flow's charged antenna view.** Nets into
  partition inputs (``net2730`` and ``net4737``, into ``u_eq3/tap_data[28]``
  and ``u_eq1/tap_data[28]``) stay over the rule after the detailed route
  and the first ECO rounds, with the diodes joined above the inputs'
  Metal2; the last round's diode rounds cleared them on the final top.
  (Corrected after ``runs/top_route_5.rst``, where the stop of 8626034
  left such a net on the final top and ``signoff``'s antenna check failed
  on it.)
- **The top's sign-off** (``runs/release_9/kgde_top_signoff.txt``): DRC
  3 of 3 items in 1,976 s, LVS 11 of 11, slack setup +0.116 ns and hold
  +0.028 ns, with ``record`` open on ``excepted_endpoints`` (6,470 against
  6,466).
- **The ECO's estimate gaps**: -0.031, -0.012 and +0.001 ns in this run's
  top rounds; the partition's as in run 8.
- ``idle_power``, ``flat_ir`` and ``handoff`` gave no verdict on this run
  (Steps). The top's sign-off passed every check but ``record``, whose
  rows are release 1.0's (``signoff/pending``); ``--record``, ``--release``
  at both levels and the hand-off readback are still to come from a
  release run that passes every step.
