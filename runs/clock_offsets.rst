Partition clock offsets against the top's registers
===================================================

Each partition gates its clock near its root, so its registers stand
about 2.2 ns (slow) behind its ``clk`` pin. The top's tree has to drive
each partition pin early by that insertion, and the partitions' port
budgets (second set, ``runs/rebudget/budgets.rst``) were derived with the
partitions' registers 0.13 to 0.21 ns before the top's at slow. In
release-candidate run 3 they stood 0.20 to 0.50 ns before them, and flat
timing missed hold at fast on three top input paths
(``runs/release_3.rst``). This record traces the offset in release 1.0's
build and run 3's, and gives the fix.

Measurement
-----------

``scripts/clock_offsets/offsets.sh BUILD CORNER [STAGE [spef|placement]]``
measures, in one OpenROAD session a corner, the partition's insertion from
its ``clk`` pin to each register on its own final database and SPEF (with
the pin undriven, as the timing view is written), the arrival of the top's
clock at each partition pin, and the mean arrival at the top's own
registers. The offset of a partition is its pin's arrival plus its mean
insertion less the top's mean. ``offsets_all.sh`` runs both builds at both
corners on the final databases (extracted wires and placement estimates)
and on the top's tree (placement estimates), and writes the table
``runs/clock_offsets_release3.csv``. It stops on a missing input and on
partition figures from another corner than the top's view (both tried).

Offsets on the final databases
------------------------------

Mean offset of each partition's registers from the mean of the top's, in
ns, with extracted wires (a negative offset is early):

======  =====  =========  ==============  =============
Corner  Part   1.0        Run 3           Change
======  =====  =========  ==============  =============
slow    u_eq0  -0.249     -0.495          -0.246
slow    u_eq1  -0.351     -0.473          -0.122
slow    u_eq2  -0.208     -0.198          +0.010
slow    u_eq3  -0.346     -0.460          -0.114
fast    u_eq0  -0.078     -0.184          -0.106
fast    u_eq1  -0.114     -0.174          -0.060
fast    u_eq2  -0.062     -0.071          -0.009
fast    u_eq3  -0.111     -0.161          -0.050
======  =====  =========  ==============  =============

Flat timing reads these 0.01 to 0.05 ns later, since it drives the
partition pin with the top's real clock slew. The partition's mean
insertion was 2.238 ns at slow (1.014 at fast) in 1.0 and 2.213 (1.003)
in run 3.

Each timing view is the partition as built at its own corner: its
``min_clock_tree_path`` equals the earliest register and its
``max_clock_tree_path`` the latest SRAM clock pin, both to 1 ps. Since the
SRAMs set the maximum, the view's midpoint stands about 0.07 ns (slow)
and 0.05 ns (fast) above the registers' mean, in both builds.

What moved
----------

- The top's own registers came out of the tree 0.093 ns later at slow
  (0.043 at fast) in run 3 than in 1.0, while the tree delivered ``u_eq1``
  and ``u_eq3`` within 0.005 ns of 1.0. Nothing checked the partitions'
  offset at the tree, so this passed.
- The tree builder balances a partition pin by the view's late latency,
  and the placement estimates overrate the long wires to the partition
  pins. Extraction takes each partition branch's wire delay from 0.20 to
  0.34 ns down to 0.09 to 0.12 ns at slow, while a buffer's delay stays,
  so every partition whose branch is balanced by wire arrives a further
  0.08 to 0.12 ns early once routed. In run 3 the tree's one delay buffer
  moved from ``u_eq0``'s branch to ``u_eq2``'s, so ``u_eq0`` lost most.
- Diodes, hold repair and the ECO move no partition by more than 0.008 ns,
  except the ECO's clock-pin buffer in front of ``u_eq2`` (0.09 to 0.11 ns).

Fix
---

The flow now sets the offset in the tree instead of leaving it to the tree
builder:

- Each partition view notes its registers' mean clock insertion at its
  head, measured when the view is written (2.2128 ns at slow and
  1.0031 ns at fast on run 3's partition).
- After the tree, ``trim_block_clocks`` buffers each partition's clock pin
  at the pin, and sizes that buffer and the tree buffer that drives it,
  trying every pair, until the partition's registers stand at the target,
  with a second buffer where one falls short. The target is 0.17 ns early
  at slow, the middle of the range that the budgets assume
  (``BLOCK_CLOCK_OFFSET``), aimed 0.10 ns later on the tree's placement
  estimates (``BLOCK_CLOCK_ESTIMATE_SHIFT``) for the extraction shift
  above.
- In its first round, the ECO sizes the trim buffer and its driver again on
  the extracted wires, toward the same target; sizing keeps every net and
  its extraction.
- ``report_block_offsets`` reads the registers' mean rather than the
  view's midpoint.

A trial on run 3's ``cts.odb``, with one buffer a pin (the second step
was added after it), took the offsets at slow from -0.413, -0.372, -0.288
and -0.343 ns to -0.152, -0.113, -0.075 and -0.085 ns by the placement
estimates, against the tree's target of -0.07 ns, with an ``sg13g2_buf_4``
at each pin and each driver at ``sg13g2_buf_16``. The build that carries
the fix is recorded in ``runs/release_4.rst``.
