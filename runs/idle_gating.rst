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

The routed top does not exist yet, so the new ratio is estimated in two
ways, each applied to the measured figures of ``make idle_power``.

The tree share method removes, for each gated register, its idle power less
its leakage and its share of the routed tree above it, in the workload
scaled by one minus its gate's duty. Each new gate is charged the mean of
what the ten existing gates and the delay buffers ahead of them draw
(0.194 mW, 0.089 to 0.268 mW).

The tree trial ran the flow on the new netlist up to the clock tree, in a
build folder of its own, and read the tree in OpenSTA with clock activity
alone and placement parasitics, next to ``build/kgde_top/cts.odb`` of the
present top. The free-running tree, with its delay buffers and gates, falls
from 10.29 to 4.58 mW, and the registers on it from 1,249 to 43, each
counted at the 4.77 uW that it draws in the routed idle run. The new gated
trees draw the following when open, and in the workload each is counted at
its duty:

========================  =========  ========  ======
Gate                      Registers  Tree mW   Duty
========================  =========  ========  ======
``u_estimate_gate``       140        1.86      0.6%
``u_sweep.u_gate``        321        2.45      100%
``u_arbiter.u_gate``      186        1.04      20.5%
``u_estimates.u_gate``    329        1.68      4.4%
``u_registers.u_gate``    229        1.54      1.0%
========================  =========  ========  ======

==================================  ========  ===========  ======
Case                                Idle mW   Workload mW  Ratio
==================================  ========  ===========  ======
before (``make idle_power``)        30.58     139.36       21.94%
tree share, gates cost nothing      17.58     130.42       13.48%
tree share, mean gate cost          18.55     131.39       14.12%
tree share, twice that cost         19.52     132.37       14.75%
tree trial                          19.11     132.45       14.43%
==================================  ========  ===========  ======

By the tree trial, the gates save about 11.5 mW in idle and 6.9 mW in the
workload, which puts the ratio at 14.4%, about 0.8 mW of idle power under
the limit.
The trial puts 141 delay buffers (``sg13g2_buf_16``) ahead of the gates,
where the present top has 125, and they draw 2.86 mW, more than half of
what is left on the free-running tree. That margin depends on how the
later stages rebuild and repair the tree, and only ``make idle_power`` on
the routed top decides. The trial's clock tree stage reports a setup WNS of
-3.147 ns and a hold WNS of -1.978 ns, against -3.224 and -1.929 ns at the
same stage of the present top. The later stages repair both.

Not run or open
---------------

* Equivalence, structure, slack, clocks and power need the placed and
  routed top.
* The enable of ``u_estimate_gate`` starts at the partitions' ``est_valid``
  pins and ends at a gate's enable, which closes earlier than a flop's data
  input. The fit outputs (``fit_start``, ``fit_port``, ``fit_bin``,
  ``fit_queued``) are now behind a gate, and their registers must stay
  within 500 ps of the mean arrival at the port registers.
* Hold on the new gated branches was not checked.
* ``signoff/kgde_top.toml`` must take the renumbered crossing names when
  the top is rebuilt from this RTL.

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
  wrapper that counts the cycles each gate's enable is high;
* ``make build/kgde_top/cts.odb LEVEL=kgde_top BLOCK_REBUILD=no`` with
  ``build`` outside the repository, and ``sta::instance_power`` on that
  database and on ``build/kgde_top/cts.odb``.

The power and duty scripts are not kept in the repository.
