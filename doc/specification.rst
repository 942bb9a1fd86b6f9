Kyoto-GDE specification
=======================

Kyoto-GDE equalizes the group delay of four analog ports of a transparent
satellite processor. Each port's channelizer delivers one complex sample per
cycle of ``clk`` (137.5 MHz), bin by bin, 128 bins to a frame. A three-tap
complex FIR for each bin, running across frames, is applied in one equalizer
partition (``kgde_eq``) per port. The top level (``kgde_top``) sweeps pilot
tones across the bins, stores what the partitions' correlators measure, and
fits new taps for one bin of one port every 64 cycles while traffic keeps
flowing. Configuration arrives over a daisy-chained register ring on its own
clock (``ring_clk``, 25 MHz).

The ports and registers are listed in the interface description
(``doc/interface.rst``). Integration requirements, such as the channelizer's
oversampling, are in the integration notes.

Levels, clocks and modes
------------------------

===================  ==============================================================
Name                 Description
===================  ==============================================================
``kgde_top``         the subsystem: spine logic, four estimate stores, four
                     partition instances ``u_eq0`` to ``u_eq3``
``kgde_eq``          the equalizer partition, hardened once and placed four times
``clk``              sample clock, 7.27 ns in mode ``func``, 40 ns in ``shift``
``ring_clk``         register ring clock, 40 ns in both modes, asynchronous to
                     ``clk``, top level only
``func``             functional mode, ``scan_en`` = 0 and ``scan_mode`` = 0
``shift``            scan shift, ``scan_en`` = 1 and ``scan_mode`` = 1
===================  ==============================================================

The partition has one clock. The ring ends at the top, so every partition
input is synchronous to ``clk``. ``scan_mode`` bypasses the reset
synchronizers and opens every clock gate so that the tester controls them.

The sizing parameter ``CORRELATORS`` (1 to 3) is set once, in
``rtl/kgde_params.vh``, and never overridden at an instance. The measured
cell counts for each setting are recorded in ``runs/``.

The plan sizes the partition at about 16,000 logic cells and the top's own
logic at about 14,000. The size limits are ceilings at twice each estimate,
32,000 for the partition and 28,000 for the top, because synthesis settings
alone can move a count by half. At ``CORRELATORS`` = 1, synthesis gives
16,762 logic cells for the partition and 16,886 for the top's own logic.

Resets
------

``rst_n`` resets the sample domain and ``ring_rst_n`` the ring domain. Each
is asserted asynchronously and released through a two-stage synchronizer on
its own clock at the top. ``rst_n`` must be held low for at least
4 ``clk`` cycles and 3 ``ring_clk`` cycles (120 ns), and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles (160 ns). These lengths clear both synchronizers
and the handshake flops of the ring node on either side.

A reset of the sample domain alone:

* clears every ``clk`` register, including the partitions, the sweep, the fit
  queues and the ``clk``-side configuration registers;
* starts initialization (below), during which no sample, tap write or pilot
  command is accepted and ``tx*_valid`` stays low;
* when it ends, makes the ``clk`` side request one full reload of the ring
  shadow registers, so that the configuration that was written before the
  reset returns without a new write.

A reset of the ring domain alone:

* clears the ring shadow registers and the ring side of the handshakes, and
  holds ``ring_out`` and ``ring_frame_out`` low;
* never loads anything into the ``clk`` domain: while the synchronized
  ``ring_rst_n`` is low no load is made, and the running configuration stays
  in use;
* when it ends, copies the ``clk``-side configuration back into the shadow
  registers before the node acts on any frame. Frames that arrive during the
  copy (at most 16 ``ring_clk`` cycles) are passed on as any frame is, with
  only ``hop`` decremented, and are not acted on. A later write therefore
  loads the running values of every register it does not change.

