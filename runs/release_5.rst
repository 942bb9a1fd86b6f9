Candidate run 5: partition setup, clock-net antennas and the top's tree
=======================================================================

Candidate run 5 is a set of development builds of commits acd4a02 to
2232f24, made to show the fixes for the partition's FIR setup path, the
top's ECO clock buffers and the partition clock trim before a release run.
None of them signs anything off. No ``make signoff`` ran, release 1.1 is not
marked, and release 1.0 (6ac38f5) stays the signed-off release. Every build
ran in its own clone and build folder (``/var/cache/kgde-dev5`` to
``kgde-dev8``) beside the others, at 6 threads for the partitions and 4 for
the top, so none of them repeats a release run at 8 threads exactly.

Partition
---------

The history store now holds its forwarding select in one register for each
group of five mux bits (acd4a02, traced in ``runs/eq_setup_trace.rst``).
After the tree the select reaches its mux in 0.27 ns, against 0.98 ns
through the 31-buffer tree of run 4, and every partition build of this run
synthesised the copies apart (1,715 registers, 8 more than run 4). The
gain did not reach the path's slack. The placer and the repair spent it on
the wire from the history's capture registers to the Booth cells across
the SRAM column, where a weak mux gate now drives four buf_2 repeaters
(1.3 ns)::

    post_cts  u_history.read_previous_s3[17]_reg -> u_fir.imag_low_s4[0][32]_reg  +0.022 ns
              _16062_ (o21ai_1) 0.541, wire3648 0.350, wire3647 0.236, load_slew3646 0.326, fanout3643 0.347

Each attempt on the routing side, from the same post-CTS state unless said:

====================================  ==========================================================
Attempt                               Result
====================================  ==========================================================
signals from Metal2, margin 0.10 ns   global route overflowed at the SRAMs' edges (162, 109 of
                                      them on Metal5); stopped
clocks from Metal2, margin 0.10 ns    the incremental global route after the repairs relaxed the
                                      clock nets' spacing rule net by net (GRT-0273) and had not
                                      ended after 38 minutes; stopped
the same with ``-apply_ndr none``     the same warnings, stopped after 10 minutes
clocks from Metal1 (run 4's layers),  the same stall, stopped; the 0.10 ns margin is the common
margin 0.10 ns                        factor, so it was taken back to 0.05 ns
clocks from Metal1, margin 0.05 ns    global route -1.470 ns, and its guard failed: port register
                                      ``in_tap_data[20]_reg`` 1.683 ns late by the estimate.
                                      With the guard raised for this build only: detailed
                                      route -1.068 ns, port register 0.590 ns late once
                                      extracted (limit 0.5)
clocks from Metal2, margin 0.05 ns    global route guard failed at 1.016 ns; with it raised,
                                      detailed routing left ``clknet_6_15_0`` of the correlator
                                      over the antenna rule, and the block reroute with jumpers
                                      inserted no jumper for it twice; stopped
clocks from Metal3, margin 0.05 ns    global route -0.488 ns (guard at 0.766 ns by the
                                      estimate), detailed route -0.298 ns, TNS -0.79 ns, hold
                                      +0.014 ns, no clock net over the antenna rule, port
                                      register 0.487 ns late once extracted
====================================  ==========================================================

The last row ran the stages' scripts by hand from the Metal2 build's
post-CTS database, with ``CLOCK_LAYERS=Metal3-Metal5``. Against run 4 and
the Metal1 build it is the first whose detailed route lands near its global
route. The SRAM clock and the port registers' tree no longer read 0.5 to
1.2 ns late at global route, so the hold repair there no longer pads the
input paths that routing then finds short (``scan_in[4]`` to
``dwell[2]_reg`` carried 2 ns of hold cells at -1.068 ns in the Metal1
build). ``flow/config/kgde_eq.mk`` now routes the clock nets from Metal3.

Its FIR stage still missed before the ECO (worst ``imag_low_s4[0][33]``
at -0.203 ns on the detailed route). The ECO then ran by hand on that
build, round by round as the flow runs it, and the remaining stages ran
through make:

=============  ==============  ==============  ===============================
Round          Setup (ns)      Estimate (ns)   Note
=============  ==============  ==============  ===============================
eco_1          -0.087          +0.051          gap -0.138, 5 slew misses of
                                               0.01 ns, 1 clock-pin buffer
eco_2          -0.017          +0.056          gap -0.073
eco_3          +0.052          +0.051          gap +0.001, kept
final          +0.052                          hold +0.074 ns, port registers
                                               0.490 ns late
=============  ==============  ==============  ===============================

No round swapped pins after the first, and no pin went back and forth. The
first two rounds still missed their own estimates by more than 0.05 ns, so
that fault of the stage is not fixed. On the final database, with its slow
extraction, the FIR stage's worst paths are (``make script``, slack from
``find_timing_paths`` at slow)::

    real_low_s4   +0.104 ns  from u_history.select_copy[5].forward_copy_s3_reg
    imag_low_s4   +0.081 ns  from taps_s3[31]_reg
    real_high_s4  +0.439 ns, imag_high_s4 +0.440 ns
    SRAM reads    H0 +0.316, H1 +0.422, T0 +0.129, T1 +0.277 ns

