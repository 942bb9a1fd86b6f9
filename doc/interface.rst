Kyoto-GDE interface
===================

Every signal is active high unless its name ends in ``_n``. Inputs are
sampled at the rising edge of their clock and outputs change after it. The
behaviour behind each port is given in the specification.

Top level ``kgde_top``
----------------------

===========================  =====  =========  ==========  ===================================================
Port                         Dir    Width      Clock       Description
===========================  =====  =========  ==========  ===================================================
``clk``                      in     1                      sample clock
``rst_n``                    in     1          async       sample-domain reset
``rx<p>_valid``              in     1          clk         port p sample valid, p = 0 to 3
``rx<p>_frame``              in     1          clk         port p frame marker (bin 0)
``rx<p>_i``, ``rx<p>_q``     in     10 each    clk         port p sample
``tx<p>_valid``              out    1          clk         port p equalized sample valid
``tx<p>_frame``              out    1          clk         port p frame marker
``tx<p>_i``, ``tx<p>_q``     out    10 each    clk         port p equalized sample
``pilot_i``, ``pilot_q``     out    10 each    clk         pilot to the injection DACs
``pilot_on``                 out    4          clk         pilot injected into port p
``fit_start``                out    1          clk         one-cycle pulse as a fit is granted
``fit_port``                 out    2          clk         port of the granted fit
``fit_bin``                  out    7          clk         bin of the granted fit
``fit_queued``               out    4          clk         one-cycle pulse as port p's queue takes a bin
``ring_clk``                 in     1                      ring clock
``ring_rst_n``               in     1          async       ring-domain reset
``ring_in``                  in     1          ring_clk    ring serial data
``ring_frame_in``            in     1          ring_clk    ring frame enable
``ring_out``                 out    1          ring_clk    ring serial data
``ring_frame_out``           out    1          ring_clk    ring frame enable
``scan_en``                  in     1          clk         scan shift enable
``scan_mode``                in     1          static      test mode
``scan_in``                  in     31         clk, ring   chain inputs
``scan_out``                 out    31         clk, ring   chain outputs
===========================  =====  =========  ==========  ===================================================

The fit trace (``fit_*``) lets integration tests see the fit engine's
arbitration. ``fit_queued`` pulses in the cycle after a bin enters a queue,
and ``fit_start`` with ``fit_port`` and ``fit_bin`` in the cycle after the
arbiter grants a fit. Between pulses ``fit_port`` and ``fit_bin`` hold.

Partition ``kgde_eq``
---------------------

============================  ======  =====  ====================================================
Port                          Dir     Width  Description
============================  ======  =====  ====================================================
``clk``                       in      1      sample clock
``rst_n``                     in      1      reset, released synchronously by the top
``scan_en``, ``scan_mode``    in      1      as at the top
``scan_in``, ``scan_out``     in/out  6      chain inputs and outputs
``rx_valid``, ``rx_frame``    in      1      sample valid and frame marker
``rx_i``, ``rx_q``            in      10     sample
``tx_valid``, ``tx_frame``    out     1      equalized sample valid and frame marker
``tx_i``, ``tx_q``            out     10     equalized sample
``tap_wr``                    in      1      tap write
``tap_bin``                   in      7      bin of the tap write
``tap_data``                  in      60     fitted tap word
``pref_load``                 in      1      load ``pref_freq`` into correlator ``pref_sel``
``pref_sel``                  in      2      correlator index
``pref_freq``                 in      16     point frequency word
``pref_start``                in      1      arm the loaded correlators
``pref_abort``                in      1      end every armed dwell, no estimate
``est_valid``                 out     1      estimate valid
``est_error``                 out     1      a frame error fell inside the dwell
``est_sel``                   out     2      correlator index of the estimate
``est_i``, ``est_q``          out     16     estimate
``cfg_enable``                in      1      port takes part in sweeps, accepts tap writes
``cfg_bypass``                in      1      output is x[n]
``cfg_leak``                  in      4      leak shift of the tap step
``cfg_dwell``                 in      4      dwell of 2^max(cfg_dwell, 1) frames
``cfg_loop_delay``            in      10     analog loop delay in cycles, 16 to 1023
``sts_ready``                 out     1      initialization done
``sts_active``                out     1      a correlator is armed
``sts_frame_error``           out     1      one-cycle pulse per frame error
============================  ======  =====  ====================================================

