Integration notes
=================

Kyoto-GDE is delivered as one hard macro, ``kgde_top``, with the four
equalizer partitions placed inside it. The chip carries two of them, one for
each group of four analog ports. This note gives what you need to place and
time the macro, and what the rest of the chip must provide for the
equalizer to work as specified.

Outline and pins
----------------

===========================  ==============================  ============================
Item                         ``kgde_top``                    ``kgde_eq`` (inside)
===========================  ==============================  ============================
Die                          2956.32 x 2366.28 um            1448.16 x 907.20 um
Aspect (width / height)      1.249                           1.596
Signal layers                Metal1 to TopMetal1             Metal1 to Metal5
Supply pins                  VDD, VSS on TopMetal2           VDD, VSS on TopMetal1
West edge                    ``clk``, ``rst_n``, ``rx*``     ``rx_*``
East edge                    ``tx*``, ``pilot*``,            ``tx_*``
                             ``fit_*``
North edge                   ``ring_*``, ``scan_*``
South edge                                                   tap bus, pilot reference,
                                                             estimates, configuration,
                                                             status, reset, scan
===========================  ==============================  ============================

Signal pins sit on Metal3 and Metal5 on the west and east edges and on
Metal2 and Metal4 on the north and south edges, at a 2 um pitch (0.5 um on
the top's north edge, whose run stays inside the channel between the two
north partitions). The partitions stand in two columns with a 39.84 um
channel between them, the north pair in R0 and the south pair mirrored
(MX), so that every partition's south edge faces the spine. The exact pin
positions are in the LEF of the hand-off.

Supplies and IR drop
--------------------

The 3% static IR drop allowed per rail is shared between the levels: 1.5%
in the partition below its TopMetal1 pins and 1.5% in the top's grid above
them. Feed both supply nets over the whole TopMetal2 strap set of the macro.
The top's TopMetal2 straps are 4 um wide every 80 um, below the width at
which the kit's wide-line spacing rule applies.

In the release run (``runs/release_2.rst``), static drop at slow was
0.22% (VDD) and 0.15% (VSS) in the partition alone and 0.16% on each rail
in the top alone, each fed at its own supply pins. Across both levels, at
the workload's activity (each partition 49.3 to 49.5 mW, the top's own
cells 18.3 mW), the worst drop was 0.91% on VDD and 0.81% on VSS, both in
the top's grid east of the die centre, at (1637.5, 982.8) and
(1625.5, 963.9) um; the worst point inside a partition was 0.73% (VDD,
``u_eq0``).

Antenna figures
---------------

The partition's LEF abstract carries antenna figures for every signal pin,
so that the chip's antenna check can judge the wires it brings to a
partition pin. They are counted from the routed partition:

=============================  ===================================================
Statement                      What it counts
=============================  ===================================================
``ANTENNAGATEAREA``            gate area of the cells and SRAM pins that an input
                               reaches inside, from the kit's LEFs
``ANTENNADIFFAREA``            diffusion on the pin's net inside that the
                               partition's wire joins to the pin on the pin's
                               layer or below: the driver of an output, the
                               diode at each input
``ANTENNAPARTIALMETALAREA``    the inside wire's metal by layer, vias and router
                               patches included
``ANTENNAPARTIALCUTAREA``      the inside wire's cuts by layer
=============================  ===================================================

