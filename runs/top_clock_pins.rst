Clock-pin slew on the top's tree, candidate run 4
===================================================

In candidate run 4 (``/var/cache/kgde-release4-build/kgde_top``) the ECO's
first round put ``clock_pin_buffer_54640`` (``sg13g2_buf_8``) on the
register-tree net ``clknet_3_4_2_clk_regs``, and the new route breaks the
antenna rule at that buffer's input. This record measures why the buffer
was needed. Nothing in the build folder was changed; every figure comes
from a session of ``make LEVEL=kgde_top script`` on its databases, at 2
threads, with the partition's views of the same run.

The ECO times clock pins with ``slew_max`` over its scenes. Its corners are
the flow's default ``slow fast``, so the limit of 0.15 ns
(``CLOCK_PIN_SLEW``) is applied at the slow corner, although the comment in
``eco.tcl`` names the typical corner. Every figure below was taken at
``slow typ fast``; slow gives the maximum at every pin.

The net and its pins
--------------------

``clknet_3_4_2_clk_regs`` is a leaf of the ``clk_regs`` tree. It is driven
by ``clkbuf_3_4_2_clk_regs`` (``sg13g2_buf_16``) at 1626.48, 984.69 um and
reaches six register clock pins. Its box is 1351.16 to 2892.44 um in x and
932.02 to 1026.02 um in y, a half-perimeter of 1635.3 um. Five pins lie
within 300 um of the driver. ``tx3_valid_reg`` stands beside the east
ports, 1312 um from it.

==========================================  =========  ================  ======  ========  ========  ======  ======  ======
Pin                                         Cell       Place (um)        Tree    Post-CTS  Global    Routed  Routed  Routed
                                                                                           route     slow    typ     fast
==========================================  =========  ================  ======  ========  ========  ======  ======  ======
``tx3_valid_reg/CLK``                       sdfrbpq_1  2889.36, 935.55   0.553   0.554     0.165     0.201   0.156   0.127
``sts_frame_error[3]_reg/CLK``              sdfrbpq_1  1348.08, 931.77   0.131   0.132     0.121     0.112   0.065   0.042
``tx2_valid_reg/CLK``                       sdfrbpq_2  1436.64, 943.11   0.129   0.130     0.120     0.111   0.064   0.040
``g_port[3].u_ports.eq_rx_valid_reg/CLK``   sdfrbpq_1  1486.80, 958.23   0.125   0.126     0.116     0.110   0.062   0.038
``u_link_reset_sync.synced_reg/CLK``        sdfrbpq_1  1581.36, 1022.49  0.109   0.109     0.101     0.104   0.053   0.029
``u_reset_sync.u_sync.stage1_reg/CLK``      sdfrbpq_1  1598.16, 1026.27  0.109   0.109     0.101     0.104   0.053   0.029
==========================================  =========  ================  ======  ========  ========  ======  ======  ======

Slews are in ns. The tree and post-CTS columns are at slow with
``estimate_parasitics -placement`` on ``cts.odb`` and ``post_cts.odb``, the
global-route column at slow with ``estimate_parasitics -global_routing`` on
``global_route.odb``, and the routed columns on ``detail_route.odb`` with
``detail_route_<corner>.spef`` read per corner, as the ECO's first round
reads it. After the buffer (``eco_1.odb`` with its extraction)
``tx3_valid_reg/CLK`` is at 0.032 ns and the net's five other pins at 0.104
to 0.114 ns at slow.

Cause
-----

The ``clk_regs`` tree has 43 register sinks spread from 67.7 to 2892.4 um
in x, the port registers at both die edges among them. The tree was built
as an H-tree without sink clustering (``cts.log``: no clustering solution
line and ``Leaf buffers 0`` for ``clk_regs``, as for ``estimate_clk``), and
its leaves took up to 8 sinks each. One east-edge register was given to a
leaf whose other five sinks sit near the middle of the die, so a single
``sg13g2_buf_16`` drives 1.3 mm of wire to it. No stronger buffer is left,
since ``sg13g2_buf_16`` is already the only cell that CTS used.