If ``rst_n`` is low when a ring reset ends, no copy is made, because the
``clk``-side registers hold their reset values. The shadow registers keep the
reset values of the register map (``PORT_CFG`` 0x0010_0240, ``SWEEP_CFG``
0x0004_4000), and the node acts on frames within the same 16 ``ring_clk``
cycles. A write taken then changes its shadow register and is loaded by the
reload when ``rst_n`` ends, and a read returns 0. A copy that ``rst_n`` cuts
before its acknowledge is seen is dropped in the same way, and the shadow
registers keep their reset values.

Each side of the ring node registers a load, a read reply or a copy one cycle
before it takes the data. A reset that clears the handshake flops at slightly
different instants can therefore cancel a transfer but never start one.

The node's delay line leaves reset with the synchronized ``ring_rst_n``,
two ``ring_clk`` edges after the release. The ring must therefore stay idle
until the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises; a
frame that starts earlier loses its first bits.

Initialization
--------------

After ``rst_n`` ends, every partition writes identity taps (h0 = 1, h1 = h2 =
0) to both tap banks and zeros to the history store, one address a cycle for
256 cycles, with or without traffic, and only then raises ``sts_ready``. The
top fills every estimate store word with the nominal response (I = 16384,
Q = 0) in the same 256 cycles. ``sts_ready`` rises at most 270 ``clk`` cycles
after ``rst_n`` rises at the pin. Until then samples are dropped, and tap
writes and pilot commands are ignored.

Number formats
--------------

==================  =======  ==========================================
Quantity            Bits     Format
==================  =======  ==========================================
sample I, Q         10       signed integer, -512 to 511
h0 I, Q             10       signed, LSB 2^-8, range -2 to 2 - 2^-8
h1, h2 I, Q         10       signed, LSB 2^-12, range -1/8 to 1/8 - 2^-12
pilot I, Q          10       signed integer
frequency word      16       signed, one LSB is ``clk`` / 65536
phase               16       unsigned, one LSB is 2 pi / 65536
estimate I, Q       16       signed, nominal response 16384
tap word            60       {h2_q, h2_i, h1_q, h1_i, h0_q, h0_i},
                             h0_i in bits 9:0
==================  =======  ==========================================

Sine table
~~~~~~~~~~

The pilot generator and the correlators share one table definition. For an
index i from 0 to 255, ``COS[i] = round(128 cos(2 pi i / 256))`` and
``SIN[i] = COS[(i - 64) mod 256]``, with values from -128 to 128. A phase
``ph`` selects entry ``ph[15:8]``.

Rounding
~~~~~~~~

Unless stated otherwise, a right shift by k with rounding is
``(x + 2^(k-1)) >>> k`` (round half up), and saturation to n bits clamps to
the signed n-bit range.

Equalizer partition
-------------------

Every partition port is registered at the pin, with no logic between the pin
and the flop.

Bin sequencer
~~~~~~~~~~~~~

A valid sample (``rx_valid`` = 1) gets the bin number of a counter that
counts valid samples modulo 128 and is cleared by the frame marker. A valid
sample with ``rx_frame`` = 1 is bin 0. ``rx_frame`` is ignored while
``rx_valid`` is low. It then raises no frame error, and neither the
correlators nor the tap banks take it as a marker. A frame error is raised
when a marker arrives while the count is not 0 (early marker, the count
restarts at 0), or when the count reaches 0 without a marker (missing or late
marker, the sample is taken as bin 0). Each frame error gives a one-cycle
pulse on ``sts_frame_error``.

History store
~~~~~~~~~~~~~

Two two-port 256x32 macros behind one wrapper hold x[n-1] (macro H0) and
x[n-2] (macro H1) of each bin at the bin's address (addresses 128 to 255 are
unused and are cleared by initialization). Port A reads when a sample
arrives and port B writes back x[n] into H0 and the old x[n-1] into H1 two
cycles later. When a bin returns before its write-back has been made (two
frame markers close together), the read takes the write data instead, so the
history is always that of the bin's last two samples and the macros never see
a read and a write of one address in one cycle. History is kept in sample
order of arrival, whatever the frame errors.

