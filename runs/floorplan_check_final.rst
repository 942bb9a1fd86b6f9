Floorplan and scan check on the final databases
===============================================

``scripts/check_floorplan.tcl`` was written for a placed level. On the
release 1.0 build (``/var/cache/kgde-release2-build``) it passed both placed
databases, and on the top's final database it failed ``spine height`` and
``partition chains`` (chains 0 to 23), while the top's scan shift simulation
passed on the same netlist. Both failures came from the check reading cells
that the stages after placement add. No chain in the design is wrong, and the
design was not changed. The partition's final database also failed
``utilization``, which the check now reports without judging it after
placement.

Causes
------

The ``partition chains`` item follows each of chains 0 to 23 from its
``scan_in`` port, through buffers, to the partition's ``scan_in`` pin, and
from the partition's ``scan_out`` pin to the top's ``scan_out`` port. It
demands exactly one load at each end. Global routing puts an antenna diode
(``sg13g2_antennanp``, master type ``CORE_ANTENNACELL``) on each input port
(``port_diode_scan_in_0_``, 127 in all) and on each partition pin net
(``block_diode_137`` and the like, 975 in all). The check counted each diode
as a second load, so every chain that crosses a partition failed. The chains
themselves are the same as in the placed database: each passes the same
buffers (``wire3686``, ``input568``, ``wire3610`` into ``u_eq0`` pin
``scan_in[0]`` for chain 0), and only ``output639`` was upsized from
``sg13g2_buf_4`` to ``sg13g2_buf_8`` by the ECO.

The ``spine height`` item summed the area of every cell that is not a
partition. The final database holds 79,782 filler cells (``sg13g2_fill_*``,
``CORE_SPACER``, 959,411 um\ :sup:`2`), so the spine read as 99.5% used. The
partition's ``utilization`` item summed the fillers in the same way and read
93.5% on the partition's final database.

Fix
---

The check now leaves filler cells out of both area sums and skips antenna
diodes as loads when it follows a scan net. A diode has no output, so it
cannot carry a chain, and any other extra load or a missing one still fails
the item.

A new spoil, ``CHECK_BREAK=partition``, swaps the nets on ``u_eq0``'s pins
``scan_in[0]`` and ``scan_in[1]``, so that chain 0 enters the partition's
chain 1 and chain 1 its chain 0. It applies to the top only, where
``make selftest`` runs it. You can also run it by hand, as below, with the
level's settings exported.

.. code-block:: sh

   CHECK_BREAK=partition CHECK_DB=build/kgde_top/final.odb \
       make LEVEL=kgde_top script SCRIPT=scripts/check_floorplan.tcl

Results
-------

The check was run in each level's settings, with ``OUT`` set to the release
build's folder of that level and the partition's views taken from the same
build, at one thread.

==============================  ===========================  ===========================
Database                        Before                       After
==============================  ===========================  ===========================
``kgde_eq`` ``detail_place``    26 passed, 0 failed          26 passed, 0 failed
``kgde_eq`` ``final``           25 passed, 1 failed          25 passed, 1 failed
``kgde_top`` ``detail_place``   30 passed, 0 failed          30 passed, 0 failed
``kgde_top`` ``final``          28 passed, 2 failed          30 passed, 0 failed
==============================  ===========================  ===========================

The top's final database, before and after::

   FAIL  spine height: 529.2 um, 1012.5 um at the utilization, 528.0 um for the aspect limit, 99.5% used
   FAIL  partition chains: chains not through their partition: 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
   28 passed, 2 failed

   pass  spine height: 529.2 um, 384.1 um at the utilization, 528.0 um for the aspect limit, 37.7% used
   pass  partition chains: chains 0 to 23 each through its partition's chain
   30 passed, 0 failed

The top's ``cts``, ``global_route``, ``detail_route`` and ``eco`` databases
pass 30 items as well, and so do the current build's placed databases of
both levels (30 and 26 items).

Each spoil of the Makefile's ``BREAKS`` and the new ``partition`` spoil
still fails the check on the placed and final databases of the level it
applies to. On the top's final database:

=================  ====================================================================
Spoil              First failure
=================  ====================================================================
``pin``            ``pin sides: off their edge or place: clk``
``orientation``    ``orientation u_eq0: R180``
``keepout``        ``keep-outs: 1 cells within 4 um of a macro``
``chain``          ``chain 25: 0 scan inputs after 356 flops``
``layer``          ``signal layers: Metal1-TopMetal2, limit TopMetal1``
``utilization``    ``utilization setting: 0.40``
``store``          ``store 0: MX at 898.1 1190.2 um, 138.8 um from u_eq0, ...``
``aspect``         ``aspect: die 2956.32 x 2070.49 um, 1.428:1``
``channel``        ``block channel: 40.32 40.32 um, at most 40.0 um on the 0.48 um ...``
``partition``      ``partition chains: chains not through their partition: 0 1``
=================  ====================================================================

The spoils were run with the same command as ``make selftest`` uses, one by
one. The guard part of ``make selftest`` was not run, since it does not
read the final database.

Utilization after placement
---------------------------

