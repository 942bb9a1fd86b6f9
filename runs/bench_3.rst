Testbench, third run: resets across the ring transfers
======================================================

The bench was held against the reset cases that verification needs and
against the design review, on the RTL as frozen at ``4c10554``, which is
unchanged since. The bench already has twelve runs, the most that sign-off
allows, so every new case is a part of an existing run. All runs pass at
both levels, and no new case found a fault in the RTL. Runs are named below
by their ``+test`` plusarg.

Reset cases
-----------

``rst_n`` and ``ring_rst_n`` each reset the link flops of both clock
domains (``both_rst_n`` in ``kgde_top``), so each reset was placed at every
cycle of a transfer counted in both clocks. Steps of one ``clk`` cycle reach
every ``ring_clk`` cycle as well, since a ring cycle holds 5.5 of them.
``ring_rst_n`` stepped by ring cycles, however, met the ``clk`` side's load
and acknowledge at only two ``clk`` phases, and these steps were added.

==========================================  ========================================  ==========
Case                                        Run (case)                                State
==========================================  ========================================  ==========
each reset alone, in traffic                ``reset`` (ring reset alone, sample-      had
                                            domain reset alone)
each reset alone at its minimum length      ``reset_min`` (from random sample pins,   had
                                            from random ring pins)
both at their minimum lengths               ``reset_min`` (power-up, in a sweep)      had
from a random start state                   ``reset_min`` (80 cycles of random pins   had
                                            before the power-up resets)
``rst_n`` in each ``clk`` cycle of a write  ``reset_cdc`` (-6 to 36, every 6 to 54)   widened
``ring_rst_n``, each ring cycle of a write  ``reset_cdc`` (-1 to 10)                  had
``ring_rst_n``, each ``clk`` cycle of a     ``reset_cdc`` (4 to 30)                   added
write
``rst_n`` in each ``clk`` cycle of a read   ``reset_min`` (-4 to 59)                  had
``ring_rst_n``, each ring cycle of a read   ``reset_min`` (-1 to 11)                  had
``ring_rst_n``, each ``clk`` cycle of a     ``reset_cdc`` (0 to 26)                   added
read
access in the first cycle after ``rst_n``   ``reset_min`` (write from the first ring  had
                                            edge), ``reset_cdc`` (load and reload
                                            meet the release in every cycle)
access in the first cycle after             ``reset_min`` and ``ring_edges`` (frames  had
``ring_rst_n``                              from edge 3)
first write that the node takes after a     ``ring_edges`` (writes from each edge 3   added
ring reset                                  to 20)
==========================================  ========================================  ==========

The steps count from the write's last bit or the read's last address bit.
The write cases read the register back and accept the old or the new value
after a ring reset and only the new one after ``rst_n``. Every ring-cycle
case, every sixth ``rst_n`` case and every third ``clk``-stepped ring case
then writes another register and checks that the first one holds. The
ring reset cut a write's load for 12 of the 27 ``clk`` steps and let it
through for 15, so the steps straddle the load, and the run fails if they do
not. Each cut read of ``SWEEP_CFG`` is followed by a read of ``PORT_CFG`` 1,
which must return its own value, so a late reply of the cut read cannot pass
for it.

``ring_edges`` now writes ``PORT_CFG`` 2 from each rising edge 3 to 20 after a
minimum-length ring reset. Every frame must leave with only ``hop`` changed.
The register must then read either the old value (frame passed during the
copy) or the new one (frame taken), taken from some edge on and by edge 19,
since the copy lasts at most 16 ring cycles. ``PORT_CFG`` 1 is read after
each, so a write that loaded reset shadows would show. The node takes writes
from edge 6::

    bench note: writes after a ring reset are taken from rising edge 6
    bench note: ring resets after a write: 8 of 12 by ring cycles and 15 of 27 by clk cycles kept the new value

The RTL bench starts from zeros. The random start itself is covered by
``gatesim``, which repeats every run from three random starts and from all
ones, and by the mutant check, which runs every run from all ones. By hand,
``reset``, ``reset_cdc``, ``reset_min`` and ``ring_edges`` also pass in RTL
from random starts (``+verilator+rand+reset+2`` with seeds 1 to 3).

To see that the cases catch a fault, a copy of the RTL outside the project
took the ``clk`` side's handshake resets from ``rst_n`` alone, so that a ring
reset no longer clears them. ``ring_edges`` then failed 24 times,
``reset_min`` 15 times and ``reset_cdc`` 39 times::

    BENCH FAIL ring_edges: PORT_CFG 1 after a write from edge 3 after a ring reset: register 001 reads 00100240, expected 01900373