Tap store
~~~~~~~~~

Two two-port 256x32 macros (T0 holds tap word bits 29:0, T1 bits 59:30) hold
an active and a shadow bank. The word for bin b in bank k is at address
``128 k + b``. A 128-bit register gives each bin's active bank, all 0 after
reset. The FIR reads the active bank on port A.

A tap write (``tap_wr`` with ``tap_bin`` and the fit in ``tap_data``) is a
read-modify-write on port B. The active word of the bin is read, each of its
six coefficients is stepped toward the fit, and the result is written to the
shadow bank. With d = fit - old and L = ``cfg_leak``:

* d = 0 gives new = old;
* otherwise the step is ``|d|`` for L = 0 and ``(|d| + 2^(L-1)) >> L`` for
  L > 0, raised to 1 if it is 0, and new = old + sign(d) x step.

A tap therefore never passes the fit and reaches it exactly after enough
writes. A bin that has been written since the last frame marker swaps banks
at the next valid sample with ``rx_frame`` = 1, never in between. When bin 0
swaps, that sample itself is read from the new bank. A write whose
``tap_wr`` is at the partition pin in cycle c is made in cycle c + 4 and
counts for frame markers at the partition's ``rx`` pins from cycle c + 5 on.
A marker before that swaps first, and the write then steps from the newly
active word. A second
write to the same bin before that marker starts again from the active word
and replaces the first result. Tap writes are at least 16 cycles apart
(the fit engine sends at most one every 64 cycles).

FIR
~~~

For the sample of bin b in frame n,
y[n] = h0 x[n] + h1 x[n-1] + h2 x[n-2], with complex products:

.. code-block:: text

   acc_i = 16 (h0_i x0_i - h0_q x0_q) + (h1_i x1_i - h1_q x1_q) + (h2_i x2_i - h2_q x2_q)
   acc_q = 16 (h0_i x0_q + h0_q x0_i) + (h1_i x1_q + h1_q x1_i) + (h2_i x2_q + h2_q x2_i)
   y_i   = sat10((acc_i + 2048) >>> 12)
   y_q   = sat10((acc_q + 2048) >>> 12)

With ``cfg_bypass`` = 1 the output is x[n]. The taps are those of the bank
that is active when the sample is read. ``tx_frame`` is the sample's own
``rx_frame``. While ``tx_valid`` is low, ``tx_frame``, ``tx_i`` and ``tx_q``
hold their last values.

Pilot correlators
~~~~~~~~~~~~~~~~~

The partition holds ``CORRELATORS`` correlators. ``pref_load`` loads
``pref_freq`` into correlator ``pref_sel`` (a value of ``pref_sel`` at or
above ``CORRELATORS`` is ignored) and derives its bin,
``(pref_freq + 16448) >> 8`` taken modulo 128. ``pref_start`` arms every
loaded correlator, and ``pref_abort`` ends every armed dwell with no estimate
and unloads every correlator.

