Holding slot of the fit queues
==============================

The arbiter (``u_arbiter``) keeps up to four bins for each port and one
holding slot per port (``held``, ``held_bin``) for a bin that is pushed
while its queue is full and nothing is popped. The sweep (``u_sweep``)
pushes the bins. With ``CORRELATORS`` = 1 a port accepts one estimate per
dwell, so a dwell queues at most one bin per port, and the sweep leaves
``QUEUE`` only when no port of the dwell has a full queue. The release note
gave this as a reading of the RTL. This run proves it. From reset, no bit
of ``u_arbiter.held`` in ``kgde_top`` is ever set, whatever the inputs do.

Model
-----

The proof reads ``kgde_top`` from ``rtl/`` as it stands, at the header's
``CORRELATORS`` = 1. The checker ``formal/kgde_top_held.sv`` is bound into
the top and reads the arbiter and sweep through hierarchical names, so no
RTL file is changed.

=====================================================  ===================================
Part of the top                                        In the proof
=====================================================  ===================================
``u_sweep``, ``u_arbiter``, the spine's estimate and   kept as RTL
status registers, the reset synchronizers
``u_sweep.u_gate``, ``u_arbiter.u_gate``,              kept, on the cell's function
``u_estimate_gate``                                    (``formal/sg13g2_slgcp_1.v``)
``u_eq0`` to ``u_eq3``, ``u_fit``, ``u_estimates``,    black boxes, every output free
``u_registers``, ``u_ring``, ``u_pilot``,
``g_port[*].u_ports``
=====================================================  ===================================

Every top input and every output of a black box takes a fresh value at each
solver step, so ``run``, the port enables, the estimate flags,
``engine_idle``, ``scan_mode`` and ``rst_n`` may change at any half cycle.
Two things are assumed, that ``clk`` toggles at every step and that
``rst_n`` is low at the first step. The gated clocks are modelled with ``multiclock
on``, the gate as a latch open while ``CLK`` is low, ANDed with ``CLK``, as
in the kit's model.

=================  ==========================================================
Assertion          Claim, for each port
=================  ==========================================================
``held_clear``     ``held`` is 0
``queue_room``     queued bins, plus a push in flight, plus one while the port
                   may still accept an estimate in ``WAIT``, are at most four
``push_clocked``   ``queue_push`` is set only in ``WAIT`` or ``FINISH``, or in
                   ``IDLE`` with ``guard`` running
=================  ==========================================================

``held_clear`` is the claim. The other two are the invariants that make it
inductive, and they are proved with it. Without ``queue_room`` the
induction does not close at depth 16, and without ``push_clocked`` it does
not close at depth 4.

Run
---

You run the proof with ``make held_proof`` (``flow/checks_formal.mk``).
It writes to ``build/formal``: ``held_proof.log`` and ``held_negative.log``,
and the sby folders ``held_proof`` and ``held_negative``. The target
fails on a missing tool, on any status other than a closed induction
(``mode prove``, base case and induction both pass, ``DONE (PASS)``), and
on a time-out (sby's own, 120 s for the proof and 240 s for the copy, and
300 s for each run in all).

The same ``formal/kgde_top_held.sby`` then runs on a copy of ``rtl/`` in
``build/formal/negative/rtl``, with one line of the arbiter changed so that
a queue has room for one bin while ``queue_full`` still reports at four::

    77c77
    <             wire       room      = (count[3*q +: 3] != 3'd4) | pop[q];
    ---
    >             wire       room      = (count[3*q +: 3] != 3'd1) | pop[q];

There the target requires a base-case trace that fails ``held_clear``, and
fails if that run passes or ends without a trace.

=====================  =============  =====  ==============================  ======
Run                    Engine         Depth  Result                          Time
=====================  =============  =====  ==============================  ======
``proof`` (``rtl/``)   smtbmc yices   4      PASS, k-induction closed        2 s
``negative`` (copy)    smtbmc yices   60     FAIL, ``held_clear`` of port 3  97 to
                                             at step 52                      109 s
=====================  =============  =====  ==============================  ======

A step is half a clock period, so the trace sets the slot in the 26th
cycle, when the second bin reaches a queue. The whole target took 100 s
to 113 s in three runs on this machine. The sby summary of the proof::

    engine_0.induction: Trying induction in step 4..
    engine_0.induction: Trying induction in step 3..
    engine_0.induction: Temporal induction successful.
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

and of the spoiled copy::

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary: counterexample trace [basecase]: build/formal/held_negative/engine_0/trace.vcd
    summary:   failed assertion kgde_top.\u_held.g_port[3].held_clear at kgde_top_held.sv:54.17-54.47 step 52
    DONE (FAIL, rc=2)

The target was also seen to fail on a ``mode bmc`` copy of the .sby file
that passed its bound, on a copy without the invariants (UNKNOWN), on a
1 s time-out, without ``sby`` on the path and on the proof task pointed at
the spoiled copy. With the negative task pointed at ``rtl/`` the copy's run
passes, and the target fails for that.

Limits
------

The proof holds for the RTL. The netlist was not proved, and a scan shift
in the netlist can load any value into ``held``. The RTL has no scan path,
so a free ``scan_mode`` only opens the gates and hands the reset to the pin.

The negative run does not use ``CORRELATORS`` = 2. By the sweep's push
conditions, two correlators queue two bins into one port in a single dwell
only at bin 127, in the sweep's last dwell. A trace from reset would need a
whole sweep of 128 dwells, far beyond what a bounded run does in CI. A copy without the sweep's ``queue_blocked``
test needs five bins in one queue, about 110 steps by a count of the
dwells, and its base case had reached step 74 after 8.5 minutes when it was
stopped. The one-line change to ``room`` above was used instead.

The checker repeats the sweep's state codes (``IDLE`` 0, ``WAIT`` 3,
``FINISH`` 4) and reads ``received`` as one bit per port. A change to the
sweep's states or to ``CORRELATORS`` has to be carried into
``formal/kgde_top_held.sv``.

With ``held`` proved 0 from reset, the top's surviving mutant
``u_arbiter.held[0]`` stuck at 0 cannot be told from the design at
``CORRELATORS`` = 1.