The specification's plan sets the utilization at 52% for the placement of
the synthesized netlist, and the ``utilization`` item allows 6 points over
it for placement's repairs. The clock tree, the hold delay cells, the later
repair buffers and the antenna diodes are added after placement in every
block, so the item failed on the partition's final database of release 1.0
at 58.5% of the core. The area counted, fillers excluded, grew from 54.2%
at ``detail_place`` to 58.1% at ``detail_route`` and 58.5% at ``eco``.
Nothing in that is wrong with the block. What must hold after placement is
that the die and core stay as the floorplan stage set them.

The check now takes the stage from the database's file name, as the
Makefile writes it (``build/kgde_eq/final.odb``). A round of the ECO
(``eco_1``) counts as ``eco``. The stage decides the judgement, and the
routed nets must agree with it:

======================================================  ===============  ============
Stage                                                   Judgement        Routed nets
======================================================  ===============  ============
``scan_replace`` to ``detail_place``                    placed           none
``cts``, ``post_cts``, ``global_route``                 after placement  none
``detail_route``, ``eco``, ``fill``, ``final``          after placement  at least one
======================================================  ===============  ============

The check stops with a ``stage`` failure when the file name is no stage of
the flow, when the routed nets disagree with the stage, or when
``CHECK_STAGE`` is in the environment and names another stage. ``make`` puts
it there when you give it on the command line.

On a placed database the check is unchanged, ``utilization`` included.
After placement, two items take the place of ``utilization``:

* ``outline`` passes only if the die and core are exactly, in database
  units, those of ``floorplan.odb`` in the database's own folder. A missing
  ``floorplan.odb`` fails it.
* ``utilization`` reports the core's area in cells and macros, fillers
  excluded, with its parts in um\ :sup:`2` and in points of the core. It
  always passes, since it is not judged.

``floorplan.odb`` was chosen as the reference over the goals of the sign-off
limits because the floorplan stage is where the die and core are made. It
derives them from ``UTILIZATION``, ``ASPECT_RATIO`` (at the top
``ASPECT_LIMIT``, ``BLOCK_CHANNEL`` and ``SPINE_MIN_HEIGHT``),
``CORE_MARGIN`` and the synthesized area, so the comparison is exact at both
levels. The limits' goals bound only the partition's die area and either
level's aspect ratio, which a core moved by one site would still meet.

The parts are told apart by master type and instance name, in the order of
this table:

==================  ==========================================================================
Part                Cells
==================  ==========================================================================
Antenna diodes      master type ``CORE_ANTENNACELL`` (``sg13g2_antennanp``)
Hold delay cells    masters ``sg13g2_dlygate*``, and cells named ``hold<n>`` or ``hold_delay_<n>``
Clock tree          cells named ``clkbuf_*``, ``clkload<n>``, ``delaybuf_*``, ``clock_pin_buffer_*`` or ``clock_trim_*``
Repair buffers      every other ``sg13g2_buf_*``, placement's repairs included
The rest            the netlist's cells, tie cells, SRAMs and partitions
==================  ==========================================================================

Results after placement
-----------------------

The check was run in each level's settings on the build of
release-candidate run 3 (``/var/cache/kgde-release3-build``, commit
e0c6223) and on the release 1.0 build, each through a folder of links to
that build's databases and partition views, at one thread. The runs used
``make script SCRIPT=scripts/check_floorplan.tcl`` with ``CHECK_DB`` set,
and ``make -o build/<level>/<stage>.odb selftest``, so that no stage was
remade. The release 1.0 figures before the change are those of the table
above.

=============  =================================  ===================  ===================
Build          Database                           Before               After
=============  =================================  ===================  ===================
run 3          ``kgde_eq`` ``detail_place``       26 passed, 0 failed  26 passed, 0 failed
run 3          ``kgde_eq`` ``final``              25 passed, 1 failed  27 passed, 0 failed
run 3          ``kgde_top`` ``detail_place``      30 passed, 0 failed  30 passed, 0 failed
run 3          ``kgde_top`` ``final``             30 passed, 0 failed  32 passed, 0 failed
release 1.0    ``kgde_eq`` ``final``              25 passed, 1 failed  27 passed, 0 failed
release 1.0    ``kgde_top`` ``final``             30 passed, 0 failed  32 passed, 0 failed
=============  =================================  ===================  ===================

The placed databases give the same lines as before, with one more line
that names the stage. The partition's final database of run 3, before and
after::

   FAIL  utilization: 58.4% of the core, cells and macros, with placement's repairs
   25 passed, 1 failed

   database of stage final, after placement, 23959 nets routed
   pass  outline: die 0.00 0.00 1448.16 907.20, core 10.08 11.34 1438.08 895.86 um, as in build/kgde_eq/floorplan.odb
   pass  utilization: 58.4% of the core, not judged after placement, in points: clock tree 25311 um2 (2.0), hold delay cells 16901 um2 (1.3), repair buffers 36976 um2 (2.9), antenna diodes 1328 um2 (0.1), the rest 656659 um2 (52.0)
   27 passed, 0 failed

