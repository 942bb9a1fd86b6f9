Partition to GDS with the skew, read-path and hold fixes
========================================================

This run took the partition from synthesis to GDS and the routed abstract
(``make gds abstract_final LEVEL=kgde_eq THREADS=8``). It carries five
changes against ``eq_route_2``, each from a reading of that run's reports.

Power grid
----------

The core grid now has Metal5 straps, 1.2 um wide, every 30 rows
(113.4 um), joined to the TopMetal1 straps; the rails keep their via stacks
to TopMetal1. Two earlier attempts failed in pdngen with PDN-0179 ("Unable
to repair all channels"). In the first, the straps lay over rails of their
own net, and pdngen gave those rails no via stack through the strap. In the
second, 1.6 um straps mid-row came within 0.87 um of the rail of the other
net, and pdngen dropped that rail's stack. Straps of 1.4 um or less (0.97 um
or more of clearance) pass. A pitch of 20 rows put a strap pair in both
macro channels, which took about 7% of their horizontal tracks, and antenna
repair at global route then stopped with GRT-0232. At 30 rows, from the
offset chosen, no strap enters a channel.

Clock tree
----------

The tree is built with ``-balance_levels``. The free registers (ports,
counters) are on a tree of their own and the gated ones behind the root
gate; without the option the free ones came about 0.2 ns later than the
rest. Arrivals by sink group at the slow corner, from ``report_clock_groups``
in the final stage (before: ``eq_route_2``'s routed database):

=====================================  ==============  ==============
Group (mean, ns)                       eq_route_2      this run
=====================================  ==============  ==============
all registers                          2.433           2.517
input registers ``in_*`` (west)        2.652           2.641
output registers ``tx_*`` (east)       2.405           2.476
south ``est_*``, ``sts_*``             2.437, 2.439    2.519, 2.508
taps, ``u_taps`` (min to max)          2.272 to 2.473  2.351 to 2.544
correlator (min to max)                2.309 to 2.683  2.393 to 2.690
SRAM clock pins                        2.552 to 2.600  2.636 to 2.688
=====================================  ==============  ==============

After the tree (``post_cts``) the input registers were within 0.01 ns of
the mean. After routing they are 0.12 ns late again, since global route
dropped the tree's non-default rules to ease congestion (GRT-0273 on 11
clock nets). The worst port register is 0.183 ns off the mean, within the
0.5 ns bound. The spread inside the large groups (about 0.35 ns) is
unchanged and remains the tree's main weakness.

SRAM read nets
--------------

Every SRAM output with a load now has a ``sg13g2_buf_4`` at its pin (160
buffers), placed in the rows beside the macro that the channel keeps open.
Worst setup slack of the paths through each macro's read port at the slow
corner, from the extracted wires:

===================  ==============  ==============
Read port            eq_route_2      this run
===================  ==============  ==============
H0 ``A_DOUT``        +0.288          +0.476
H1 ``A_DOUT``        +0.458          +0.442
T0 ``A_DOUT``        +0.391          +0.276
T0 ``B_DOUT``        +0.398          +0.099
T1 ``A_DOUT``        -0.100          +0.228
T1 ``B_DOUT``        +0.307          +0.150
===================  ==============  ==============

Hold and the routed ECO
-----------------------

A new ``eco`` stage repairs the routed database: it routes globally
afresh, repairs setup and hold on the extracted wires, puts a
``sg13g2_dlygate4sd1_1`` before each hold endpoint that repair leaves
(RSZ-0064) where setup has 0.6 ns to spare, and reroutes in detail only the
nets it touched (199 nets, 0 violations). The first attempts stopped on
RSZ-0074 (the stored routes lack the antenna diodes' pins), crashed in the
global router's net callback when no router was loaded, and crashed again
when a path was read after an edit; the stage's order now avoids all three.
The input hold miss (``rx_i[0]`` in ``eq_route_2``, ``cfg_loop_delay[9]``
here before the ECO) came from the input registers' late clock against
the mean that the budgets count from; 24 delay cells closed it without a
budget change.

The port diodes were named after their ports, brackets included, and the
extracted parasitics escaped those names, so timing left the port nets
unannotated. ``global_route.tcl`` now names them without brackets, and the
ECO stage renames those of a database routed before the fix, as this one
was.

Figures
-------

==========================  ==============  ===============
Stage (flow's own timing)   Setup WNS (ns)  Hold WNS (ns)
==========================  ==============  ===============
post_cts (placement wires)  -0.051          +0.040
global_route, repaired      -0.446          -0.053
detail_route, extracted     +0.050          -0.029
eco, extracted              +0.095          +0.050
==========================  ==============  ===============

Global route ended with 0 overflow (490 s), detailed route with 0
violations after 2,434 s on 8 threads, and the ECO in 476 s. The final
database has 23,507 cells and 342,795 um2 of cell area. Fill, final views,
GDS (0 errors, 236 cells) and the three corners' abstracts were written.

The stages up to detailed route were run on the scripts of commit 274b1c0
and its configuration. The ECO and later stages ran on commit 04c0227.
Between the two, the merge of the top's back end changed ``common.mk``,
``backend.mk``, ``kgde_eq.mk``, ``cts.tcl``, ``global_route.tcl`` and
``repair_design.tcl``. It moved two partition settings between files and
added top-only steps, and the earlier stages were stamped as current
rather than rerun. The diode names are the one difference a rebuild would
show. A rebuild from a clean checkout is not yet made.

.. image:: images/kgde_eq_route.png
   :width: 600
