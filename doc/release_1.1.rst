Release 1.1
===========

Release 1.1 of Kyoto-GDE keeps the design of release 1.0, four placements of
the equalizer partition ``kgde_eq`` in the top ``kgde_top``, with the same
ports and latency. It mends five faults of the RTL, and changes how both
levels are protected against antenna damage, how the top's tree clocks the
partitions, the partition's setup path and clock tree, and the views that
you receive.

Status
------

Release 1.1 is signed off. Release run 11 (``runs/release_11.rst``) ran
``make signoff`` on a fresh clone of 77f3386 with an empty ``build/``. The
partition passed every step. The top stopped at its floorplan's constraint
check on one unconstrained synchronizer input, which d215846 mended, and
``make signoff`` ran again in the same clone: the partition's stages stood
as built, since none of their inputs had changed, and the top and every
check ran afresh. Every step passed except the top's sign-off, which failed
``crossings`` only for that synchronizer's missing ``[[crossing]]`` entry.
92156d8 adds the entry, and on the same build ``signoff run --release``
gave SIGNOFF PASS at both levels, after ``--record`` had renewed both
levels' figures in ``runs/signoff.csv``. Candidate runs 3 to 10
(``runs/release_3.rst`` to ``runs/release_10.rst``) found and fixed the
faults on the way; run 10 failed only idle power, at 15.03%.

==========================  ========================================  ========================
Step                        Release 1.0 (``runs/release_2.rst``)      Release run 11
==========================  ========================================  ========================
``kgde_eq`` sign-off        SIGNOFF PASS, 30 checks                   ``--release`` PASS, 30
``kgde_top`` sign-off       SIGNOFF PASS, 31 checks                   ``--release`` PASS, 31,
                                                                      after the crossing entry
flat timing                 least setup +0.051, hold +0.049 ns        least setup +0.060,
                                                                      hold +0.046 ns
flat IR drop                worst 0.91% against 3% per rail           worst 0.73%
idle power                  14.44% against 15%                        13.87%
scan shift                  6 chains and 31 chains                    6 chains (1,716 flops)
                                                                      and 31 chains (9,366)
four-state run              no control output unknown                 none of 8 (partition),
                                                                      none of 15 (top)
clock-pin slew              worst 0.088 ns at slow                    worst 0.110 ns at slow
outline                     1.596:1 and 1.249:1, 39.84 um channels    the same
stricter antenna deck       not a step, six gates above 200 at top    no marker at either
                                                                      level
hand-off                    22 files with their manifest              24 files, every SDC
                                                                      read back
==========================  ========================================  ========================

Changes since release 1.0
-------------------------

Release run 11 built every change. Runs 3 to 10 built them step by step
(``runs/release_3.rst`` to ``runs/release_10.rst``).

**Hand-off.** The hand-off SDC files are flat (542789f). ``make handoff``
writes back each project SDC as sign-off reads it, in plain commands, and
reads every file back from the hand-off folder alone with any ``source``
refused (``doc/integration.rst``, Hand-off constraints). The partition's LEF
carries antenna figures for every signal pin (2a54850, 2970c91), first
written for all 208 pins in run 3. Each partition timing view notes its
registers' mean clock insertion at its head (e2b7dc9), which the top's clock
trim read in run 4. In release run 11 the hand-off wrote 24 files and read
every SDC back from its folder alone.

**Antenna protection.** The stricter deck flagged six gates in release
1.0's top (``runs/antenna_trace.rst``) and 17 gates inside the partitions
of run 3's merged GDS, worst 836.2, each a hold cell behind a Metal2 input
whose diode joined on Metal3 or Metal4 (``runs/antenna_top_trace.rst``).
The flow now reads cell and macro LEFs through copies that count each
view's own metal, and the top no longer puts a diode beside every partition
pin (2a54850, built in run 3). Every partition input except ``clk`` has a
port diode in the free site nearest its pin, placed after the global
route's repairs without legalization (e2b7dc9, c4bf0f8, 1058e56). The
abstract states an input's diode only where the partition's wire joins it
on the pin's layer or below, and otherwise states a bare gate whose own
ratio is the inside metal below the diode's layer (2970c91). Since
90ab5db each port diode is reserved before global placement by its pin,
on the pin's track, and joined at global route: in run 10's partition 138
of the 140 diodes join on the pin's layer, against 37 in run 9's. The
repair keeps diodes off clock nets. In run 4, 97 of the 139 diode inputs read as
bare gates (own ratio at most 151.7), neither level held a diode on a clock
net, and the stricter deck found no gate above 200 inside a partition. A
clock net that breaks the rule after detailed routing or an ECO round now
makes the stage route the block again from jumpered guides, once, and the
stage fails if the net stays over (7f00ff0, 700572b). On run 4's top a
trial of that step cleared ``clknet_3_4_2_clk_regs``. In run 5's top no
clock net broke the rule, ``signoff``'s antenna check passed and the
stricter deck found no marker. In run 8's top two leaf clock nets climbed
to TopMetal1 towards their driver and hung a long Metal5 run on one gate,
and the jumpered route left both over the rule. A clock net over the rule
after a route now gets a buffer beside each gate that the checker names
(deda7d8), and only the changed nets are routed again; the whole block
is routed again only if a clock net stays over (8626034). The diode
rounds of the routing stages stop once a round leaves the same nets over
the rule (8626034): at the top the last ones are partition inputs whose
diodes the router joins above the input's Metal2. In the ECO rounds that
stop left one such net on the final top of ``runs/top_route_5.rst``, and
``signoff``'s antenna check, which reads the flow's charged view, failed
on it; the ECO rounds' diode rounds run all five again (c81f391), which
on a copy of that top's route did not clear the net. On candidate run 10's top, with
the reserved diodes, every diode round and ECO round left no net over the
rule, and ``signoff``'s antenna check passed at both levels.

