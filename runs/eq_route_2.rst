Partition routing with cleared 70 um channels
=============================================

The first route (``eq_route_1``) failed because the tap channel's ends could
not carry its nets. Nets crossing each channel end were counted after the
clock-tree repair, against the horizontal tracks that a channel offers on
Metal1, Metal3 and Metal5 after power and the 0.3 layer adjustment (about
190 at 50 um):

========================  ==============  ==============
Channel                   West end        East end
========================  ==============  ==============
History (H0, H1), 50 um   140             116
Taps (T0, T1), 50 um      224             202
========================  ==============  ==============

Of 2,620 overflowing gcells, 2,609 had no capacity and lay in or beside T0
and T1: the router cut through the macros because the channel's ends were
full. The channel also held 1,282 cells, 570 of them tie cells of the
macros' pins.

The fix has two parts. ``global_place.tcl`` places each macro tie cell
beside its pin and keeps the middle rows of each channel under a hard
blockage, leaving the two rows beside each macro for ties and repairs of
the macros' own nets. ``kgde_eq.mk`` raises the channels to 70 um (166
tracks a layer, about 298 after power and adjustment). The die stays
1448.16 x 907.20 um at 51.9%. Clearing the channels at 50 um alone reached
global route but failed again after timing repair (GRT-0232).

==============================  ==================  ====================
Figure                          50 um, first run    70 um, cleared
==============================  ==================  ====================
Global route overflow           2,976, stopped      0 after 9 rounds
Global route time               470 s               326 s
Setup after tree repair (ns)    -0.074              +0.038
Detailed route violations       not reached         0 (26.6 min, 8 threads)
Antenna violations              not reached         0 after 20 diodes
Setup WNS / TNS, routed (ns)    not reached         -0.534 / -7.549
Hold WNS / TNS, routed (ns)     not reached         -0.088 / -3.382
==============================  ==================  ====================

These figures come from a run of the flow with this commit's scripts
(``make gds LEVEL=kgde_eq THREADS=8``, stopped after detailed route). The
worst setup path after routing runs from ``in_leak[1]_reg`` to
``u_taps.step_carry[2]_reg`` with 0.57 ns of clock skew; at global route it
was T1's ``A_DOUT[22]`` driving 0.26 pF along the channel, with the macro's
clock 0.9 ns later than the flop's. The worst hold path is ``rx_i[0]`` to
``in_sample[0]_reg`` at the fast corner. Timing is not closed, and fill,
GDS, DRC and LVS were not run on this layout. ``detail_route.tcl`` now sets
the layers with ``set_routing_layers``, since the installed router rejects
``-bottom_routing_layer`` (DRT-0509). The tap channel's east end has about
12% of margin.
