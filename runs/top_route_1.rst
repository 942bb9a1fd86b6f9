Top clock tree, routing and stream, first run
=============================================

The top's first pass to GDS was made twice. The trial run
(``make LEVEL=kgde_top THREADS=4 place gds``) used views written by
``abstract_final.tcl`` from ``eq_route_2``'s routed partition, before the
partition's own final views existed; the sections below up to the last come
from it. The deciding run (last section) used the partition's final views
of ``eq_route_3``.

Channel
-------

The floorplan rounded the core width up to the site grid, which put the
channel between the block columns at 40.32 um, over the specification's
40 um. It now rounds the channel down, to 83 sites:

==================  =====================  =====================
Figure              Before                 After
==================  =====================  =====================
Channel             40.32 um               39.84 um
Die                 2956.80 x 2366.28 um   2956.32 x 2366.28 um
Aspect              1.250:1                1.249:1
==================  =====================  =====================

``check_floorplan.tcl`` fails a channel above 40 um, below the widest that
the site grid allows, or off the grid. The self-test moves ``u_eq0`` and
``u_eq2`` one site west and sees it fail::

    pass  check_floorplan finds a spoiled channel: FAIL  block channel: 40.32 40.32 um, at most 40.0 um on the 0.48 um site grid
    selftest: 13 passed, 0 failed

Clock tree
----------

The tree builder reads a partition's insertion delay from the
``max_clock_tree_path`` arcs of its Liberty view (the mean of rise and fall,
2.50 ns at slow) and delays the top's registers by delay buffers until
they meet it (144 ``sg13g2_buf_16``, of 707 in the tree), so each
partition pin is clocked early by the partition's own latency. It treats the estimate stores in the same way. That clocked a
store up to 0.56 ns after the registers that write it, and with the SRAM's
0.72 ns hold time left -1.21 ns of hold at the slow corner at
``A_DIN``. ``cts.tcl`` now moves each store's clock pin up its branch to
0.6 ns before the registers' mean arrival (``MACRO_CLOCK_OFFSET``) and
removes the delay buffers that are left without loads.

A partition's registers are taken to be clocked at its pin's arrival plus
the mid-point of the view's rising latency (2.031 to 2.417 ns at slow,
0.950 to 1.141 ns at fast). Against the mean arrival at the top's own
registers (3.804 ns at slow, 1.852 ns at fast), ``report_block_offsets``
gives after the tree:

=========  ==========  ==========  ===========  ===========
Partition  Pin, slow   Pin, fast   Offset slow  Offset fast
=========  ==========  ==========  ===========  ===========
u_eq0      1.433 ns    0.868 ns    -0.191 ns    +0.031 ns
u_eq1      1.428 ns    0.854 ns    -0.197 ns    +0.017 ns
u_eq2      1.375 ns    0.756 ns    -0.250 ns    -0.081 ns
u_eq3      1.433 ns    0.858 ns    -0.192 ns    +0.021 ns
=========  ==========  ==========  ===========  ===========

The partitions' registers sit about 0.2 ns early at slow because the tool
balances against the mean of the rising and falling maximum, 0.28 ns above
the mid-point of the rising arcs. The spread of a partition's own registers
(0.39 ns at slow) is larger than that offset, so no correction was made.
The stores' clock pins end 0.57 to 0.65 ns before the mean at slow and 0.19
to 0.34 ns before it at fast.

Routing
-------

Global routing first ended with 7,418 overflows after 20 rounds (12 min).
Of these, 7,393 were in gcells without capacity over the blocks: the 70
north ports were spread over 140 um of the north edge, and their nets ran
straight down over ``u_eq0`` and ``u_eq1`` instead of into the channel,
which is the only way to the spine. With the north pins at a 0.5 um pitch
inside the channel, routing converged, but about ten nets from the spine
to 44 interface flops that the placer had put inside the channel went round
``u_eq0`` along the die's west and north margins, and the wire buffers that
repair put on them could not be legalized (DPL-0036). About 131 nets run
between the channel and the spine. Soft placement blockages now keep the
placer's logic out of both channels, so the flops stand at the channel's
mouth, and Metal2 and Metal4 keep 90% and 100% of their tracks (0.3 on the
horizontal layers)::

    Metal2          354693         75862           21.39%             0 /  0 /  0
    Metal4          412423         23337            5.66%             0 /  0 /  0
    Total          1685694        257118           15.25%             0 /  0 /  0

Before global routing the stage puts an ``sg13g2_antennanp`` beside each
partition input (564) and beside each gate that a partition drives (453),
and one beside the first gate of each input port (127). Antenna repair
found 78 violations and then 19, put in 21 more diodes, and left
``check_antennas`` with 0.

Detailed routing reached 0 violations in 52.8 min on 4 threads. The first
pass left 15,121 (mostly Metal2 shorts and spacing), then 4,816, 4,352,
200 and 4, and the last two went in the stubborn-tile passes. One round of antenna repair put in
31 more diodes and routed again to 0 violations, with 0 antenna violations
left (3,837 s for the stage). Fill and the final database followed, and the
stream merged the partition's GDS into the four instances::

    [gds] merging block build/kgde_eq/final.gds: 135 cells filled
    [gds] wrote build/kgde_top/final.gds: 337 cells, 0 errors