**Partition clocks and flat hold.** In run 3 the partitions' registers stood
0.20 to 0.50 ns before the top's at slow (``runs/clock_offsets.rst``), and
flat hold missed by 0.026 ns at fast (``runs/release_3.rst``). After the
tree, the top now buffers each partition ``clk`` pin and sizes that buffer
with its driver until the partition's registers stand 0.17 ns early at slow,
within 0.02 ns. The ECO sizes the pair again at the end of its first round
(e2b7dc9, 07ec88a, 5a22ce2). In run 4 (``runs/release_4.rst``) flat hold
passed at every corner, least +0.039 ns at fast, with ``u_eq0``, ``u_eq1``
and ``u_eq3`` at -0.155, -0.155 and -0.140 ns at slow. ``u_eq2`` stood at
-0.017 ns because the ECO added a buffer in front of its ``sg13g2_buf_4``
trim. In run 5, with buf_8 and buf_16 trims (5a22ce2), ``u_eq0`` to
``u_eq2`` stood at -0.166 to -0.172 ns and flat hold passed at every
corner (+0.050 ns at fast), but ``u_eq3``'s buf_8 met the same ECO buffer
and stood at -0.082 ns. 2232f24 inserts a buf_16 at every pin, but in
run 9 the trim's next step sized two of them down again (buf_4 at
``u_eq0``, buf_8 at ``u_eq3``) and a buf_4 wire buffer drove ``u_eq2``;
the ECO buffered ``u_eq0`` and ``u_eq2`` ahead of the trim, and the
partitions stood at -0.028 to -0.190 ns (``runs/release_9.rst``). a543cb7
keeps every size within the ECO's clock-pin slew of 0.15 ns at slow.

**Floorplan check.** On release 1.0's routed top the check failed ``spine
height`` and ``partition chains``, because it counted fillers as cells and
diodes as scan loads. It now leaves both out (2dfc56f). After placement it
holds the die and core to ``floorplan.odb`` and reports the utilization by
part without judging it (dfd7e6b). ``runs/floorplan_check_final.rst`` shows
it on the 1.0 and run 3 builds, and the partition's final database of run 4
passed 27 items. ``make signoff`` still does not run it.

**Partition setup.** Run 4's partition missed setup by 0.059 ns from
``u_history.forward_s3_reg`` into the FIR, 0.98 ns of it in a 31-buffer
select tree (``runs/eq_setup_trace.rst``). The history store now holds the
forwarding select in eight copies, one for each group of five mux bits,
with ``forward_s3`` kept for the write-back (acd4a02). The partition routes
its clock nets from Metal3 and keeps Metal1 for signals (700572b), because
the global route's Metal1 estimate had put the SRAM clock 1.07 ns late, and
ECO rounds after the first no longer swap pins (7f00ff0). A 0.10 ns repair
margin (dee8a63) stalled the global route and was taken back. In run 5 the
select's path lost 0.7 ns, and the FIR stage stood at +0.081 ns on the
final partition, whose worst path (+0.052 ns) is in the tap store.

**Partition clock tree.** A fresh build of fd095ba stopped at the global
route's port-register guard: the free tree's trunk crossed the SRAM column
upright, where the clock layers have no track, and routing took it round
the column's end (``runs/port_clock_trace.rst``). After the tree the flow
places each buffer in the band of rows that keeps its wires off such
crossings (c7aebce), moves each register to the nearest leaf buffer of its
tree at the same depth (d824b13), and moves a leaf buffer to registers that
lie far from it (5fe8982). The ECO buffers slow clock pins by groups of
200 um (d824b13). The global route routes every net again when its
incremental route after the repairs ends congested (c7aebce). In run 6 the
port registers stood within 0.231 ns of the mean through detailed routing
(0.818 ns at global route before), and setup at global route was -0.246 ns
against -0.692 ns.

**Function.** Five faults of the RTL are mended, each with a
testbench case that fails on the RTL before the mend (0123967) and
passes after it:

* Clearing ``PORT_CFG.enable`` now ends the partition's armed dwells and
  unloads its correlators, as ``pref_abort`` does. Before, a disabled
  partition ignored the abort, and its still-armed correlator could later
  store another point's measurement (31387db, ``+test=disable``).