The tree's own estimate saw the problem and overstated it. At
``tx3_valid_reg/CLK`` it read 0.553 ns at slow against 0.201 ns extracted,
0.352 ns too high. The placement estimate uses the clock wire resistance of
``setRC.tcl`` (2.49 ohm/um), several times that of Metal4 and Metal5. The
global-route estimate was 0.036 ns too low (0.165 ns). The SDC's only
transition limit is 0.75 ns on the whole design, so neither the tree nor
the repair after it had a reason to act on 0.553 ns. The tree's own
``repair_clock_nets``, at its default length, split only two wires
(RSZ-0047).

Other nets near the limit
-------------------------

Every clock net whose worst clock pin read 0.130 ns or more at
slow once extracted (``detail_route.odb``), worst pin by stage, in ns. The
first nine were buffered by the ECO's first round (``eco_1.log``, ``clock
pins over 0.15 ns``).

==================================  ======  =======  =======  ======  =======  =======  =======  =======  ========
Net                                 Sinks   Driver   HPWL     Tree    Global   Routed   Routed   Routed   ECO
                                                     (um)             route    slow     typ      fast     round 1
==================================  ======  =======  =======  ======  =======  =======  =======  =======  ========
``clknet_5_26_0_estimate_clk``      5       buf_16   1331.9   0.406   0.133    0.212    0.164    0.132    0.118
``clknet_5_16_0_estimate_clk``      5       buf_16   1273.2   0.360   0.130    0.206    0.158    0.127    0.116
``clknet_3_4_2_clk_regs``           6       buf_16   1635.3   0.553   0.165    0.201    0.156    0.127    0.114
``clknet_5_28_0_estimate_clk``      5       buf_16   1261.3   0.451   0.199    0.175    0.127    0.099    0.153
``clknet_5_22_0_estimate_clk``      4       buf_16   1143.0   0.186   0.101    0.163    0.117    0.089    0.137
``clknet_3_0_2_clk_regs``           6       buf_16   1405.7   0.316   0.092    0.150    0.110    0.087    0.126
``clock_trim_u_eq2_1_net3703``      1       buf_4    11.0     0.245   0.248    0.247    0.150    0.092    0.139
``clock_trim_u_eq3_1_net3704``      1       buf_4    11.0     0.245   0.246    0.244    0.148    0.090    0.081
``delaynet_26_clk``                 1       buf_16   1148.6   0.299   0.222    0.180    0.124    0.093    0.044
``delaynet_54_clk``                 1       buf_16   1204.7   0.307   0.113    0.139    0.097    0.073    0.139
``clock_trim_u_eq1_2_net3702``      1       buf_8    16.9     0.134   0.138    0.135    0.084    0.053    0.077
==================================  ======  =======  =======  ======  =======  =======  =======  =======  ========

The ECO's round-1 column is the worst pin the net still reaches directly,
and for the trim nets and ``delaynet_26_clk`` the one pin behind its new
buffer. The register pins that were buffered came out at 0.029 to 0.044 ns. The second round buffered two more
pins on ``clknet_5_28_0_estimate_clk`` (0.153 ns), after which its other
two pins read 0.179 and 0.176 ns at slow (0.122 and 0.118 ns at typical)
in ``final.odb``. The nine clock-pin buffers of round 1 are
``clock_pin_buffer_04635`` to ``clock_pin_buffer_84643`` on the nets of
the table's first nine rows, and round 2 added one more.

Six leaves of the two register trees each carry one sink 865 to 1312 um
from the driver. Of those sinks only ``tx1_valid_reg`` (865 um, 0.105 ns)
stayed well inside the limit. On the extracted wires, every register clock pin
of a ``sg13g2_buf_16`` leaf within 600 um of its driver read 0.146 ns or
less at slow (0.097 ns at typical). Past 600 um the pins read up to
0.212 ns.

Antenna on clock nets
---------------------