Known weaknesses of the earlier runs
------------------------------------

Closed:

* The dropped bit of ``PORT_STS`` clearing at the next sweep: ``faults``
  stops and restarts the sweep after port 1 is dropped and reads the bit in
  the first dwell of the new sweep.
* The frame-error count's wrap: ``ring`` sends a marker on every sample of
  port 2 for 65,600 cycles and compares the count with the bench's.
* A ring read while the previous read is still open (``ring.v:166`` in
  ``runs/bench_2.rst``): ``ring`` stops ``clk`` across two reads, which
  must return 0, and the next reads must return their own registers. The
  branch is now covered.
* ``hop`` of ``reset_min``'s frames from edge 3 is now checked.
* Scan shift is run by ``make scan_shift`` at both levels (``runs/signoff_1.rst``).

Left as they were:

* Convergence of a tap to its fit at every leak is shown by the reference
  model. The bench checks each step against the rule and exact convergence
  at leak 0.
* Acceptance after reset (cycles 256 to 271), ``fit_queued`` within 128
  cycles, ``pilot_on`` falling up to 64 cycles after the last estimate, the
  timeout cycle and configuration loads are checked within windows.
* A full fit queue blocking a dwell and the order of several correlators'
  estimates need ``CORRELATORS`` above 1.
* A wrong LSB of h1 or h2 shows in about 6% of samples only.
* The partition's six survivors of ``runs/bench_2.rst`` and
  ``SWEEP_CFG.run`` cleared in the single ``QUEUE`` cycle.

Results
-------

``signoff run signoff/kgde_top.toml --only bench,coverage`` and the same for
``kgde_eq``, each with ``-j 4`` and its own ``--out`` under
``build/h_bench3``, on ``40aca58``::

    PASS  bench        16 of 16 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 175 s
            pass lines: 98.679 % (at least 90), 1270 of 1287 covered
            pass branches: 97.329 % (at least 90), 583 of 599 covered
    SIGNOFF PARTIAL kgde_top (not signed off): 2 passed

    PASS  bench        15 of 15 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 164 s
            pass lines: 99.127 % (at least 90), 454 of 458 covered
            pass branches: 98.585 % (at least 90), 209 of 212 covered
    SIGNOFF PARTIAL kgde_eq (not signed off): 2 passed

``signoff run <level> --only mutants -j 4`` on the same commit::

    PASS  mutants      2 of 2 items passed, 414 s
            pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
            pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 317 s
            pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

The partition's six survivors are those of ``runs/bench_2.rst``, for the
reasons given there. ``--only design`` passes at both levels (14 of 14
items).

==========================  ==================  ==================
Figure                      Before              After
==========================  ==================  ==================
top lines                   98.7 % (1270/1287)  98.7 % (1270/1287)
top branches                97.2 % (582/599)    97.3 % (583/599)
partition lines             99.1 % (454/458)    99.1 % (454/458)
partition branches          98.6 % (209/212)    98.6 % (209/212)
top mutants                 100 % (30 of 30)    100 % (30 of 30)
partition mutants           90 % (27 of 30)     90 % (27 of 30)
simulated time, all runs    3.51 ms             4.59 ms
==========================  ==================  ==================

The simulated time grows by 31%. Most of it is in ``reset_cdc`` (0.50 to
0.91 ms) and in ``ring`` (0.23 to 0.72 ms), whose frame-error wrap needs at
least 65,536 cycles. The machine was shared with other flow runs, so the
wall-clock figure after (``rtl_simulation_s`` = 14.5 s, against 9.8 s
before) is high. Scaled by each run's simulation speed before, the bench
takes about 13 s, under the 40 s that sign-off allows, and CI's bench,
coverage and mutant checks should grow by about a minute in all.

Design review
-------------

Every row of ``doc/design_review.rst`` now names the run and the case
inside it, and every bench run named there passes at both levels. The
pilot outputs of R12 meet setup at +1.665 ns in the top's sign-off timing at
the slow corner in ``func`` (``pilot_i[5]``, from the timing folder of the
run of ``runs/signoff_1.rst``). Three flow items beside the cases are open
and listed at the end of the document: the idle power figure of R5, the
rebudget of R13 and the partition's own setup miss.

Not run: ``gatesim``, crossings and the layout checks. The random-start runs
by hand were made on a bench built outside sign-off, with the same Verilator
command line.