* After a ring reset that ends while ``rst_n`` still holds the sample
  domain, the ring node acts on frames again within 16 ``ring_clk``
  cycles: a read returns 0, and a write is loaded by the reload when
  ``rst_n`` ends (6c8b7ed and d215846, ``ring_reset_held``, in the
  ``reset_min`` run).
* The load, the read reply and the copy between the two domains are each
  registered a cycle before the data are taken, so a reset that clears
  the handshake flops at slightly different instants can cancel a
  transfer but never start one (6c8b7ed, ``make reset_skew``, 54 trials
  with reset skew at the handshake flops).
* The fit engine reads its four points in an order that absorbs up to
  three estimate writes to the same store, so ``tap_wr`` stays 62 cycles
  after ``fit_start`` and a waiting bin is granted 64 cycles after the last
  at ``CORRELATORS`` = 3 too (be9914d, ``fit_slot``, run by ``make
  bench_correlators3``).
* A ``SWEEP_CFG.timeout`` lowered below the time that a dwell has run ends
  the dwell at once (e237b4d, ``timeout_lowered``, in the ``review``
  run).

**Partition clock tree of sg13g2_buf_8.** The builder's tree of
``sg13g2_buf_16`` put half of candidate run 10's idle power into the
partitions' free trees. The partition's tree now uses ``sg13g2_buf_8``
(``CTS_ARGUMENTS``), registers are regrouped once more after the leaf
buffers are pulled to their registers, and the ECO repairs slew 10%
inside the limit (9f78c95, ``runs/eq_route_7.rst``). At the tree stage the
free tree and delay chain take 1.96 mW a partition at full clock
activity, against 3.21 mW in run 10.

**Top clock tree.** Run 4's ECO buffered a register 1,312 um from its leaf
buffer on ``clknet_3_4_2_clk_regs``, and that buffer's input broke the
antenna rule (``runs/top_clock_pins.rst``). The tree now splits leaf wires
longer than 500 um (``CTS_LEAF_WIRE_LENGTH``, 11b7d73). A tree trial on
placement estimates in the same record took the worst register clock pin
from 0.553 to 0.134 ns by the estimate, with 48 buffers. In run 5 it
split 26 wires, and the ECO added no buffer on a register tree (nine in
run 4).

Compatibility
-------------

=====================  ===================================================
View                   Change from release 1.0
=====================  ===================================================
Ports                  None. The partition and the top behave as
                       ``doc/interface.rst`` now states for a cleared
                       ``cfg_enable``, a ring reset inside ``rst_n`` and a
                       timeout written during a dwell (Function, above).
LEF                    Antenna statements on every signal pin. Pin layers
                       and pitch are unchanged. The die is sized from the
                       synthesized area. Release run 11 kept 1448.16 x
                       907.20 um.
Liberty                One comment line at the head of each view, giving
                       the registers' mean clock insertion.
SDC                    Flat, with no ``source`` line and no
                       ``at_mean_arrival``, and a ``set_units`` line at the
                       head of each file.
Reports                The flat timing and flat IR reports join the
                       hand-off and its manifest.
Netlist                Inverted flops carry their RTL register's name
                       (6d434eb).
=====================  ===================================================

You must protect each partition input that the abstract states as a bare
gate on your side of the edge if your wire reaches it over a long run
(``doc/integration.rst``, Antenna figures). The hand-off of release run
11 carries the 1.1 SDC files with their reference pins and mean
arrivals.

Known open items
----------------

Nothing that the specification or ``signoff`` asks for is open. These
items are listed in the README, from release run 11:

* The partitions' clock offsets: -0.108, -0.097, -0.102 and -0.087 ns
  from the top's mean at slow, none within the 0.13 to 0.21 ns once aimed
  at. Flat timing passed.
* The top's port registers stood 0.367 ns from the mean at global route,
  inside the flow's 0.5 ns guard.
* Two partition inputs stand as bare gates in the abstract
  (``cfg_leak[0]``, ``tap_data[30]``).
* At ``CORRELATORS`` = 3 the testbench's ``idle`` and ``taps`` runs fail,
  as they did before the mends. The layout uses ``CORRELATORS`` = 1.
* No testbench case reaches a correlator that is loaded but not started
  when its partition is disabled, and a reset that clears the data
  registers in the edge of a legitimate transfer can still tear that word.
* The mutant survivors that the bars allow remain. ``make held_proof``
  proves that ``u_arbiter.held`` is never set at ``CORRELATORS`` = 1
  (``runs/held_proof.rst``).
* The 40 um channel rule runs in ``make selftest LEVEL=kgde_top``, not in
  CI, and the hand-off's readback compares constraints only.
* ``signoff``'s notes on what it leaves out still apply
  (``runs/release_2.rst``), except that the top's antenna check now reads
  the partition inputs' figures from the abstract (``runs/release_3.rst``).