Each armed correlator runs its own copy of the spine oscillator. Let the
pilot pins hold sample 0 of the dwell in cycle c0 (the cycle in which the
port's ``pilot_on`` rises), and let A = ``cfg_loop_delay`` (16 to 1023). For a
frame marker that is at the top's ``rx<p>_frame`` pin in cycle c, with
c >= c0 + A, the reference phase is ``ph = (c - c0 - A) x freq`` modulo 2^16,
and the reference is r = ``COS[ph[15:8]] + j SIN[ph[15:8]]``. The first two
markers at or after cycle c0 + A are settling frames, which give the
channelizer's window time to fill with the new tone. From the third such
marker on, the sample of the correlator's bin in each frame is multiplied by
the conjugate reference of its own frame and accumulated:

.. code-block:: text

   acc_i += x_i r_i + x_q r_q
   acc_q += x_q r_i - x_i r_q

After exactly 2^D samples of its bin, D = max(``cfg_dwell``, 1), the
correlator sends ``est_i = sat16((acc_i + 2^(D-1)) >>> D)`` and ``est_q``
alike, with ``est_sel`` its index and ``est_error`` = 1 if a frame error was
raised between the first settling marker and its last accumulated sample.
``est_error``, ``est_sel``, ``est_i`` and ``est_q`` hold their values
while ``est_valid`` is low. The correlator is then idle until loaded and
started again. A load into an armed correlator is ignored, and an abort in
the same cycle as a start wins. With a unity loop (the
pilot returned unchanged into the bin) the estimate is the nominal 16384
within the table's accuracy (COS^2 + SIN^2 lies between 16253 and 16562, and
the reference drops the low 8 phase bits, so a unity estimate lies within
0.6% in size and 0.8 degrees in phase). ``cfg_dwell`` and ``cfg_loop_delay``
are taken at ``pref_start``.

The correlator's oscillator and loop-delay count run on a clock that is
enabled from ``pref_start`` until the dwell ends or is aborted, so a gap in
traffic never stops the reference. The accumulator runs on the partition's
gated clock, since it changes only with a valid sample. When several
correlators finish in one cycle, the lowest index is sent first and the rest
follow on the next cycles.

Clock gate
~~~~~~~~~~

One clock gate next to the ``clk`` pin feeds everything but the input port
flops, the idle detector, the tap-bus and pilot-reference port flops and the
correlators' oscillators. It opens for initialization, a valid sample, a tap
write or a pilot-reference command, and closes once the pipeline and any
write have drained. An armed dwell alone does not hold it open.

Datapath pipeline
~~~~~~~~~~~~~~~~~

Counted in ``clk`` edges from the top's input register (edge 0). The macros'
read data appear 5.3 ns after the clock at the slow corner, so each read is
captured in a register at the macro's pins and nothing else shares that
cycle.

====  =======================================================
Edge  Stage
====  =======================================================
0     top input register, at the west edge
1     partition input register
2     history and tap addresses latched by the macros
3     read data captured at the macro pins
4, 5  products, as two stages of partial-product reduction
6     sum of the six products for I and for Q
7     round and saturate, partition output register
8     top output register, at the east edge
====  =======================================================

A sample at the ``rx`` pins before edge k is at the ``tx`` pins after edge
k + 8, on every port, with any taps and in bypass.

Top level
---------

Point positions
~~~~~~~~~~~~~~~

Bins are spaced at clk / 256, half their own sample rate, and bin b is
centred on (b - 64) clk / 256. Each bin has two measurement points, point 0
a quarter of the bin spacing below the centre and point 1 a quarter above:

.. code-block:: text

   k    = 2 b + p                      (point index, 0 to 255)
   freq = 256 (b - 64) - 64 + 128 p    (frequency word)

The 256 points are evenly spaced at clk / 512, so the upper edge of bin b
lies midway between point (b, 1) and point (b + 1, 0).

Sweep order and dwells
~~~~~~~~~~~~~~~~~~~~~~

A dwell measures ``CORRELATORS`` points of one parity in adjacent bins. With
C = ``CORRELATORS`` and G = ceil(128 / C), dwell j (0 to 2G - 1) has group
g = j >> 1 and parity p = j & 1, and measures points (b, p) for
b = C g to min(C g + C, 128) - 1, with correlator i taking bin C g + i. A
sweep is 256 dwells at C = 1, 128 at 2 and 86 at 3.

Tones in one dwell are one bin spacing apart, so in each frame the relative
phase of two neighbours turns by pi, and over an even number of frames each
cancels from its neighbours' estimates. The shortest dwell is therefore two
frames (``cfg_dwell`` = 1). At ``CORRELATORS`` = 3 the outer two tones are
two bins apart and do not cancel, so their separation then rests on the
channelizer's rejection at 1.75 to 2.25 bin spacings (the model's
channelizer with a 256-sample Hann window leaves up to 7% there). At 1 and 2
every pair cancels.

