Correlator count at first synthesis
===================================

The requirements plan about 16,000 cells for each partition and 78,000 in
all, with ``CORRELATORS`` between 1 and 3 (planned 2). Both levels were
synthesized with each setting by ``scripts/count_correlators.sh``, which
copies the RTL, sets the count in the shared header and runs the flow's own
synthesis script (``flow/synth.tcl``: slow corner, ABC mapped for delay at
7.27 ns). Logic cells are all cells less buffers and ties, as the sign-off
size check counts them. The four SRAM macros of each level are not counted.

=====  ==========  ===========  ===========  ===========  =========
Count  Level       All cells    Buffers      Logic cells  Flops
=====  ==========  ===========  ===========  ===========  =========
1      kgde_eq     18,061       1,299        16,762       1,707
1      kgde_top    18,459       1,573        16,886       2,499
2      kgde_eq     23,125       1,729        21,396       1,995
2      kgde_top    19,034       1,673        17,361       2,552
3      kgde_eq     33,673       7,510        26,163       2,282
3      kgde_top    19,911       1,683        18,228       2,603
=====  ==========  ===========  ===========  ===========  =========

The totals are four partitions and the top's own logic: 83,934 logic cells
at 1, 102,945 at 2 and 122,880 at 3. ``CORRELATORS`` = 1 comes nearest to
both targets, 5% above 16,000 for the partition and 8% above 78,000 in all,
so it is the setting from this run on. A sweep then takes 256 dwells.

Each correlator costs about 4,600 logic cells against the plan's 2,700,
mostly its four 10 x 9 products and the 34-bit accumulators, and the
partition without correlators is about 12,100 against the plan's 10,600.
The top's own logic is 16,886 against 14,000, of which the fit engine's
dividers and squarer are the largest part. The function is kept whole: no
unit was cut to reach the planned size, and nothing was added.

The counts come from the RTL of the commit that sets the count to 1.
