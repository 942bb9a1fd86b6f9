Floorplan and scan check on the final databases
===============================================

``scripts/check_floorplan.tcl`` was written for a placed level. On the
release 1.0 build (``/var/cache/kgde-release2-build``) it passed both placed
databases, and on the top's final database it failed ``spine height`` and
``partition chains`` (chains 0 to 23), while the top's scan shift simulation
passed on the same netlist. Both failures came from the check reading cells
that the stages after placement add. No chain in the design is wrong, and the
design was not changed.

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
chain 1 and chain 1 its chain 0. It applies to the top only and is not yet
in the Makefile's ``BREAKS``, so ``make selftest`` does not run it. You run
it as below, with the level's settings exported.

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

Open items
----------

The partition's final database still fails ``utilization`` at 58.5% of the
core, against the limit of 52% plus 6 points. The limit allows for
placement's repairs only. The clock tree adds 26,545 um\ :sup:`2` of
buffers and inverters (2.1 points), and the stages after it add
17,048 um\ :sup:`2` of delay cells (1.3 points), 8,722 um\ :sup:`2` of
buffers and 1,203 um\ :sup:`2` of antenna diodes. The area counted,
fillers excluded, grows from 54.2% at ``detail_place`` to 58.1% at
``detail_route`` and 58.5% at ``eco``. Whether
the item should hold a routed database to the placement limit is not
decided here, and the check is unchanged on this point.