With continuous traffic, the last sample that a correlator accumulates is at
the top's ``rx`` pins at most A + 2^D x 128 + 384 cycles after ``pref_start``.
This is two cycles to c0, the loop delay, up to 127 cycles to the next marker,
two settling frames, 2^D - 1 accumulating frames and up to 127 cycles to the
bin in the last one. The estimate reaches the sequencer 12 cycles after that
sample, and it is still taken in the cycle in which the timeout expires.
``SWEEP_CFG.timeout`` x 128 must therefore be at least A + 2^D x 128 + 396
cycles, so with the largest timeout of 255 frames ``cfg_dwell`` must be 7 or
less, and with the reset timeout of 64 frames, 5 or less.

Sweep sequencer
~~~~~~~~~~~~~~~

The sequencer runs while ``SWEEP_CFG.run`` is 1. A sweep starts with every
port whose ``PORT_CFG.enable`` is 1 and whose partition is ready. Clearing
``run`` ends the sweep at once. The running dwell is aborted, its later
estimates are not written, and the sweep is not counted. Setting ``run``
again starts a new sweep at dwell 0. For each dwell the sequencer:

1. loads the dwell's points into the spine oscillators and, with
   ``pref_load``, into correlators 0 to C - 1 of every partition;
2. waits until no taking-part port's fit queue is full;
3. raises ``pref_start`` to each port taking part, restarts the oscillators
   at phase zero, and sends the pilot with ``pilot_on`` high for every one of
   those ports until the dwell ends;
4. waits for one estimate from each correlator of each such port, or for the
   timeout (``SWEEP_CFG.timeout`` x 128 cycles from ``pref_start``). A new
   timeout applies to the running dwell, and one that has already passed
   ends it.

An estimate without ``est_error`` is written to the port's store at
``2 b + p``. The ports whose estimate carried ``est_error`` repeat the dwell
together, while the others wait. After ``SWEEP_CFG.tries`` tries with an error, or on a
timeout, the port is sent ``pref_abort`` and is dropped for the rest of the
sweep, and its remaining points are left for the next sweep, so one faulty
port never stops the others. After a ``pref_abort`` the sequencer ignores
that port's estimates for 16 cycles and loads the next points only after
them, so an estimate that crossed the abort is never stored as the next
dwell's. The pilot outputs are zero and ``pilot_on`` low between dwells and
while no sweep runs. A sweep with no port left runs through its remaining
dwells without pilot and counts as completed.

A port whose ``PORT_CFG.enable`` is cleared during a sweep stays in the
sweep. Its partition ends an armed dwell with no estimate as the enable
falls, and ignores ``pref_load`` and ``pref_start`` while it is disabled.
A dwell of the port that is running then times out and drops the port. If
none is running, the port's next dwell does the same unless the enable is
set again before that dwell's ``pref_load``. Every estimate that is stored
is thus the measurement of its own point.

Pilot generator
~~~~~~~~~~~~~~~

C oscillators at the sample rate, each a 16-bit phase accumulator that
starts at zero on the dwell's start and adds its point's frequency word every
cycle. Sample n of a dwell is
``pilot_i = sum over i of COS[(n freq_i)[15:8]]`` and ``pilot_q`` alike with
``SIN``, which never exceeds 384 in size.

Estimate stores
~~~~~~~~~~~~~~~

One single-port 256x32 macro per port, address ``2 b + p``, I in bits 15:0
and Q in bits 31:16, filled with the nominal response by initialization.
Estimate writes, fit reads and ring reads meet here. An estimate write takes
the cycle, then a fit read, then a ring read. A read in the cycle after a
write to its address returns the new word.