Every input but ``clk`` and ``rst_n`` is registered at its pin, and every
output comes straight from a register. The top drives ``tap_bin``,
``tap_data``, ``pref_load``, ``pref_sel`` and ``pref_freq`` to all four
partitions from one set of registers, and ``tap_wr``, ``pref_start`` and
``pref_abort`` to each partition from its own. A sample at the top's ``rx``
pins in cycle c is at the partition's ``rx`` pins in cycle c + 1. The top
raises a partition's ``pref_start`` at its pin in cycle c0 - 2, two cycles
before the pilot pins carry sample 0 of the dwell (c0 is the cycle in which
``pilot_on`` rises). A partition with
``cfg_enable`` = 0 ignores tap writes and pilot commands. Clearing
``cfg_enable`` acts as a ``pref_abort``, so a disabled partition holds no
armed dwell and no loaded point. Nothing is accepted while ``sts_ready`` is
low.

Register ring
-------------

The ring carries 48-bit frames, most significant bit first, one bit per
``ring_clk`` cycle on ``ring_in`` while ``ring_frame_in`` is high. Frames are
separated by at least one cycle with ``ring_frame_in`` low.

=======  ==========  =====================================================
Bits     Field       Description
=======  ==========  =====================================================
47       ``write``   1 for a write, 0 for a read
46:44    ``hop``     nodes still to pass; the node takes a frame with 0
43:32    ``addr``    register address
31:0     ``data``    write data, or read data on the way out
=======  ==========  =====================================================

Every frame leaves on ``ring_out`` and ``ring_frame_out`` exactly 16
``ring_clk`` cycles after it arrived, with ``hop`` decremented modulo 8. A
taken frame therefore leaves with ``hop`` = 7. A taken write loads its data
into the shadow register at ``addr`` after the frame's last bit and then
loads every shadow register into its ``clk``-domain register together. A
read in any later frame returns the written value. A taken read replaces
``data`` with the register's ``clk``-domain value. If the ``clk`` domain is in
reset or does not answer in time, a read returns 0. During initialization a
register read is answered. An estimate read is answered only once the
estimate stores are filled, so it returns 0, or the nominal word
``0x0000_4000`` if the fill ends before the reply is due. A frame with
``hop`` other than 0 passes unchanged apart from ``hop``.

Register map
~~~~~~~~~~~~

==============================  ======  ==========================================================
Address                         Access  Fields
==============================  ======  ==========================================================
``0x000`` + p (``PORT_CFG``)    RW      0 ``enable``, 1 ``bypass``, 7:4 ``leak``, 11:8 ``dwell``,
                                        25:16 ``loop_delay``; reset 0x0010_0240
``0x004`` (``SWEEP_CFG``)       RW      0 ``run``, 15:8 ``timeout`` (frames), 19:16 ``tries``;
                                        reset 0x0004_4000
``0x008`` + p (``PORT_STS``)    R       0 ready, 1 active, 2 dropped from the current or last
                                        sweep (cleared when a sweep starts), 31:16 frame errors
                                        since reset (wraps)
``0x00C`` (``SWEEP_STS``)       R       0 running, 15:8 dwell, 31:16 sweeps completed (wraps)
``0x100`` + 256 p + k           R       port p estimate word k: 15:0 I, 31:16 Q
==============================  ======  ==========================================================

Unused bits read 0. A write to a read-only or unmapped address changes
nothing, and a read of an unmapped address returns 0. ``PORT_CFG`` drives the
partition's ``cfg_*`` ports. A ``timeout`` of 0 is taken as 1 and a
``tries`` of 0 as 1. A ``loop_delay`` below 16 is taken as 16. A read of such
a field returns the value written.

Where requests meet
-------------------

========================================  ===============================================
Requests                                  Outcome
========================================  ===============================================
estimate write, fit read and ring read    in that order of priority, one access a cycle;
on one estimate store                     a read after a write to its address returns the
                                          new word
tap write (port B) and FIR read           different banks, both served; the FIR reads the
(port A) of one bin                       active bank, the write goes to the shadow
two tap writes to one bin in a frame      the second replaces the first, both stepped
                                          from the active word
history read and in-flight write of       the read takes the write data
one bin
estimates of several correlators in one   lowest index first, one per cycle
cycle
fits queued on several ports              round robin from the port after the last
                                          granted one
ring write and ``rst_n`` reload           the reload copies the shadow registers as they
                                          are when it is made; a write during it is
                                          loaded by its own handshake afterwards
========================================  ===============================================
