Partition clock tree and global route, first run
================================================

``make -f Makefile -f flow/backend.mk LEVEL=kgde_eq gds THREADS=8`` from the
placed partition of ``eq_place_1``.

The clock tree was built behind the root gate with clusters of 8 and a
buffer distance of 100 um: 524 ``sg13g2_buf_16``, 161 dummy loads and a depth
of 11 to 12. After the SDC was read again with the tree built and timing was
repaired at both corners:

==============  ===========  ==============  ==========  ==========
Stage           Time         Setup slow      Hold fast   Cell area
==============  ===========  ==============  ==========  ==========
cts             17 s         -2.749 ns       -1.152 ns   318,736
post_cts        54 s         -0.008 ns       +0.041 ns   328,827
==============  ===========  ==============  ==========  ==========

The mean clock arrival is 2.539 ns at slow and 1.238 ns at fast, and the port
registers lie from -0.138 to +0.167 ns of it at slow, inside 500 ps. The
placement left ``scan_en`` on one buffer with 1,708 loads and a 24.2 ns slew,
because case analysis makes the net constant and ``repair_design`` skips it;
``post_cts.tcl`` lifts the case analysis around ``repair_design`` (321
buffers on 16 nets) and restores it.

Global routing did not converge::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 39/50

It was stopped after 29 minutes. A diagnostic run stopped after 5
congestion iterations showed::

    Metal2 165998  57248  34.49%   1 /  7 / 2215
    Metal4 167322  17740  10.60%   1 /  6 / 2575
    Total  799648 186832  23.36%  13 / 16 / 6976

Of 4,306 congested gcells, 3,882 have no capacity and lie inside the SRAM
outlines. The macros block Metal1 to Metal4, so no vertical layer crosses the
column, and each 50 um channel takes the pins of two macros, whose nets can
leave only along the channel to the column's ends. The placer and the tree
builder also put cells into the channels (``clkbuf_0`` at 723, 714 um). Soft
blockages over the channels left 5,579 of overflow, hard blockages stopped
detailed placement (DPL-0036), and removing the rows in the channels left the
router in extra iteration 11 of 20 when it was stopped.

The floorplan's channels are too narrow for the macros' pin escape, or the
column must be opened. The stages after global route (detailed route, fill,
final views, GDS and the routed abstract) have not run on the design.