The stage stands at +0.081 ns, short of the +0.10 ns that it should carry
from the design, and the worst path of the partition is now in the tap
store (``u_taps.update_word[13]_reg`` to ``step_carry[1]_reg``, +0.052 ns).
The partition's own checks ran on that final database.
``signoff run signoff/kgde_eq.toml --record`` passed 28 checks, among them
slack (36 items, setup +0.052 ns, hold +0.089 ns), clocks, antenna, DRC, LVS,
the bench, coverage and mutants, and failed one, ``goals``: the die came
out at 1449.60 x 907.20 um (1,315,077 um2), one site column wider than
run 4's, over the goal of 1,315,000 um2 (``runs/release_5/kgde_eq_signoff.txt``).
The core is sized from the synthesized area, and the select copies and the
write-back mux grew it (18,204 synthesized cells against 18,057). The
partition's outline is now held at 1448.16 x 907.20 um (``DIE_SIZE``), and
its floorplan then reads 52.0% utilization. That fix was run through the
floorplan only. The stricter antenna deck found no marker on the GDS, the
six scan chains (1,715 flops) shifted, the four-state run passed, the
outline check passed, and the floorplan check passed 27 items on the final
database. ``--record`` wrote the partition's figures to
``runs/signoff.csv``.

The port registers' tree stands later than in run 4 in every build of
this RTL (0.267 ns at post-CTS against 0.125, and 0.487 to 0.590 ns once
routed against 0.310 in run 4's final database). The flow's limit is
0.5 ns. This is the tree's balance on placement estimates, which miss the
trunk's detour around the SRAM column, and it is open.

Top
---

The top was built on run 4's partition (its views and GDS copied into the
build), with 11b7d73's flow, so it shows items 2 and 3 apart from the new
partition. Its trim could still choose an ``sg13g2_buf_8`` at a pin, which
2232f24 then removed.

========================  ==================  ================================================
Stage                     Setup / hold (ns)   Note
========================  ==================  ================================================
tree                      -3.478 / -1.982     26 leaf wires over 500 um split (2 before)
global route              +0.002 / -0.034
detailed route            -0.163 / +0.017     no clock net over the antenna rule
ECO round 1               +0.085 / +0.042     2 clock-pin buffers, 6 slew misses of 0.01 ns;
                                              estimate +0.145, gap -0.060
ECO round 2               +0.149 / +0.051     no clock-pin buffer; estimate +0.149, gap 0.000
final                     +0.149 / +0.051     round 2 kept
========================  ==================  ================================================

The leaf wire limit removed every register-tree buffer that run 4's ECO
had added (nine). Two clock-pin buffers were left: one in front of
``u_eq3``'s trim buffer, a buf_8 whose pin read over 0.15 ns at slow, and
one on ``delaynet_26_clk``, an SRAM clock of the delay chain that the tree
builds after the leaf repair. Neither net broke the antenna rule after
routing, so the block reroute was not needed.

``signoff run signoff/kgde_top.toml --only
antenna,slack,clocks,electrical,routing,placement`` on this top passed
every item of slack (39), clocks (16), electrical (19), routing (6) and
placement (3). Its antenna check failed only on its pending row, because
nothing fails under ``kgde_top:antenna`` any more. The stricter antenna
deck found no marker on the merged GDS (0 gates, 0 above 200). Its
figures lie within 2% of the top's rows in ``runs/signoff.csv``::

    die_area_um2=6.9955e+06 cell_area_um2=3.8522e+05 wire_length_um=1.9288e+06
    setup_slack_ns=0.14947 hold_slack_ns=0.050739

Flat timing (``make flat_timing``) passes hold in both modes at every corner,
least +0.050 ns at fast (run 4: +0.039). Its setup at slow, -0.059 ns, is
run 4's partition path.

The partitions' registers against the top's, at slow and fast, by
``scripts/clock_offsets/offsets_all.sh`` (ns, mean, extracted wires of the
final database)::

    slow   u_eq0 -0.170  u_eq1 -0.172  u_eq2 -0.166  u_eq3 -0.082
    fast   u_eq0 -0.053  u_eq1 -0.042  u_eq2 -0.054  u_eq3 -0.009

Three partitions lie in the 0.13 to 0.21 ns band and spread by 0.090 ns.
``u_eq3`` stands 0.082 ns early. The ECO's buffer in front of its buf_8
left the trim's resizing no trim buffer to size, so it sized that buffer's
driver alone (``clock trim u_eq3 on the routed wires: -0.082 ns, driver
sg13g2_buf_8, buffer none``). 2232f24 keeps a buf_16 at every pin, which
neither of the other pins' buf_16 trims needed a second buffer for. It is
not built.

Block reroute trial
-------------------

``scripts/clock_pins/reroute_trial.tcl`` ran ``protect_clock_nets`` on run
4's final top, whose ``clknet_3_4_2_clk_regs`` broke the antenna rule at
286.9. The global route's repair put 2 jumpers on 2 nets, the diode pass
off the clock nets added 5, 47 and 3 diodes over three detailed routes,
and the net came out with no violation, every net passing and no router
violation. It took 85 minutes at 4 threads. On the Metal2 partition build
the same pass found its clock net but inserted no jumper, and the
net broke the rule again, so the stage now tries the reroute once and then
fails.

Not run
-------

The partition of this run was not built in one ``make`` run: its global
route, detailed route and ECO ran by hand on the Metal2 build's post-CTS
database, and no build ran with the frozen outline past the floorplan. The
top was not built on the new partition, 2232f24's trim was not built, and
the top's bench, mutants, DRC, LVS, IR, power and record checks were not
run on this run's top. The lock,
design, bench, coverage and mutant checks of both levels passed on
acd4a02's RTL (the first steps of ``make ci``), and so did the holding-slot
proof.