Fit engine
~~~~~~~~~~

Bin b of port p is queued once its own points and point (b + 1, 0) have been
written in the current sweep (bin 127 needs only its own points). A bin is
queued at most once a sweep. Each port has a queue of 4 bins. A fit starts
at most every 64 cycles, and a round-robin arbiter, whose pointer moves to
the port after the granted one, picks the port. After reset the pointer is
at port 0. A port with a queued bin is therefore served within four fits.
The fit reads P0 = (b, 0), P1 = (b, 1), L = (b - 1, 1) and U = (b + 1, 0)
from the port's store, with P0 standing in for L at bin 0 and P1 for U at bin
127. It then computes, in integers:

.. code-block:: text

   S_lo = L + P0,  S_c = P0 + P1,  S_hi = P1 + U          (17-bit complex sums)
   for each S: M = S_i^2 + S_q^2
               v_i =  sign(S_i) min(131071, floor((2^30 |S_i| + M) / (2 M)))
               v_q = -sign(S_q) min(131071, floor((2^30 |S_q| + M) / (2 M)))
               (M = 0 gives v = 131071 + j0)
   D  = v_hi - v_lo
   G1 = (-D_q) + j D_i
   A2 = v_hi + v_lo
   B2 = 2 v_c - G1
   H0 = A2 + B2,   H2 = B2 - A2,   H1 = 2 s G1,   s = +1 for even b, -1 for odd b
   h0 = sat10((H0 + 128) >>> 8),  h1 = sat10((H1 + 8) >>> 4),  h2 = sat10((H2 + 8) >>> 4)

v is the inverse of the response S / 2 relative to the nominal, with LSB
2^-14. The bin's FIR then meets v_c at the bin centre and the interpolated
inverses v_lo and v_hi at its lower and upper edges; both bins that share an
edge use the same two points there, so the equalized response is continuous
across it. Because the channelizer keeps each bin's absolute phase, a bin
with odd b has its centre at pi per frame, which the sign s allows for. With
every estimate nominal the fit is h0 = 256 (1.0) and h1 = h2 = 0. The result
is sent to the port's partition as a tap write with ``tap_bin`` = b, with
``tap_wr`` at the partition pin 62 cycles after the cycle in which
``fit_start`` is at the top's pin. A new fit can be granted every 64 cycles.
The four reads yield to estimate writes of the same store, and each write
holds a read back by one cycle. The engine allows for up to three such
cycles, as many as the port's correlators can write during the reads, so
both figures hold at every setting of ``CORRELATORS``.

Between fits the taps of a bin are a sum of three terms that each meet one
condition exactly, so the remaining error is that of the interpolation
itself: the edge inverse is the inverse of the mean of two points a quarter
bin on either side, which for a smooth response differs from the true edge
inverse by a second-order term, and the tap rounding adds at most half an
LSB of each tap. The taps' ranges bound what can be corrected: h0 saturates
for a response below 0.5, and h1 and h2 correct a residual delay of up to
about 10 cycles. ``cfg_leak`` values from 11 to 15 step by one LSB, as 10
does.

Register ring node
~~~~~~~~~~~~~~~~~~

The ring protocol and register map are in the interface description. Writes
go to ring-domain shadow registers, and each write ends with a toggle
handshake that loads every shadow register into its ``clk``-domain register
together. Reads fetch the ``clk``-domain value through a second handshake.

Clock gates
~~~~~~~~~~~

Every group of the top's ``clk`` registers that changes only on an event is
behind its own clock gate, so that an idle subsystem clocks little beyond its
trunk. A gate opens on its registers' load conditions and stays open until
every pulse they hold has fallen, and each register keeps its load condition
behind the gate.

