Antenna trace of release 1.0
============================

The stricter copy of the kit's antenna deck flagged six gates in the
release 1.0 GDS (``runs/release_2.rst``). Each was traced to its net in the
routed databases of ``/var/cache/kgde-release2-build`` (the release run's
build), and ``check_antennas -net NET -verbose`` was run on that net in
OpenROAD. The deck's ratios by layer come from its report items.

The deck reports in each cell's own coordinates. The gate that the release
record placed "inside ``u_eq2``" at (180.5, 187.0) is in the partition cell,
so it lies at that point in every partition, and the stricter deck run on
the partition's GDS alone (7.5 minutes) flags the same gate and no other.

=========================================  ======  ========  ======  ===========================
Gate (net)                                 Deck    OpenROAD  Missed  Cause
=========================================  ======  ========  ======  ===========================
``g_store[1]`` ``A_ADDR[7]`` (net2388)     246.9   183.9     62.7    macro's own ratio ignored
``g_store[0]`` ``A_DIN[20]`` (net2407)     210.1   199.9     9.8     macro's own ratio ignored
``g_store[0]`` ``A_DIN[16]`` (net2411)     203.3   193.2     9.8     macro's own ratio ignored
``eq_rx_i[21]_reg/SCD`` (eq_rx_i[27])      200.3   197.8     2.4     cell's own Metal1 ignored
``hold4770/A`` (write_data[12])            200.2   196.3     3.9     cell's own Metal1 ignored
``kgde_eq`` ``fanout4886/A`` (net4889)     200.2   199.4     0.7     cell's own Metal1 ignored
=========================================  ======  ========  ======  ===========================

"OpenROAD" is the checker's cumulative ratio on the same layer as the
deck's worst sum, against its limit of 200 with no diffusion joined. Both
tools agree on the layer where each driver's diffusion joins the net: the
deck's per-layer ratios fall to 0 exactly where the checker's limit turns to
the diffusion table. So no gate was passed because its driver is reached
only through a higher metal. The two causes are these:

* The SRAM LEF states each input's own cumulative ratio, from the macro's
  Metal1 and Metal2, as ``ANTENNAMAXAREACAR`` (62.72 on ``A_ADDR[7]``, 9.84
  on every ``A_DIN`` bit). OpenROAD's checker ignores that statement, and
  it counts no port shape of a pin, so the top's wires were judged against
  the whole limit of 200.
* A standard cell's input pin is a Metal1 shape in the cell, which the
  checker does not count either (up to 5.3 of 200, ``sg13g2_sdfbbp_1``
  ``SET_B``, by the cell LEF's port shapes). The flow's ratio margin of 10%
  only acts at global routing: ``repair_antennas -ratio_margin`` with 10, 20
  and 30 on the routed databases of both levels found 0 violations, while
  nets at 197.8 and 199.4 stood in them. After detailed routing and in each
  ECO the flow repairs only what ``check_antennas`` reports at the full
  limit.

Fix in the flow
---------------

The flow now reads the cells and macros through copies of their LEFs made
at run time (``scripts/antenna_lef.py``, into ``build/LEVEL/antenna/``). In
each copy, a pin that has no diffusion of its own keeps its geometry and
has its gate area scaled by (200 - own - 4) / 200, where "own" is the
LEF's ``ANTENNAMAXAREACAR`` where it is given, else the pin's port area over
its gate area, and 4 is a margin of 2% for the drawn shapes beyond the
checker's wire model (the SRAM gate above read 0.3 more in the deck than
the checker's sum and the macro's own ratio). The checker's test "outside
<= 200" then reads "outside + own <= 196" at every stage: the repair at
global routing, the rounds after detailed routing, and each ECO's rounds.
The fix for each of the six gates:

==========================  ================================================
Gate                        Fix that takes it
==========================  ================================================
``g_store[1]`` ``A_ADDR``   SRAM view charged with its own ratio (62.7)
``g_store[0]`` ``A_DIN``    SRAM view charged with its own ratio (9.8)
``eq_rx_i[21]_reg/SCD``     cell view charged with its pin's Metal1 (3.0)
``hold4770/A``              cell view charged with its pin's Metal1 (3.9)
``fanout4886/A``            cell view charged with its pin's Metal1 (0.7)
==========================  ================================================

These copies are what the databases hold, so ``signoff``'s own antenna
check on the final databases also judges the charged areas.