Every input except ``clk`` has a diode inside (``port_diode_*``). The flow
reserves it before global placement in the rows nearest the pin, fixed
there: for a pin on Metal2 at the south edge, with the diode's own pin on
the pin's track within a site and a half, so that one straight Metal2 wire
joins them; for a pin on Metal3 at the west edge, in the free spot
nearest it. Global route joins each diode to its port's net once its
repairs are done (``flow/scripts/port_diodes.tcl``). The top reserves
the diodes of its own inputs the same way. Until 90ab5db the diodes were
placed after those repairs, in the free site nearest the pin; in run 9's
partition they stood 23 to 63 um from their pins, and the router joined
103 of the 140 above the pin's layer (``runs/release_10.rst``). A checker
such as OpenROAD's credits a pin's stated diffusion from the pin's own layer up, so the abstract states
a diode or driver only where the partition's wire reaches it without
climbing above the pin's layer. Where the wire joins it higher, a gate
inside meets your wire at the pin's layer before any diffusion, and the
pin is stated as a bare gate, with ``ANTENNAMAXAREACAR`` giving the inside
wire's own ratio. Protect such a pin on your side of the edge, beside the
pin, if your wire reaches it over a long run. When the abstract is
written, the flow lists the diffusion it left out, and it counts the
figures of eight pins a second time from the routed DEF, which must agree
within 2%. ``clk`` has no diode, since a diode on a clock net loads and
skews the tree, and neither level carries a diode on any clock net. Clock
nets meet the rule by their layers and jumpers instead. Inside the
partition they route from Metal3 up; at the top they route on every
signal layer, Metal1 to TopMetal1. A stage whose detailed route, or an
ECO round's, leaves a clock net over the rule puts a buffer (sg13g2_buf_16)
beside each gate that the checker names, so that the long wire ends at
the buffer's larger gate, and routes the buffered nets again from the
session's global routes. Only if a clock net is still over the rule does
it route the whole block again from jumpered guides, and it fails if a
clock net still breaks the rule then. Metal5 is the partition's
top clock layer, so a clock wire there gets no jumper, and the tree stage
keeps long clock wires off single register clock pins
(``runs/release_7.rst``). At the top, candidate runs 8 and 9 left two leaf
nets whose wire climbed to TopMetal1 towards the driver and hung a long
Metal5 run on one gate; the buffers answer them (``runs/release_8.rst``,
``runs/release_9.rst``).

Signal nets get diodes after each route, in rounds of a diode repair and
a detailed route, up to five. In the routing stages the rounds stop once a
round leaves the same nets over the rule as the round before; in the ECO
rounds they run all five while a net is over, since the database of the
last ECO round is the one signed off. The flow does not stop on a net
left over the rule: sign-off's antenna check, which reads the flow's
final database with its charged gate areas, judges it, and so does the
stricter deck on the GDS. Before 90ab5db the nets that the rounds left at
the top were wires into partition inputs that the abstract stated as bare
gates, with inside ratios up to 187.28 (``tap_data[28]``,
``runs/top_route_5.rst``), and on the development top of that record
sign-off's antenna check failed on one of them. In release run 11's
partition (``runs/release_11.rst``) 138 of the 140 diode inputs state
their diode, and the bare gates are ``cfg_leak[0]`` and ``tap_data[30]``,
whose diodes join on routing level 4, and ``clk``. On that run's top the
diode rounds left no net over the rule, sign-off's antenna check passed
and the stricter deck found no marker. If your own checker charges a bare-gate partition pin as
the flow does, keep your wire to it within the ratio that the abstract
leaves, or protect it on your side of the edge.

The kit's SRAM LEFs state each input's own antenna ratio inside the macro
(``ANTENNAMAXAREACAR``, up to 82.4 on the dual-port macro), which
OpenROAD's checker ignores. The flow reads every cell and macro LEF through
a copy whose gate areas are scaled so that the checker counts that ratio,
and the Metal1 of a cell's own pin, with a margin of 4 of the limit of 200
(``scripts/antenna_lef.py``). If your flow uses the same checker, do the
same with the SRAMs you place. ``make antenna_strict`` runs a stricter copy
of the kit's antenna deck, in which a layer's metal is excused only where
that layer already joins a diffusion.

Clocks
------

``clk`` enters at the west edge and runs along the spine to a root at the
die centre, which drives the four partition ``clk`` pins and the spine's
registers. Each partition gates its own clock near its root, so its
registers stand about 2.2 ns (slow) behind its ``clk`` pin. Each timing
view notes the registers' mean clock insertion at its head (``register
clock insertion``), besides the earliest register and the latest SRAM
clock pin that its clock-tree paths give. The top's tree drives each
partition pin early by that mean, less the offset that the partition's
port budgets assume: the partition's registers stand 0.17 ns before the
top's at slow, within 0.02 ns. A buf_16 at each partition pin, with the
tree buffer that drives it sized to suit, sets the offset after the tree,
and the ECO sizes the driver again on the extracted wires. The tree splits
every leaf wire longer than 500 um, so that a register's clock pin meets
the 0.15 ns slew limit without a buffer from the ECO. The tree also clocks each
estimate store 0.6 ns before the mean arrival at the top's registers.

