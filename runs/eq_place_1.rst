Partition placement, first run
==============================

``make place LEVEL=kgde_eq THREADS=4`` on the RTL with ``CORRELATORS`` = 1,
scan flops and both clock gates in from the start. The floorplan is derived
from the netlist: 270,028 um2 of cells after scan replacement and 385,067 um2
of macros give a die of 1448.16 x 907.20 um (1.596:1) at 51.9%, with the
macro column against the north edge as planned. Detailed placement reads 54%.
``make check`` passes all 25 floorplan and scan items (six chains of at most
332 flops).

Without a timing-repair stage the placed partition read -6.2 ns, mostly
fanout of the FIR's forwarding select and unbuffered pipeline nets, so a
``repair_timing`` stage now runs between ``repair_design`` and detailed
placement. The SDCs also set a 0.75 ns transition limit, because the kit's
Liberty allows 2.5 ns and ``repair_design`` left buffers driving 0.2 to
0.3 pF.

Worst endpoints after the run (``build/kgde_eq/timing_func.rpt``)::

    u_fir.real_low_s4[0][38]_reg/D    6.70    6.98   -0.29 (VIOLATED)
    u_fir.real_low_s4[0][39]_reg/D    6.69    6.86   -0.17 (VIOLATED)
    correlator[0].u_correlator.real_low_c[14]_reg/D  6.54  6.63  -0.09 (VIOLATED)

=================  ===========  ==========
Figure             Before       After
=================  ===========  ==========
WNS func (ns)      -6.2         -0.286
TNS func (ns)      not kept     -1.297
WNS shift (ns)     not kept     0.000
=================  ===========  ==========

The worst path starts at ``u_history.forward_s3_reg``, runs through four
buffers into the history forwarding mux, 13 levels of partial products and
0.9 ns of wire buffers to the FIR's stage-4 register. The result is within
the target of 5% of the period (-0.36 ns). Hold (-0.48 ns) is with ideal
clocks and is repaired after the clock tree. The partition reset bound of
2 ns is met with no slack. Not checked in this run: routing, and timing with
extracted parasitics.
