Antenna markers of the top's merged GDS, traced net by net
==========================================================

The stricter antenna deck found 17 gates above a ratio of 200 in the top's
merged GDS of release-candidate run 3 (commit e0c6223, worst 836.2), and
none in the partition's GDS alone (``runs/release_3.rst``). Each of the 17
was traced from that run's databases and GDS by
``scripts/antenna_trace/trace.py`` (run with ``$PYTHON_EXE``, about 140 s at
4 threads; it calls ``trace_odb.py`` under ``openroad -python``). The script
groups the deck's markers by gate as ``antenna_strict.py`` does, follows each
net in both databases, runs ``check_antennas -net`` on each top net, and then
follows the deck's own connections (gate, contact, Metal1 up to TopMetal2)
layer by layer in the merged GDS. It recomputes each gate's ratios from the
GDS and stops with a failure unless all of them match the deck's report
within 0.05. All 17 matched. The full table, 47 columns a gate, is
``runs/antenna_top_trace.csv`` (written by the script).

What the gates are
------------------

Every gate is the A input of a hold delay cell (``sg13g2_dlygate4sd3_1``,
gate area 0.1092 um\ :sup:`2`) in the partition's first rows, behind an
input pin on its south edge, the edge that faces the top's spine. The 17
gates are 11 partition nets seen through the four placements (11 gates in
``u_eq0``, 1 in ``u_eq1``, 4 in ``u_eq2``, 1 in ``u_eq3``). Each pin is an
input on Metal2, and the top's wire reaches it on Metal2. Each partition net
holds exactly two cell pins: the hold cell's A and the port diode
``port_diode_<pin>`` (``sg13g2_antennanp``, 2.0154 um\ :sup:`2`).

====  =====  ======  =========  =============  =====  ========  ==============  ==========
Gate  Ratio  Rule    Placement  Partition pin  Top    Diode to  Diode joins     Checker at
                                               Metal2 gate (um) the gate at     Metal2
====  =====  ======  =========  =============  =====  ========  ==============  ==========
1     836.2  Metal2  u_eq0      pref_freq[8]   109.9  25.2      Metal3          803.07
2     640.4  Metal2  u_eq0      tap_data[4]    75.9   26.0      Metal3          607.98
3     531.7  Metal2  u_eq0      tap_data[0]    63.0   68.8      Metal4          447.54
4     520.0  Metal2  u_eq2      tap_data[54]   63.2   31.2      Metal4          184.14
5     429.0  Metal3  u_eq2      pref_freq[6]   56.4   50.0      Metal4          158.86
6     423.6  Metal2  u_eq3      pref_freq[7]   92.7   15.0      Metal3          384.25
7     337.5  Metal2  u_eq0      tap_data[2]    53.5   43.1      Metal4          278.11
8     300.1  Metal2  u_eq0      cfg_dwell[1]   55.0   25.0      Metal3          235.91
9     297.4  Metal2  u_eq0      pref_freq[7]   84.4   15.0      Metal3          258.09
10    283.4  Metal2  u_eq1      tap_data[2]    23.8   43.1      Metal4          217.00
11    279.5  Metal3  u_eq0      tap_data[31]   9.4    34.8      Metal4          86.45
12    245.2  Metal3  u_eq0      tap_data[54]   40.0   31.2      Metal4          134.91
13    234.2  Metal2  u_eq2      tap_data[31]   26.0   34.8      Metal4          199.52
14    229.4  Metal2  u_eq2      tap_data[47]   53.9   35.5      Metal3          164.14
15    224.8  Metal2  u_eq0      pref_freq[6]   28.2   50.0      Metal4          186.34
16    223.7  Metal2  u_eq2      pref_freq[8]   109.9  25.2      Metal3          190.51
17    208.6  Metal3  u_eq0      tap_data[33]   14.6   49.1      Metal4          111.83
====  =====  ======  =========  =============  =====  ========  ==============  ==========

"Top Metal2" is the top net's Metal2 area in um\ :sup:`2`. "Diode to gate"
is the distance between the two A pins' centres. The diode joins the gate at
the same layer in the partition's GDS and in the merged GDS, and is present
in both. The top's driver joins on Metal3 (gates 1, 2, 13 and 16) or Metal4.
"Checker at Metal2" is OpenROAD's cumulative ratio at the pin, against a
limit of 40,308 with the abstract's 2.0154 um\ :sup:`2` of diffusion.

What each tool counts
---------------------

The deck does credit the port diode, but only from the layer where it joins:
for gate 1 the ratios are 3.87 (Metal1), 832.35 (Metal2) and 0 from Metal3,
where 6.86 um\ :sup:`2` of diffusion joins. The stricter deck keeps the
running sum from the layers below, so every rule above Metal2 repeats the
Metal2 figure. The exposure at the Metal2 or Metal3 stage is real: the hold
cell's gate is joined there to the top's Metal2 run across the spine and to
the partition's own Metal2, with no diffusion on the net.

The abstract gave each of these pins ANTENNAGATEAREA 0.1092 and
ANTENNADIFFAREA 2.0154 on Metal2. OpenROAD's checker puts that diffusion on
the pin itself, so from Metal2 up the limit is the kit's 40,308 and nothing
was flagged in any stage report. It also leaves out the pin's
ANTENNAPARTIALMETALAREA (gate 1: 803.07 plus the partition's own 29.3 of
Metal2 gives the deck's 832.35). With the diffusion of the 11 pins removed,
the checker flags 12 of the 17 gates, and misses gates 12 to 16 only by the
partition's own metal, which the flow's antenna view charges on a pin
without diffusion.

Cause
-----

``abstract_antenna.py`` summed the diffusion of every cell pin on a pin's net
and stated it on the pin's layer, whatever layer the partition's wire joins
it on. ``global_route.tcl`` created each port diode at the first load's
place after the clock tree; legalization moved it 8.5 to 55 um away, since
the edge rows were full, and the hold repair of the same stage then put a
hold cell between the pin and the old first load. The router reached the
diode from the gate only on Metal3 or Metal4.

Fix
---

Both halves were changed:

- The port diode stands in the free site nearest its input pin, placed
  after the global route's repairs without legalization (earlier places
  are in ``runs/release_4.rst``). Clock ports get none.
- ``abstract_antenna.py`` states an input's diode only where the
  partition's wire joins it to the port on layers no higher than the
  port's own (a connectivity walk of the net's wire and the pins' shapes),
  and lists the diodes it leaves out with the layer where each joins. Such
  a pin reads to the top as a bare gate whose own ratio is the inside metal
  below that layer. The flow's antenna view charges it, and the top's
  repair protects the pin on its side. An output's driver is stated as
  before: the stricter deck found no exposed gate on an output net.

In candidate run 4 (``runs/release_4.rst``) the router still joined 97 of
the 139 diodes on Metal3 or Metal4, so 97 inputs read to the top as bare gates. The partition's GDS has no marker
in the stricter deck.
