=================================================
Run eco_3: the window-disable change, as released
=================================================

The layout of Release 1.4, from commit ad3f37b. A clean checkout rebuilt
Release 1.3's final database (DEF ade35cc190d9e4ea995e725b1ced2ca9, netlist
3346795171a4121f0dce30ee5eef94db) and then the change, whose DEF
(b4918028eb52f09c0824323a948acd6d) equals the working build's byte for byte.
Runs signoff_eco_1 and signoff_eco_1g2_1 signed it off.

1 Plan and connections
======================

``eco/plan.py`` read the frozen slack (``eco/slack.tcl``) and the netlist,
found the nets that it taps by query, and chose 18 spares (specification
section 16.3). The 25 reset pins of the tags' next-state gates had at least
226.2 ps of slack at 833.333 ps. The tag reset's AND, ``spare_g20_ao21``,
leaves about 159.5 ps by the plan's estimate, and takes the core reset from
``net7212``, 1.2 um away, whose driver has 343.2 ps. ``eco/change.tcl`` made
77 connections and broke 60 (``build/eco/connections.tsv``); 43 nets changed.
The lines below are from the build.

::

    plan: 17 gates and one flop, 77 connections, 25 reset pins moved
      eco connections: 77 made, 60 broken, 43 nets changed (32 to route, 11 to cut back)
    prune: 11 nets cut back, layers touched: M1:58 M2:134 M3:60 M4:20 M5:3 V1:58 V2:28 V3:11 V4:2
      run 1: eco route: 3 routing violations, top layer M5, seed 1
      run 2: eco route: 51326 nets held with 1116361 shapes, 32 changed and 11 released nets to route
      run 2: eco route: 0 routing violations, top layer M5, seed 1
    splice: 43 nets routed again, 51513 nets as they were

The table below gives the spares in use with their groups and their distance
from the pins that they serve.

===============  =====  ===========================================  ========
Spare            Group  Use                                          Distance
===============  =====  ===========================================  ========
spare_g17_flop0  17     ``window_disable`` (QN is its complement)    4.5 um
spare_g16_nor2   16     ``access_valid`` AND ``access_write``        9.8 um
spare_g17_ao21   17     AND2: NOT a[3] AND NOT a[2]                  4.6 um
spare_g17_ao22   17     AND2: part of address 0x11                   5.9 um
spare_g17_nand2  17     NAND2: part of address 0x11                  0.8 um
spare_g17_nor2   17     NOR2: address 0x11                           2.1 um
spare_g16_nand2  16     NAND2: write to 0x11, inverted               6.0 um
spare_g16_xnor2  16     inverter: write to 0x11                      1.2 um
spare_g17_inv1   17     inverter: ``window_disable``                 1.2 um
spare_g16_ao22   16     select of the next state                     8.9 um
spare_g16_ao21   16     AND2: next state with the core reset         0.7 um
spare_g17_buf1   17     buffer of NOT ``window_disable``             0.5 um
spare_g20_ao21   20     AND2: core reset AND NOT ``window_disable``  21.4 um
spare_g20_buf1   20     buffer of ``window_tag_reset_n``, 25 pins    7.7 um
spare_g17_oa21   17     OR2: a[3] OR a[2]                            6.4 um
spare_g18_nor2   18     NOR2: address 0x00                           12.0 um
spare_g18_ao21   18     read data bit 0 of 0x00 and 0x11             10.4 um
spare_g18_oa21   18     OR2: read data bit 0                         11.5 um
===============  =====  ===========================================  ========

2 Routing and layers
====================

The first routing run left three end-of-line violations between two new nets
at the AO22 of group 16, whose B1 and B2 pins stand 36 nm apart, with no held
net named in them. The 11 held nets with shapes on M1 to M3 within a micron
of the violations were routed again in the second run, which ended with no
violation. Nine of them are not otherwise part of the change and moved all
the same: ``_00004_``, ``_00038_``, ``_00056_``, ``_14741_``, ``net10838``,
``scan_in_3_buffered``, ``scan_in_4_buffered``, ``spare_g16_flop0_scan_qn``
and ``spare_g16_flop1_scan_qn``. The other two are group 16's tie nets.

``make eco-compare`` gives 52 nets whose wires differ from the start: 17 new,
26 that the change connects or disconnects, and the nine above. The sign-off's
``nets_rerouted`` is 52, against a bound of 86, twice the 43 nets that the
change connects or disconnects. The new wires use M2 to M4. Wires removed
from nets that were routed again reach M6, so the layers changed are M1, V1,
M2, V2, M3, V3, M4, V4, M5, V5 and M6. V6, M7, V7, M8, V8 and M9 are
unchanged, as the frozen check confirms.

3 Timing of the new paths
=========================

``make eco-timing`` times the changed layout on its own extraction under
the flow's constraints (833.333 ps). The worst slack through the new cells at
SS is +76.2 ps, on the tag reset through ``spare_g20_ao21`` and
``spare_g20_buf1``, and the worst at the 24 ``tag_valid`` D pins is +71.7 ps,
against +72.6 ps before the change, on the grant loop. The write decode keeps
+148.6 ps into the flip-flop and the read data bit +123.8 ps. At FF the
worst hold through the new cells is +27.6 ps, on the flip-flop's own
next-state loop.

4 Against Release 1.3
=====================

The table below gives the sign-off's figures of both releases at each grade.
Release 1.3's are runs signoff_6 and signoff_1g2_4.

=================================  ====================  ====================
Figure                             Release 1.3           Release 1.4
=================================  ====================  ====================
Setup, SS, 1.15 / 1.2 GHz          +64.9 / +28.7 ps      +64.9 / +28.7 ps
Hold, FF / SS                      +15.0 / +27.2 ps      +14.9 / +27.2 ps
Virus power, 1.15 / 1.2 GHz        62.488 / 65.166 mW    62.489 / 65.167 mW
IR drop, 1.15 / 1.2 GHz            1.397 / 1.452%        1.397 / 1.452%
Cells added, removed, moved        -                     0
Spares in use                      0                     18 of 854
Nets routed again                  -                     52 (bound 86)
Layers changed                     -                     M1 to M6, V1 to V5
=================================  ====================  ====================

Run signoff_eco_1 gives the other figures.