The top's final database of run 3::

   database of stage final, after placement, 22929 nets routed
   pass  outline: die 0.00 0.00 2956.32 2366.28, core 10.08 11.34 2946.24 2354.94 um, as in build/kgde_top/floorplan.odb
   pass  utilization: 84.8% of the core, not judged after placement, in points: clock tree 38906 um2 (0.6), hold delay cells 7446 um2 (0.1), repair buffers 46900 um2 (0.7), antenna diodes 1056 um2 (0.0), the rest 5741699 um2 (83.4)
   32 passed, 0 failed

At the top the rest holds the four partitions (5,255,083 um\ :sup:`2`,
76.4 points), so the figure says little about the top's own cells. Those
are still judged by ``spine height`` (37.4% of the spine used).

The partition's area grows stage by stage in run 3 as below, in
um\ :sup:`2`. The rest grows by 663 um\ :sup:`2` from ``cts`` to ``final``
as repair upsizes the netlist's cells.

================  ===============  ==========  ======  ==============  ======  =======
Stage             Core used        Clock tree  Hold    Repair buffers  Diodes  Rest
================  ===============  ==========  ======  ==============  ======  =======
``detail_place``  54.2%, judged
``cts``           56.2%            25,287      0       28,638          0       655,996
``post_cts``      57.0%            25,287      5,732   33,102          0       656,216
``global_route``  58.2%            25,287      16,007  35,695          1,159   656,624
``detail_route``  58.2%            25,287      16,007  35,695          1,295   656,624
``eco_1``         58.4%            25,311      16,910  36,936          1,328   656,655
``final``         58.4%            25,311      16,901  36,976          1,328   656,659
================  ===============  ==========  ======  ==============  ======  =======

On the release 1.0 partition the report reads 58.5%: clock tree
26,568 um\ :sup:`2` (2.1 points), hold delay cells 17,135 um\ :sup:`2`
(1.4), repair buffers 37,046 um\ :sup:`2` (2.9), antenna diodes
1,203 um\ :sup:`2` (0.1) and the rest 656,584 um\ :sup:`2` (52.0). These
agree with the figures first given for that build. The clock tree now
includes the ECO's clock pin buffer (23.6 um\ :sup:`2` over the earlier
26,545), and the hold part adds the five hold buffers and the ECO's two
``sg13g2_dlygate4sd1_1`` to the 17,048 um\ :sup:`2` of
``sg13g2_dlygate4sd3_1``. The earlier 8,722 um\ :sup:`2` of buffers were
only those added after placement, while the report counts placement's
repairs as well. The top of release 1.0 reads 84.9% and passes 32 items.

Spoils
------

``make selftest`` now adds one spoil chosen by ``CHECK_STAGE``:
``crowding`` on a placement stage and ``outline`` after it. Each stops with
an error on a database of the other kind. The ``utilization`` spoil lowers
only the ``UTILIZATION`` setting, so it fails ``utilization setting`` and
never reaches the ``utilization`` item. ``crowding`` adds unplaced cells of
``HOLD_DELAY_CELL`` worth 8 points of the core, as the stages after
placement do (6,962 in the partition, 37,926 at the top). ``outline`` moves
the core's east edge one site west.

On run 3's build ``make selftest`` gave 11 passed, 0 failed for the
partition and 15 passed, 0 failed for the top, at ``detail_place`` and at
``final``, guards included. The other spoils fail the items of the table
above (``chain`` fails chain 26 at the top and chain 0 in the partition).
The new ones fail first at:

==============================  ============  =====================================================================
Database                        Spoil         First failure
==============================  ============  =====================================================================
``kgde_eq`` ``detail_place``    ``crowding``  ``utilization: 62.2% of the core, cells and macros, ...``
``kgde_top`` ``detail_place``   ``crowding``  ``spine height: 529.2 um, 706.2 um at the utilization, ..., 69.4% used``
``kgde_eq`` ``final``           ``outline``   ``outline: ... core 10.08 11.34 1437.60 895.86 um, not the floorplan's ...``
``kgde_top`` ``final``          ``outline``   ``outline: ... core 10.08 11.34 2945.76 2354.94 um, not the floorplan's ...``
==============================  ============  =====================================================================

At the top, ``outline`` also fails ``block corners``, since the east blocks
no longer touch the core's edge.

The stage rule was made to fail by hand on the partition of run 3: with
``CHECK_STAGE=final`` on the placed database, with a link named
``placed.odb`` to it, with a link named ``detail_place.odb`` to the final
database, and with the final database linked alone in a folder::

   FAIL  stage: CHECK_STAGE is final, the database is detail_place
   FAIL  stage: no flow stage writes placed.odb
   FAIL  stage: detail_place database with 23959 routed nets
   FAIL  outline: no floorplan database .../kgde_eq/floorplan.odb to compare with

Not checked
-----------

The top's databases between ``detail_place`` and ``final`` were not run
with the new check, nor were release 1.0's placed databases. The routed
nets tell only routed from unrouted, so a ``cts`` database copied under
the name ``global_route.odb`` passes the stage rule. The parts follow the
tools' names for their cells, and a cell named otherwise falls into the
repair buffers or the rest, though the total stays right.