Inside each partition ``clk`` feeds two trees from the pin: a free tree
of 131 registers, among them the input registers of the rx, tap bus, pilot
and configuration ports, behind a chain of delay buffers that matches it
to the other, and the tree behind the partition's root clock gate, with
1,556 registers and the SRAM clock pins. The port budgets count from the
mean arrival over all 1,715 registers, so the port registers' own arrival
against that mean is what your budget sees of the partition's skew. The
flow holds every port register within 0.5 ns of the mean at the tree, after
its repairs, at global route and at the final stage, at slow and fast, and
stops otherwise. The SRAM column leaves the clock layers (Metal3 to Metal5)
no upright track over the macros, so the tree stage places its buffers off
upright runs across the column, moves registers to the nearest leaf buffer
of their tree and moves a leaf buffer next to registers far from it
(``flow/scripts/clock_detour.tcl``, ``runs/port_clock_trace.rst``). In
candidate run 6 the port registers stood within 0.231 ns of the mean at
slow through detailed routing; that run's ECO then left one
0.653 ns late and stopped at the guard (``runs/release_6.rst``). The
development build of 5fe8982 (``runs/release_7.rst``) put them within
0.274 ns at slow and 0.128 ns at fast at its final stage, the latest a
correlator register that only the reset reaches; every port group stood
within 0.160 ns. Candidate run 8, ``make signoff`` from a clean checkout
of 4f48525, built the same partition, byte for byte: the guard read
0.207, 0.209, 0.200 and 0.274 ns at slow at the tree, after its repairs,
at global route and at the final stage, and 0.128 ns at fast at final
(``runs/release_8.rst``). Candidate run 10, ``make signoff`` from a
clean checkout of 90ab5db, read 0.261, 0.266, 0.156 and 0.255 ns at slow
at the same four stages, and 0.157, 0.158, 0.087 and 0.135 ns at fast
(``runs/release_10.rst``). Release run 11, with the partition's tree of
``sg13g2_buf_8``, read 0.209, 0.212, 0.163 and 0.150 ns at slow, and
0.089 ns at fast at final (``runs/release_11.rst``). At the top, the
partitions' registers stood -0.108, -0.097, -0.102 and -0.087 ns from the
top's mean at slow in that run (``u_eq0`` to ``u_eq3``), and the top's own
port registers within 0.367 ns of its mean.

``ring_clk`` (25 MHz) is asynchronous to ``clk``. It has a tree of its own
at the top and does not enter the partitions. In scan shift both clocks run
at 40 ns.

Port budgets
------------

Every boundary path between the spine and a partition is one cycle from a
flop to a flop, and budgets count from the mean clock arrival at the port
registers. The constraints hold two budget sets for the partition, and the
hand-off carries both. The first gives the partition 2 ns of every path and
the top 5.27 ns. It was a uniform split made before the floorplan, so it
was not derived per interface. The second is derived once from the first
flat run across both levels, with the clock offset between the spine's
tree and each partition's tree included, and leaves the top 0.5 ns of
margin on every group:

==========================  =========  =========
Port group                  Set 1, ns  Set 2, ns
==========================  =========  =========
rx                          2.0        5.5
tx                          2.0        6.1
tap bus                     2.0        4.9
pilot reference             2.0        5.2
estimates                   2.0        4.0
configuration and status    2.0        5.3
reset (release)             2.0        2.5
scan                        2.0        1.8
==========================  =========  =========

The figures are the partition's share. The derivation and the flat slacks
that drove each share are in the specification. The partition is signed
off with the second set. The macro's own top-level budgets are those of
the specification (``rx`` inputs 3.3 ns, ``tx`` outputs 2.9 ns, pilot
outputs 3.6 ns, ring ports 20 ns), with a ``sg13g2_buf_4`` as driver and
10 fF as load.

Resets
------

``rst_n`` resets the sample domain and ``ring_rst_n`` the ring domain. Each
is asserted asynchronously and released through a two-stage synchronizer
at the top, and either can be asserted alone at any time, in any order.
Hold ``rst_n`` low for at least 4 ``clk`` cycles and 120 ns, and
``ring_rst_n`` low for at least 160 ns. After ``rst_n`` the subsystem
initializes its stores and reloads the configuration from the ring's shadow
registers before it accepts samples. After ``ring_rst_n``, keep the ring
idle until the third rising edge of ``ring_clk`` after the release.

