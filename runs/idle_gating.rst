Clock gating of the top's idle registers
========================================

``make idle_power LEVEL=kgde_top`` put idle standard-cell power at 21.94% of
the workload's (30.6 of 139.4 mW at slow) against the specification's 15%
(``runs/signoff_1.rst``, "Idle power"). That report is the reason for this
RTL change after the freeze at 4c10554. The top's synthesized netlist had
1,249 of its 2,499 registers on the free-running ``clk``, and nearly all of
them hold their values through the bench's idle window. OpenSTA's
per-instance power of the final netlists, read with the same activity files
and parasitics as ``make idle_power``, gives the power by group:

==================================  ========  ===========
Group                               Idle mW   Workload mW
==================================  ========  ===========
four partitions, cells              12.56     115.57
top clock tree (``clk``)            7.72      9.76
delay buffers ahead of clock gates  2.52      2.52
top registers on ``clk``            5.98      5.18
other top cells                     1.80      6.34
==================================  ========  ===========

The tree's share above each register was found by tracing the routed tree
from every buffer to its sinks.

Change
------

Five ``kgde_clock_gate`` instances were added, each with ``scan_mode`` as
its test enable. Each gated register keeps its own load condition behind
the gate, so it loads exactly the values it loaded before, and no latency
changes. The duty is the share of cycles with the gate open in the bench's
workload window (RTL, 185,903 cycles). Every gate stays shut through the
whole idle window (4,000 cycles).

========================  =========  ===============================================  ======
Gate                      Registers  Enable                                           Duty
========================  =========  ===============================================  ======
``u_estimate_gate``       140        any ``eq_est_valid``                             0.6%
``u_sweep.u_gate``        321        ``run``, a state other than ``IDLE``, or         100%
                                     ``guard``
``u_arbiter.u_gate``      186        a push, a held bin, a pending queue,             20.5%
                                     ``fit_queued``, or ``slot`` running
``u_estimates.u_gate``    329        filling, a write, an accepted read, or a         4.4%
                                     request or its read data in flight
``u_registers.u_gate``    229        a shadow load and the cycle after it             1.0%
                                     (``config_loaded``), a frame error, or
                                     ``read_waiting``
========================  =========  ===============================================  ======

The sweep sequencer's pulses that are still set on its return to ``IDLE``
(``pilot_stop``, ``pref_abort``, ``store_write``, ``queue_push``) are always
set together with the guard, which holds the gate open until they fall.
``loop_delay`` follows ``config_port`` one cycle later, so the new flop
``config_loaded`` opens the gate for that cycle. The SRAMs' clock pins, the
spine's valid and status flags, the synchronizers and handshake flops and
the ``ring_clk`` domain stay as they were. After the change, 43 registers
are on the free-running ``clk``.

Checks
------

===================================================  ===============================================
Run                                                  Result
===================================================  ===============================================
``--only lock,design,bench,coverage``                PASS, every run of the bench
coverage                                             98.689% lines (1280/1297), 97.199% branches
                                                     (590/607)
``--only mutants``                                   PASS, 30 of 30 caught, control 19 of 20
``make four_state`` on the RTL                       15 outputs, 0 failed
``--early`` on the synthesized netlist               PASS constrained, exceptions, sdc
crossings on the synthesized netlist                 every ``func`` item passes
``rtl`` on the synthesized netlist                   PASS, 6 of 6 items, in functional mode
``gatesim`` on the synthesized netlist               PASS, 24 of 24 items
``size`` on the synthesized netlist                  PASS, 16,861 logic cells (16,844 before)
===================================================  ===============================================

The verdict lines::

    PASS  bench        16 of 16 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 159 s
    SIGNOFF PARTIAL kgde_top (not signed off): 4 passed; not run: mutants, gatesim, ...
    PASS  mutants      2 of 2 items passed, 404 s
            note: survivor 99 (control): rtl/kgde_top_arbiter.v:82: u_arbiter.held[0] stuck at 0

The survivor is the arbiter's holding slot, which ``CORRELATORS`` = 1 never
fills (``runs/bench_2.rst``). A lost reset of ``config_loaded`` was drawn and
proved equivalent.

Synthesis renames the inverted flops of ``shadow_port`` and ``config_port``
that ``signoff/kgde_top.toml`` lists by number. With this RTL, ``_31671_``
to ``_31684_`` become ``_31749_`` to ``_31762_`` and ``_31692_`` to
``_31705_`` become ``_31728_`` to ``_31741_``, in the same order. This
branch does not change the configuration. The crossings were checked with a
copy of it that has the new numbers and reads a database linked from the
synthesized netlist, and the ``rtl``, ``gatesim`` and ``size`` checks ran
on the same copy. In
``shift`` the copy reports 2,578 unlisted crossings from the resets, and
2,579 on the netlist from before the change, because a synthesized netlist
has no scan flops yet.

Estimated idle power
--------------------

The routed top does not exist yet, so the new ratio is estimated from the
figures above. For each gated register, its idle power less its leakage and
its share of the tree above it are removed, in the workload scaled by one
minus its gate's duty. Each new gate is charged the mean of what the ten
existing gates and the delay buffers ahead of them draw (0.194 mW, 0.089 to
0.268 mW). A gate that stays shut is taken to draw nothing below it.

==================================  ========  ===========  ======
Case                                Idle mW   Workload mW  Ratio
==================================  ========  ===========  ======
before (``make idle_power``)        30.58     139.36       21.94%
after, gates cost nothing           17.58     130.42       13.48%
after, mean gate cost               18.55     131.39       14.12%
after, twice that cost              19.52     132.37       14.75%
==================================  ========  ===========  ======

The gates save 13.0 mW in idle and 8.9 mW in the workload. The estimate
assumes that clock tree synthesis builds the new branches as it built the
old ones. The existing gates have 0 to 23 ``sg13g2_buf_16`` delay buffers in
front of them (125 in all), and the new gates may take more or fewer. At
0.47 mW a gate, 2.4 times the mean, the ratio reaches 15%. Only
``make idle_power`` on the routed top decides.

Not run or open
---------------

* Equivalence, structure, slack, clocks and power need the placed and
  routed top.
* The enable of ``u_estimate_gate`` starts at the partitions' ``est_valid``
  pins and ends at a gate's enable, which closes earlier than a flop's data
  input. The fit outputs (``fit_start``, ``fit_port``, ``fit_bin``,
  ``fit_queued``) are now behind a gate, and their registers must stay
  within 500 ps of the mean arrival at the port registers.
* Hold on the new gated branches is repaired by the flow as elsewhere.

The figures come from these commands, run from the project's root with at
most four threads, each into its own folder:

* ``signoff run signoff/kgde_top.toml --only lock,design,bench,coverage``
  and ``--only mutants``;
* ``make four_state LEVEL=kgde_top FOUR_STATE_NETLIST=`` with ``SIM_HOME``
  and ``FOUR_STATE_DIR`` outside ``build``;
* ``flow/synth.tcl`` before and after the change, with the settings of
  ``flow/config/kgde_top.mk``, and ``signoff run signoff/kgde_top.toml
  --early`` on the result;
* ``sta::instance_power`` in OpenSTA on ``build/kgde_top/final.v`` and
  ``build/kgde_eq/final.v`` with their parasitics and the idle and workload
  activity files of ``make idle_power``, at slow;
* the bench's ``idle`` and ``workload`` runs on the RTL in Verilator, with a
  wrapper that counts the cycles each gate's enable is high.

The power and duty scripts are not kept in the repository.