=========================  =================================================
Registers                  Gate open while
=========================  =================================================
port input register        ``rx_valid``
port output register       the partition's ``tx_valid``
spine estimate registers   any partition's ``est_valid``
sweep sequencer            ``run``, a state other than idle, or the guard
fit queues and grant       a bin offered, held or queued, or a grant slot
fit engine                 ``start``, or a phase other than idle
estimate stores            filling, a write or accepted read, or a request
                           or its read data in flight
sample-domain registers    a shadow load and the cycle after it, a frame
                           error, or a ring read waiting
pilot generator            a load, go or stop, or a tone running or draining
=========================  =================================================

The valid and status flags at the spine, the handshake and synchronizer
flops, the SRAMs' clock pins and the ``ring_clk`` domain stay on the
free-running clock.

Floorplan and clocking
----------------------

The partition is a 1.6:1 rectangle at 52% utilization, counting cells and
macros. Its four macros stand in one column against the north edge, pins down:
from the north, H0 (R0), a 70 um channel, H1 (MX), T0 (R0), a 70 um channel
and T1 (MX). No vertical layer crosses a macro, so every net into a channel
leaves along it at the column's ends: a channel holds only the tie cells of
its macros' pins and, in the two rows beside each macro, repairs of their
nets; the rows between are kept clear. The input registers and the bin
sequencer are west of the column, the FIR east of it, and the correlators, the
tap read-modify-write and the south interface in the band below it. Metal1 to
Metal5 carry signals, with Metal5 and TopMetal1 for the grid, Metal5 straps
across the macros' Metal4 supply pins, and supply pins on TopMetal1.

The partition's grid has Metal1 rails at every row boundary, TopMetal1
straps 2.2 um wide every 76.8 um, and Metal5 straps 1.2 um wide every 30
rows (113.4 um), placed mid-row and outside both macro channels. The rails
reach TopMetal1 through a via stack at every crossing, and the Metal5
straps join TopMetal1 where they cross it. A Metal5 strap must keep at
least 0.9 um from a rail of the other net, or the rail's via stack cannot
pass, which limits the strap to 1.4 um at this row height. The TopMetal1
straps end at the north and south edges as the supply pins.

The partition's share of the static IR drop is 1.5% of the supply, 18 mV
at 1.2 V. The sustained workload draws 59.4 mW (49.5 mA) at the typical
corner. Each of the 19 TopMetal1 straps of a net then carries about
2.7 mA over 886 um, fed from both ends, and drops I R L / 8 = 2.8 mV at
0.0095 ohm/um. A rail between two straps of its net drops 0.07 mV, and a
via stack, at 20 ohm for each cut of Via1 to Via4, about 0.4 mV. The grid
therefore holds the drop near 3.3 mV (0.3%), and sign-off's analysis of the
routed partition gives 2.4 mV (0.20%).

The top places two partitions above a horizontal spine (R0) and two below it
(MX), so that every partition's south edge faces the spine. Port 0 is
north-west, 1 north-east, 2 south-west and 3 south-east. The channel between
the two columns is 40 um. The four estimate stores stand on the spine's long
sides, pins inward. The input registers are at the spine's west end, the
output and pilot registers at its east end, and the fit engine, sweep
sequencer, pilot generator and ring node in the centre. Signals use Metal1 to
TopMetal1 outside the partitions, and power uses TopMetal1 and TopMetal2.

``clk`` enters at the west edge and runs along the spine to a root at the die
centre, and from there to the four partition clock pins. The partition's
clock gate adds insertion delay behind its pin, so the top's tree drives each
partition pin early by the latency that the partition's timing view gives.

Port budgets
~~~~~~~~~~~~

Each boundary path is one cycle from a flop to a flop. Budgets count from the
mean clock arrival at the registers, and the port registers stay within
500 ps of that mean. A budget is the partition's share of the period for a
port group: the partition meets its paths in the share, and the top keeps
the rest of the period as the input or output delay. Hold budgets are 0 ns
at every port in both sets, since every flat hold slack is positive.

