Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan followed. Each
row gives a failing case that was shown, its severity, the fix that the
specification now carries (or why there is none), and the testbench run or
flow run that covers it. Bench runs are named by their plusargs, with the
case inside the run in parentheses. Every bench run named here passes on the
frozen RTL at both levels (``runs/bench_3.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With h1 as the main tap and bypass passing x[n-1], a sample left 136
       cycles after it entered, against the limit of 10.
     - serious
     - h0 is the main tap, identity is h0 = 1, and bypass passes x[n]. The
       latency is 8 cycles whatever the taps.
     - ``+test=workload`` (latency and spread figures with identity and
       fitted taps), ``+test=review`` (ports 1 and 3 bypassed over fitted
       taps)
   * - R2
     - A correlator reference that started at its port's first frame marker
       after the start command put a port- and dwell-dependent phase error of
       up to 2.45 rad between two points half a bin apart.
     - serious
     - The oscillators restart at phase zero on ``pref_start``. Each
       correlator keeps its own copy, delayed by ``cfg_loop_delay``, takes the
       reference at each frame marker and accumulates after the loop delay.
     - ``+test=workload`` (estimates against the loop model, ports at
       different frame alignments, repeated sweeps)
   * - R3
     - A truncated leak step left a tap up to 2^leak - 1 LSB short of the fit,
       and never moved it at a large leak.
     - serious
     - The step is rounded to nearest and is at least one LSB while the tap
       and the fit differ.
     - ``+test=workload`` (bins written twice at every ``cfg_leak``, each
       step checked against the rule), model checks (convergence at every
       leak)
   * - R4
     - With the partition clock gate closed, initialization never ran and
       pilot commands and tap writes reached gated flops and were lost.
     - serious
     - Pilot-reference and tap-bus port flops are on the free clock, and the
       gate opens for initialization and pending commands.
     - ``+test=reset`` and ``+test=ring`` (ready with no traffic),
       ``+test=review`` (pilot commands to a silent port), ``+test=taps``
       (tap writes while port 3 is silent)
   * - R5
     - A dwell on a port whose traffic had stopped waited for markers that
       never came, stalling every port and holding every clock gate open.
     - serious
     - The sequencer times a port out and sends ``pref_abort``. Correlator
       state holds between samples, so an armed dwell needs no clock.
     - ``+test=faults`` (port 1 stops mid-dwell), ``+test=idle`` (traffic
       stops mid-dwell), ``make idle_power`` (see below)
   * - R6
     - A reset of one domain alone loaded reset values into the other, or
       not, depending on the number of writes made before it.
     - serious
     - No load during the synchronized ring reset, toggles realigned without
       a load, and one full reload when ``rst_n`` ends.
     - ``+test=reset`` (each reset alone in traffic), ``+test=reset_cdc``
       (``ring_rst_n`` in each ``ring_clk`` and each ``clk`` cycle of a
       write's load, ``rst_n`` in each ``clk`` cycle of it, ``ring_rst_n``
       in each ``clk`` cycle of a read), ``+test=reset_min`` (both resets
       at their minimum lengths, alone and together, ``rst_n`` in each
       ``clk`` cycle and ``ring_rst_n`` in each ``ring_clk`` cycle of a
       read)
   * - R7
     - A frame marker off the count gave a correlator one sample scaled as
       two, and two markers in a row made a history read meet its own write.
     - serious
     - Exactly 2^D samples are accumulated, a frame error sets ``est_error``
       and the dwell is repeated, and history reads take in-flight write
       data.
     - ``+test=frames`` (early, late and double markers inside dwells)
   * - R8
     - Uninitialized estimate stores let the first fit of bin 0 read
       power-up words of its neighbours.
     - serious
     - The stores are filled with the nominal response after reset, and a
       bin is queued only when its own points and its upper neighbour's
       lower point of the current sweep are written.
     - ``+test=reset`` (stores read back as nominal after a reset),
       ``+test=ring`` (words 0, 127 and 255 of each store before any sweep),
       ``+test=workload`` (first sweep against the model)
   * - R9
     - With bins spaced at their own sample rate, a bin's two edges were one
       frequency of its FIR, and continuity with both neighbours was four
       conditions on three taps.
     - serious
     - The channelizer is twice oversampled, so the edges are distinct, and
       each edge is set from the two points nearest to it, shared by both
       bins.
     - model checks, ``+test=workload`` (edge continuity of the fitted
       taps, bound 288 / 65536), integration notes
   * - R10
     - Two tones in one bin cancel only over an even number of frames, so a
       one-frame dwell left each estimate with the other tone at full size.
     - minor
     - ``cfg_dwell`` is at least 1, and the tones of a dwell are one bin
       spacing apart.
     - ``+test=review`` (``cfg_dwell`` = 1 with each tone at full size in
       its neighbour bin), model checks
   * - R11
     - Four chains of 400 flops cannot hold the partition's flops.
     - minor
     - At most 400 flops a chain, six chains in the partition.
     - ``make scan_shift`` at both levels, floorplan and scan check in CI
   * - R12
     - The east-edge registers seemed to leave too little of the 3.6 ns pilot
       budget.
     - not a fault
     - Budgets count from the mean clock arrival, and port registers stay
       within 500 ps of it.
     - sign-off timing of the top in ``func`` at the slow corner (pilot
       outputs at +1.665 ns)
   * - R13
     - A 2.3 ns partition share seemed too small for the gated insertion
       delay.
     - not a fault
     - Same basis as R12. The first split gives 2 ns to the partition.
     - partition sign-off, ``make flat_timing`` (every port group passed on
       the first budgets), and the one rebudget, whose second set is
       derived in the specification (``runs/rebudget/budgets.rst``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A port with no valid samples when its dwell starts closes the
       partition clock gate, which stopped the correlator's copy of the
       oscillator. When traffic resumed, the reference lagged by the gap and
       the estimate carried a false phase with ``est_error`` low.
     - serious
     - The oscillators and loop-delay counts run on a clock that is enabled
       from ``pref_start`` to the end of the dwell. Nothing else changes, and
       idle power is unaffected because no dwell is armed with pilots off.
     - ``+test=review`` (port 0 silent from before three of its dwells
       until 300, 430 and 700 cycles into them, estimates against the model)
   * - S2
     - After a ring reset alone, the first write loaded the shadow
       registers, still at their reset values, into every ``clk``-domain
       register.
     - serious
     - When the ring reset ends, the node copies the ``clk``-side
       configuration back into the shadow registers before it acts on a
       frame.
     - ``+test=reset`` (ring reset, one write, every register checked),
       ``+test=ring_edges`` (a write from each edge 3 to 20 after a ring
       reset, ``PORT_CFG`` 1 checked after each), ``+test=reset_cdc`` (a
       later write after each ring reset in a load)
   * - S3
     - A port with a frame error in every dwell repeated the dwell forever,
       so no other port got new estimates.
     - serious
     - A dwell is tried at most ``SWEEP_CFG.tries`` times. The port is then
       aborted and dropped for the rest of the sweep, and the others go on.
     - ``+test=frames`` (marker every 127 samples on port 3)
   * - S4
     - The first frame after the loop delay still held the previous tone in
       the channelizer's window, which biased short dwells by a few percent
       with no error flag.
     - serious
     - The first two markers after the loop delay are settling frames, and
       accumulation starts at the third. The phase reference is unchanged.
     - ``+test=review`` (loop model that keeps the previous frame's tone),
       model check
   * - S5
     - An estimate that crossed ``pref_abort`` could be stored at the next
       dwell's address, since it carries no bin number.
     - serious
     - After an abort, the sequencer ignores that port's estimates for 16
       cycles, longer than the round trip, and loads the next points only
       after them.
     - ``+test=faults`` (dwells that end from 40 cycles before to 3 cycles
       after the timeout)

Bench findings before RTL freeze
--------------------------------

The directed ring and reset runs added before RTL freeze found three
differences between the ring node and this specification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 10 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A frame that arrives while the node copies the configuration back
       after a ring reset left with ``hop`` unchanged, so the next node took
       a frame meant for a later one.
     - serious
     - The node decrements ``hop`` in every frame, acted on or not.
     - ``+test=ring_edges`` (frames for another node from edges 3 and 4),
       ``+test=reset`` (frame during the ring copy)
   * - B2
     - An ``rst_n`` pulse while a read's reply was shifting out cleared the
       rest of the reply, and the read returned part of the word.
     - serious
     - The reply register is cleared only by ``ring_rst_n`` and at the
       next read's address, so a reply is whole or 0.
     - ``+test=ring_edges`` (``rst_n`` 150 and 200 cycles after the
       address), ``+test=reset_min`` (``rst_n`` in each ``clk`` cycle of a
       read)
   * - B3
     - A frame that starts on the first rising edge of ``ring_clk`` after
       ``ring_rst_n`` rises loses its first two bits, since the node's delay
       line leaves reset with the synchronized reset.
     - minor
     - No change to the design. The specification now requires the ring to
       stay idle until the third rising edge after the release.
     - ``+test=ring_edges`` (frames from edges 3 and 4, writes from each
       edge 3 to 20), ``+test=reset_min`` (accesses from edge 3 after each
       ring reset)

Flow items
----------

Every failing case of the three tables has a bench run that passes. The
flow items named beside them stand as follows. The idle power of R5
measured 21.94% of the workload's against 15% before the top's clock gates
were added (``runs/signoff_1.rst``), and 14.44% with them in the release
run (``runs/release_2.rst``). The one rebudget of R13 is made, and flat
timing passes every port group on the second set in the release run. Both
levels pass their sign-off in that run.
