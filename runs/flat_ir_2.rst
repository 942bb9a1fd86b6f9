Flat IR drop at the workload's activity
=======================================

``make flat_ir`` now takes both halves' power from the testbench's
sustained workload (the SAIF of ``make idle_power``, read at each
placement's scope, 100% of pins annotated) instead of a vectorless input
activity of 0.1. It ran on copies of the layouts of ``eq_route_3`` and
``top_route_1`` with the activity of their own netlists, at the slow
corner. The partition drew 48.7 to 48.9 mW per placement (139.8 mW
before), and the top's own cells 23.8 mW; the solver's total of 219 mW
matches the idle power check's workload report.

========  ===================  ===========================================  =======  ==========
Rail      Half                 Worst point                                  Drop     Before
========  ===================  ===========================================  =======  ==========
VDD       partition alone      (799.44, 151.20) in u_eq1's activity         0.52%    2.27%
VSS       partition alone      (362.16, 200.73) in u_eq1's activity         0.31%    3.23%
VDD       top alone            (1637.52, 1428.84)                           0.86%    1.83%
VSS       top alone            (1637.28, 1425.06)                           0.74%    1.65%
VDD       flat                 via at (1195.56, 2119.34), u_eq0 and u_eq1   0.82%    3.12%
VSS       flat                 via at (1757.76, 671.34), u_eq3              0.57%    3.96%
========  ===================  ===========================================  =======  ==========

The check passes against 3%. The partition's worst drop over the four
placements is added at every placement, and the top gives every partition
the busiest placement's power, so the figures lean high by under 0.5%.
``make selftest_layout`` passes its 11 spoiled cases, among them a missing
activity file, a wrong scope and a missing top database.

Not run: the check on the layouts of ``eq_route_4`` and ``top_route_2``,
whose workload activity comes from the idle power run of
``top_route_2``.