Register ring
-------------

The node is one stop on the chip's ring. A frame with ``hop`` = 0 on entry is
taken by this node, and every frame leaves 16 ``ring_clk`` cycles after it
arrived with ``hop`` decremented. Address the first subsystem on the ring
with ``hop`` = 0 and the second with ``hop`` = 1. A read returns its data in
the same frame, so a controller reads the answer from the frame as it comes
back round the ring.
The frame format, the registers and their reset values are in the
interface document. The ring ports are timed at 20 ns against ``ring_clk``.

Scan
----

Every flop is a scan flop, and ``scan_mode`` bypasses the reset
synchronizers and opens every clock gate. The top has 31 chains: chains 0
to 23 run through the partitions (chain 6p + c is chain c of ``u_eq<p>``),
chains 24 to 29 hold the top's ``clk`` flops and chain 30 its ``ring_clk``
flops. Chains 0 to 23 hold 284 or 285 flops (the
partition's six chains), chains 24 to 29 hold 373 or 374, and chain 30
holds 256, 9,326 flops in all (``make scan_shift`` in ``runs/release_2.rst``). No chain is longer than 400 flops, each chain has one
clock, and none ends on a synchronizer's first stage.



Channelizer
-----------

The channelizer must be twice oversampled. Its 128 bins are spaced at
clk / 256, half of each bin's own sample rate of clk / 128, so that every
frequency in the band lies inside two bins and a bin's two edges are
distinct frequencies of its FIR. The fit depends on this, because it sets the
FIR's response at both edges.

Each bin sample must keep the absolute phase of the input at its block time.
For a tone at frequency f, the sample of bin b in frame m must be
``G e^(j 2 pi f t_m)``, where ``t_m`` is the centre of the frame's window (the
cycle in which the frame marker of frame m is at the ``rx`` pins less the
loop delay), and G is the response of the analog path and of the bin's
filter. A channelizer that
turns each bin down to its own centre breaks this for odd bins.

The channelizer's window must span at most 256 input samples (two frames).
The correlators skip two frames after the loop delay so that the window
holds only the new tone when accumulation starts. A longer window leaves
part of the previous tone in the first accumulated frames.

Frame markers come with bin 0 of each frame. A marker off the count is
taken as a frame error: the sequence restarts, the port's status counts it,
and a dwell that saw it is repeated.

Pilot and loop delay
--------------------

``pilot_i`` and ``pilot_q`` carry the sum of the dwell's tones, at most 384
in size, and ``pilot_on`` tells which ports' injection DACs must inject them.
Set ``PORT_CFG.loop_delay`` of each port to the number of cycles from a pilot
sample at the ``pilot`` pins to the frame marker, at the port's ``rx`` pins,
of the block whose window is centred on that sample. This includes the DAC,
the analog path, the ADC and the channelizer's group delay (about 128 cycles
for a 256-sample window). An error of 128 cycles alternates the sign of
neighbouring bins, and the fit's shared edges then cancel. The value must lie between 16 and 1023. An error of one
cycle turns the phase of each point by 2 pi freq / 65536, which the fit
takes as a delay.

Known risks
-----------

Three risks of the specification bear on integration. Each is shown met,
or not, by the run named.

**Budget spread.** The tap-write bus and the pilot reference fan out from
the spine to all four partitions, and the east column sits far from the
channelizer. Flat timing on the second budget set passes every port group
at every placement, in both modes and at every corner. The least setup
slack through a group at slow is +3.342 ns on the tap bus and +3.656 ns on
the pilot reference (both at ``u_eq3``), +4.471 ns on ``rx`` (``u_eq1``)
and +0.404 ns on the release of ``rst_n`` (``u_eq3``). The least hold slack
at fast is +0.084 ns on ``tx`` (``u_eq0``). These come from the release
run, ``runs/release_2.rst``.

**SRAM read path.** The read from each partition macro to its register
has, at slow, +0.410 ns (H0), +0.305 ns (H1), +0.227 ns (T0) and +0.101 ns
(T1), with a buffer within 21 um of every read pin; the worst read pin
drives 44.7 fF against its 64 fF limit (``runs/eq_route_5.rst``, whose
partition the release run rebuilt byte for byte, ``runs/release_2.rst``).