The first set gives every group a share of 2 ns. It was a uniform split
made before the floorplan existed, so it was not derived per interface.

The second set is derived once, from the first flat run (make flat_timing
on eq_route_3 and top_route_1). That run times each boundary path whole,
across the top's tree and each partition's tree, so its slack already
contains the clock offset between them (the partitions' registers stand
0.13 to 0.21 ns before the top's at the slow corner). For each group, the
path's part outside the partition is the period less the flat slack, the
partition's part and the uncertainty. The second share is therefore the
first share plus the worst flat slack over the four placements, less the
partition's own slack on that group under the first set, less 0.5 ns that
the top keeps as its margin, rounded down to 0.1 ns:

  share2 = share1 + min(flat slack) - partition slack - 0.5 ns

If the partition later takes its whole share, the flat path still has
0.5 ns. The reset share bounds the release of ``rst_n`` (a maximum delay).
Setup slacks in ns at the slow corner in ``func``, and the shares in ns,
are given below. The scan group's share shrinks, because its flat slack
is the smallest.

==========================  ========  ========  ========  ========  =========  ==========  =======  =======
Port group                  u_eq0     u_eq1     u_eq2     u_eq3     Worst      Partition   Set 1    Set 2
==========================  ========  ========  ========  ========  =========  ==========  =======  =======
rx                          +4.715    +4.604    +4.494    +4.553    +4.494     +0.428      2.0      5.5
tx                          +5.309    +5.187    +5.424    +5.183    +5.183     +0.517      2.0      6.1
tap bus                     +3.780    +3.691    +3.535    +3.692    +3.535     +0.110      2.0      4.9
pilot reference             +4.223    +3.858    +3.979    +3.861    +3.858     +0.120      2.0      5.2
estimates                   +4.301    +2.985    +4.300    +3.093    +2.985     +0.443      2.0      4.0
configuration and status    +4.351    +4.090    +4.099    +4.078    +4.078     +0.206      2.0      5.3
reset                       +1.550    +1.303    +1.181    +1.245    +1.181     +0.130      2.0      2.5
scan                        +0.755    +0.703    +0.741    +0.907    +0.703     +0.327      2.0      1.8
==========================  ========  ========  ========  ========  =========  ==========  =======  =======

The shift mode keeps the same shares in its 40 ns period. The
constraints hold both sets (``sdc/kgde_eq_budgets.tcl``, generated by
``scripts/rebudget/derive.py`` from ``runs/rebudget/inputs.csv``), and the
partition is signed off with the second. Set ``budget_set`` to 1 before
reading a mode's SDC to take the first.

RTL freeze
----------

The RTL is frozen at commit 4c10554. After it, a change to ``rtl/`` needs a
reason from a report, a review case or a failing test, written in its
commit message and in the run record that shows it.

Two changes followed the freeze. The first is the top's clock gates (commit
118bb0a), whose reason is the idle power report of the first whole sign-off,
21.94% of the workload's power against 15% (``runs/idle_gating.rst``).

The second holds the history store's forwarding select in one register for
each group of five mux bits, with a ninth copy for the write-back. Its reason
is the partition's setup path from ``forward_s3`` into the FIR, which missed
by 0.059 ns in candidate run 4, 0.98 ns of it in the select's buffer tree
(``runs/eq_setup_trace.rst``). The function and the latency of 8 cycles are
unchanged.

Design for test
---------------

Every flop is a scan flop. Chains hold at most 400 flops each and one clock
each. The partition has 6 chains (``scan_in[5:0]``, ``scan_out[5:0]``). The
top has 31: chains 0 to 23 run through the partitions (chain 6p + c is chain
c of ``u_eq<p>``), chains 24 to 29 hold the top's ``clk`` flops and chain 30
its ``ring_clk`` flops. No chain ends on a synchronizer's first stage. The
SRAMs' built-in self-test pins are tied off inactive, and their ``*_DLY``
pins are tied to 1.