``check_antennas -verbose`` on each database, then each clock net alone.
826 to 836 nets counted as clock nets (``clock_nets`` in ``backend.tcl`` and
names beginning ``clknet_``, ``clock_`` or ``delaynet_``).

==================  ==========================  ==================================================
Database            Nets over the rule          Clock nets over the rule
==================  ==========================  ==================================================
``detail_route``    0                           none
``eco_1``           1                           ``clknet_3_4_2_clk_regs``
``final``           1                           ``clknet_3_4_2_clk_regs``
==================  ==========================  ==================================================

The entry in both later databases is at the new buffer's input::

    Pin:   clock_pin_buffer_54640/A (sg13g2_buf_8)
    Layer: Metal3
      Partial area ratio:  286.36
      Cumulative area ratio:  286.92
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
    Layer: Metal4
      Cumulative area ratio:  287.13
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The flow's ``reports/antennas_eco_<round>.rpt`` are empty although the log
names a violation. A later ``check_antennas -net`` rewrites the file given
to an earlier ``-report_file``, which was seen here too, so the script keeps
the report's lines before it checks the nets one by one.

Proposed tree change
--------------------

The leaf's wire, not its buffer, has to be shorter. A smaller cluster size
or diameter does not reach these nets, because ``clk_regs`` and
``estimate_clk`` were not clustered. A stronger leaf buffer does not exist
in the kit. The smallest change is a leaf wire limit after the tree in
``cts.tcl``::

    repair_clock_nets -max_wire_length 500

set from a new ``CTS_LEAF_WIRE_LENGTH := 500`` in ``flow/backend.mk``. The
tree was rebuilt in a scratch session from ``detail_place.odb`` (without
the partitions' retap and trim) with and without the limit:

==================================================  ============  ============
Figure                                              As built      With 500 um
==================================================  ============  ============
Longest driver-to-register reach, um                1312.0        495.5
Clock nets reaching a pin past 600 um               11            3 (partition pins only)
Nets with a register pin over 0.15 ns, estimate     9             0
Worst register clock pin by the estimate, ns        0.553         0.134
Long wires split                                    2             26, with 48 buffers
``clk`` setup skew by the estimate, ns              3.13          3.34
==================================================  ============  ============

The rebuilt tree without the limit reproduced ``cts.odb``'s figures on
these nets (0.553 ns at ``tx3_valid_reg``). On the extracted wires a 500 um
reach gave at most 0.146 ns at slow and 0.097 ns at typical, against the
sign-off's 0.150 ns at typical. With the limit given, the tool warns that
a limit under 1388 um adds wire delay (RSZ-0065). The 48 buffers (``sg13g2_buf_8`` and
``sg13g2_buf_16``) go in after the latency balancing, so the skew figure
rises by 0.21 ns. The partitions' and SRAMs' offsets must be looked at again
after the trim.

Not measured
------------

The rebuilt tree was timed only on placement estimates. It was not routed
or extracted, and the trim, ``post_cts`` repair and the ECO did not run on
it, so its hold and setup effect and its antenna result are unknown. The
ECO's own session (a fresh global route, then the detailed extraction)
was not repeated; its 0.15 ns comparison was rebuilt from
``detail_route.odb`` and its extraction. The stricter GDS antenna deck was
not run.

Scripts
-------

``scripts/clock_pins/slew.tcl`` writes every register clock pin and its net
at one stage (``CLOCK_PIN_STAGE``, ``CLOCK_PIN_WIRES`` as ``placement``,
``global_routing`` or ``spef``). ``scripts/clock_pins/antenna.tcl`` checks
the antennas of one database. ``scripts/clock_pins/tree_trial.tcl``
rebuilds the tree (``TREE_TRIAL``, ``TREE_WIRE_LENGTH``), and
``scripts/clock_pins/table.py`` gathers the tables. For example::

    CLOCK_PIN_STAGE=detail_route CLOCK_PIN_WIRES=spef make LEVEL=kgde_top script \
        SCRIPT=scripts/clock_pins/slew.tcl OUT=<build>/kgde_top CORNERS="slow typ fast" THREADS=2