**Clock offset.** Each partition gates its clock near its root, so its
insertion delay differs from the spine's. The second budget set was
derived from flat timing with the partitions' registers 0.13 to 0.21 ns
before the top's at slow, and the top's tree now holds them at 0.17 ns
(Clocks, above). The offset lands on every boundary path, and its effect
is inside the flat slacks above.

Physical hand-off
-----------------

``make handoff`` builds both levels and packs the top GDS with its four
partitions merged in, the partition's GDS, its LEF abstract and Liberty at
the slow, typical and fast corners, both final netlists, SPEF at each
corner (capacitance scaled as sign-off extracts), the top's SDC of each
mode, and the partition's SDC of each mode in both budget sets. It adds
the build's flat timing report (``make flat_timing``) and flat IR report
(``make flat_ir``), and stops if either is missing, ends without its
verdict or is older than the views. A manifest gives each file's size and
SHA-256 and the commit. ``make handoff HANDOFF_BUILD=no`` packs the views
as they stand in ``build/``, or in the folder that ``HANDOFF_FROM`` names.

Hand-off constraints
--------------------

The hand-off's SDC files are flat, with numbers. ``make handoff`` reads
each mode's project SDC in OpenROAD on the routed layout, with the
parasitics of all three corners and the sign-off helper
``/opt/signoff/sdc.tcl``, as sign-off reads it, and has OpenSTA write back
the constraints it holds. A file therefore holds only plain commands
(clocks, uncertainty, propagation, case analysis, derates, drivers, loads,
port delays and exceptions) and no ``source``, variable or
``at_mean_arrival``. It reads in OpenSTA with the hand-off's netlist and
the PDK's Liberty alone. The partition's files are written once for each
budget set, and a ``set_units`` line (ns, pF) heads each file.

The port delays count from the mean clock arrival at the registers. In the
project SDC, ``at_mean_arrival`` takes the propagated clock latency of each
register of the level at each corner (macros left out), averages it, and
returns ``-clock clk -reference_pin`` with the clock pin of the register
nearest that mean at every corner. The flat files keep that reference pin
and propagate their clocks, so OpenSTA adds the register's clock arrival,
at whatever corner you time, to every port delay. The head of each file
names the register and gives the mean. In the release build they are:

==========  ==========  ================================  ========  ========  ========
Level       Clock       Reference pin                     Slow, ns  Typ, ns   Fast, ns
==========  ==========  ================================  ========  ========  ========
kgde_top    clk         ``u_fit.held_double[9]_reg/CLK``  3.731     2.375     1.633
kgde_top    ring_clk    ``u_ring.in_count[3]_reg/CLK``    1.063     0.689     0.475
kgde_eq     clk         ``taps_s3[55]_reg/CLK``           2.483     1.587     1.085
==========  ==========  ================================  ========  ========  ========

Time the macro with its clocks propagated and the hand-off SPEF of the
corner. With ideal clocks the reference pin adds nothing, and each budget
then counts from the edge at the clock port, early by the mean arrival.

On the chip side, the budgets assume that the registers outside each port
take the clock when the macro's registers do: at the clock's arrival at
the macro's clock port plus the mean arrival at the same corner. Clock the
chip's registers at the ports at that time, or take the difference out of
the chip's side of each path. From that time, the path into an input port
has its maximum input delay, and the path out of an output port has its
maximum output delay before the next edge. The minimum delays are 0, so
the hold checks count from the same time.

``make handoff`` reads each file back in OpenSTA from the hand-off folder
alone, with every ``source`` refused, and compares each port's delays
(value, side, edge, clock and reference pin) and every other constraint
with the project SDC as the flattening read it. For the partition it also
compares the late input delay on ``rx_valid`` with the period less the
set's share. Any difference stops the hand-off, and ``sdc_check.txt`` lists
each file's port delays by group. ``make handoff_selftest`` shows the
readback stopping on spoiled files: a changed delay, a delay moved to the
falling edge or stripped of its reference pin, a changed derate or case
analysis, a ``source`` of the helper, other units, a port the design lacks
and the other budget set.
