Partition ECO, third attempt: best round, rows at the read pins
===============================================================

This run repeated only the partition's ECO stage and what follows it
(fill, final, GDS, the routed abstract at each corner in a session of its
own), from the routed database of ``eq_route_4``, with the ECO of commit
c4b6df3, at 8 threads, in a build folder of its own. The stages from the
tree to detailed routing were not run again: ``flow/backend.mk``, which every
stage reads, gained only the ECO's settings, so their stamps were rewritten
for its new content. The tree stage did run once by mistake before that, and
wrote a database identical byte for byte to the one it replaced. The release
run (``runs/release_1.rst``) rebuilds every stage from a clean checkout.

What ``eq_route_4`` left
------------------------

``signoff_2`` was SIGNOFF OPEN on two checks (``runs/eq_route_4.rst``):

* setup -0.012 ns at slow on ``u_history.forward_s3_reg`` to
  ``u_fir.imag_low_s4[0][45]_reg``. The path ends on an ``sg13g2_xnor2_1``
  driving 50 fF of wire to the register: 0.587 ns of delay, a slew of
  0.671 ns at the D pin, and 0.511 ns of setup time at that slew. Later
  rounds may only size, and the kit has no larger XNOR2.
* T1's ``B_DOUT[22]`` to ``[24]`` at up to 112 fF against 64 fF, since
  their restored read buffers stood about 150 um from the pins.

Reading the layout gave three more causes:

* The stage kept its last round, not its best: round 2 read -0.001 ns and
  round 3 -0.012 ns.
* Round 3 changed no net, yet read 11 ps worse. It had swapped pins on five
  cells, and a swap changes neither a cell's master nor its place, so the
  stage kept the swapped nets' old wires.
* The macros stand in one column (H0, H1, T0, T1). T0 (R0) has its pins on
  its lower edge and T1 (MX) on its upper one, so both face the 70 um channel
  between them. That channel is blocked for placement from y = 351.54 to
  393.12 um, and its free rows beside the pins were full. With its
  neighbours locked, a restored buffer could only go where a site was free.
  Leaving the cells within 20 um of each read pin unlocked (553 cells) did
  not help: the buffers still went up to 85 um away, and 1,786 nets had to
  be rerouted, so global routing overflowed (GRT-0116). That change was
  dropped.

Changes (``flow/scripts/eco.tcl``, ``flow/backend.mk``)
-------------------------------------------------------

* Each round writes its setup, hold and electrical count. The stage keeps
  the round with the fewest failing classes, then the fewest electrical
  misses, then the least negative slack. ``ECO_ROUNDS`` is 4.
* Where a read pin restored in the round faces a channel blockage within
  30 um, the blockage gives up ``ECO_READ_ROWS`` = 2 rows on that side.
  Here the channel blockage went from y = 351.54-393.12 um to
  359.10-385.56 um.
* After repair, each path that still misses setup (the worst 50) gets an
  ``sg13g2_buf_4`` on its slowest input over 0.3 ns, placed beside that
  input's driver. This is done only where hold through the pin keeps at
  least 0.1 ns over the hold margin, and in every round, since it uses
  ``insert_buffer`` and not ``repair_timing``'s buffering.
* A net is rerouted when its pins change as well as when a cell on it moves
  or is resized. This covers pin swaps, and loads moved onto a new buffer.

Rounds
------

==========  =========  =========  ==================  ============
Round       Setup, ns  Hold, ns   Electrical misses   Nets routed
==========  =========  =========  ==================  ============
before      -0.896     -0.120
1           +0.023     +0.057     12 (slew)           609
2           +0.051     +0.057     0                   13
==========  =========  =========  ==================  ============

Round 1 restored 59 read buffers, put 4 slow-input buffers on the FIR's
``imag_low_s4[0][45]``, ``real_low_s4[0][44]`` and ``[48]`` paths, and put
2 hold delay cells in. The restored read buffers stand at most 21.0 um from
their pins. Round 2 repaired the 12 slew misses (two of them 1.41 ns on a
rerouted wire buffer's net) and met every check, so the stage ended there
and kept round 2. Detailed routing left 0 violations in both rounds.

Sign-off
--------

``signoff run signoff/kgde_eq.toml --out <own folder>/signoff_5/kgde_eq``
on this layout, at commit c4b6df3::

    SIGNOFF PASS kgde_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable because the run was made outside the project's
usual checkout. ``signoff run --only lock`` in the usual checkout compares
the same files (``runs/release_1.rst``).

=========================================  ==============  ==============
Figure (sign-off)                          ``signoff_2``   ``signoff_5``
=========================================  ==============  ==============
Setup at slow, ``func`` (ns)               -0.012 (1)      +0.051
Hold at fast (ns)                          +0.053          +0.057
SRAM read pins over 64 fF                  3               0 (worst 44.7 fF)
Slew over limit (pins)                     0               0
Clock-pin slew at typical (ps)             71              64
Port register skew at slow (ns)                            0.235
Power, workload at typical (mW)            60.0            60.0
IR drop, VDD                               0.22%           0.22%
Cell area (um2)                            353,400         353,471
DRC (s)                                    clean           clean, 878
=========================================  ==============  ==============

The worst read path from each macro to its register at slow, timed on
this layout with its slow extraction (``make LEVEL=kgde_eq script
SCRIPT=scripts/sram_read_slack.tcl CORNERS=slow``)::

    H0 +0.410 ns, H1 +0.305 ns, T0 +0.227 ns, T1 +0.101 ns
    (eq_route_4: +0.406, +0.301, +0.166, +0.032 ns)

The partition's six mutant survivors are those of ``runs/bench_2.rst``,
where each is explained; the mutant check passes (90% and 85%).

The top was not rerouted on these views in this run. The release run builds
it from them.