==============  ===========  ===========  ==========  ==========  ==========
Stage           Setup slow   Hold fast    Time        Cells       Other
==============  ===========  ===========  ==========  ==========  ==========
detail_place    -0.135 ns    -0.690 ns    4 min       -           ideal clock, cells not counted
post_cts        +0.008 ns    +0.025 ns    64 s        21,678
global_route    +0.050 ns    +0.045 ns    545 s       22,947      overflow 0
detail_route    +0.122 ns    -0.003 ns    3,837 s     22,978      0 violations
final           +0.122 ns    -0.003 ns    35 s        22,978      extracted
==============  ===========  ===========  ==========  ==========  ==========

Setup and hold after routing are from extracted wires. The ``fill`` stage's
own figures are timed without parasitics and are left out. The worst setup
path is ``u_fit.held_double[17]_reg/D`` at +0.12 ns; the three hold misses
are scan inputs (``SCD``) by under 5 ps, in mode ``func`` and in mode
``shift`` alike. After routing the partitions' registers sit 0.26 to 0.34 ns
before the top's at slow (mean 3.589 ns) and 0.08 ns before at fast (mean
1.631 ns), and the stores' clock pins 0.60 to 0.77 ns before the mean at
slow. The port registers stay within -0.136 and +0.117 ns of the mean.

.. image:: images/kgde_top_route.png
   :width: 600

The stricter copy of the kit's antenna deck (``signoff help closing``),
which counts no driver that only a higher metal joins, ran on this GDS in
18 min. It flags four gates in the spine, at (1845, 1323) and (1143, 1050)
um, with a cumulative Metal1 to Metal5 ratio of 201.2 and 201.3 against the
limit of 200, and none beside the partitions. From its report, at the
first gate::

    polygon: (1845.235,1324.25;1845.235,1325.235;1845.365,1325.235;1845.365,1324.25)
    [#has_diode] float: 0
    [#sum_m1_m5] float: 201.306447598

On the partition's final views
------------------------------

The deciding run was ``make LEVEL=kgde_top THREADS=8 gds`` on commit
bb50bbf's scripts, with the RTL of commit 4c10554 and the final views and
GDS of ``eq_route_3`` (rising latency 2.062 to 2.403 ns at slow, 0.981 to
1.173 ns at fast). After the tree, ``report_block_offsets`` gave:

=========  ==========  ==========  ===========  ===========
Partition  Pin, slow   Pin, fast   Offset slow  Offset fast
=========  ==========  ==========  ===========  ===========
u_eq0      1.489 ns    0.814 ns    -0.224 ns    -0.056 ns
u_eq1      1.530 ns    0.900 ns    -0.183 ns    +0.030 ns
u_eq2      1.591 ns    1.021 ns    -0.122 ns    +0.151 ns
u_eq3      1.548 ns    0.922 ns    -0.165 ns    +0.052 ns
=========  ==========  ==========  ===========  ===========

==============  ===========  ===========  ==========  ==========  ==========
Stage           Setup slow   Hold fast    Time        Cells       Other
==============  ===========  ===========  ==========  ==========  ==========
post_cts        +0.065 ns    +0.011 ns    52 s        21,898
global_route    +0.025 ns    +0.050 ns    254 s       23,153      overflow 0
detail_route    +0.137 ns    +0.011 ns    2,650 s     23,189      0 violations
eco             +0.137 ns    +0.050 ns    399 s       23,192      31 nets
final           +0.137 ns    +0.050 ns    45 s        23,192      extracted
==============  ===========  ===========  ==========  ==========  ==========

These are the flow's own figures, with its nominal extraction. The stage
put 127 diodes beside the input ports and 1,028 beside the partitions'
inputs and the gates they drive; antenna repair added 10. The stream
merged the partition's GDS into the four instances::

    [gds] merging block build/kgde_eq/final.gds: 136 cells filled
    [gds] wrote build/kgde_top/final.gds: 339 cells, 0 errors

After routing the port registers lie within -0.079 and +0.182 ns of the
mean clock arrival (3.669 ns at slow). The ECO stage found no hold endpoint
to mend. The sign-off run on this layout is recorded in
``runs/signoff_1.rst``.

Open items
----------

* The flow repairs hold in ``func`` only; the trial run showed scan-input
  hold misses of a few ps in ``shift`` (``u_fit.held_double[12]_reg/SCD``).
* ``report_check_types`` after routing lists slews above the SDC's 0.75 ns
  and two buffers behind ``eq_est_valid`` with fanouts of 64 and 47, since
  the abstract's output pins carry no limit and the diodes double the load.
* The four spine gates that the stricter antenna deck flagged in the trial
  run (ratio 201.3 against 200) were not checked again on this layout.
