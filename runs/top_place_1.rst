Top placement, first run
========================

``make place LEVEL=kgde_top THREADS=8`` on the partition's abstract written
from its placed database (LEF, and Liberty at each corner from a session of
its own). The floorplan script places the partitions in two columns with a
40 um channel, ``u_eq0`` and ``u_eq1`` in R0 above the spine and ``u_eq2``
and ``u_eq3`` in MX below it, and the four estimate stores on the spine's long
sides, pins toward the centre line. The die is 2956.80 x 2366.28 um
(1.250:1). The core reads 83.4% counting the partitions as macros.

Worst setup endpoints in ``func`` (``build/kgde_top/timing_func.rpt``)::

    u_fit.g_divider[1].u_divider.remainder[27]_reg/D   6.67  6.72  -0.04 (VIOLATED)
    fit_bin[0]_reg/D                                    6.71  6.73  -0.02 (VIOLATED)

==================  ==========
Figure              Value
==================  ==========
WNS func (ns)       -0.043
TNS func (ns)       -0.124
WNS shift (ns)      13.845
Hold (ns)           -0.522, ideal clock
==================  ==========

The worst path is one restoring-divider step of the fit engine, about 5.1 ns
of logic, which is within the target of 5% of the period. The partition's
timing view is from its placed database, so paths inside the partitions are
not part of these figures, and no flat timing was run.

.. image:: images/kgde_top_place.png
   :width: 600
