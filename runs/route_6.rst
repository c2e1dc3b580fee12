==================================================
Run route_6: hold repair of missing ends only
==================================================

This run added the second cause of run tree_1 to run route_5. Every
hold repair now inserts BUFx2 alone (larger buffers are barred for its
call) and mends only the ends under its margin, without padding those
that meet it narrowly. The margins are 12 ps on the tree stage and on
global routes, on estimated wires, and 15.3 ps in the routed ECO, whose
start target is 14.6 ps. The scan chains were still those of Release
1.1. A rebuild from the same files gave the same figures.

===================================  ================  ================
Figure                               route_5           route_6
===================================  ================  ================
Hold cells, tree / route / ECO       2,717 / 1,719 /   3,267 / 120 /
                                     2,232             1,881
Hold cells, all                      6,668             5,268
Hold cell area                       486.2 um2         384.1 um2
Setup, final                         +31.3 ps          +34.3 ps
Hold, final                          +13.5 ps          +14.7 ps
Register skew, SS / FF               25.6 / 28.5 ps    24.3 / 26.4 ps
Design area                          25,060 um2        24,959 um2
===================================  ================  ================

The sign-off's timing group, run on a copy of this layout under the
1.2 GHz configuration, read setup +36.3 ps at SS and hold +14.7 ps at FF
and +19.9 ps at SS, equal to the flow's hold. The ECO's repair to
15.3 ps thus ends 0.6 ps lower, and its margin came down to 15.0 ps for
the next run.

By class the count was 3,474 scan, 1,179 port, 612 flop and 4 other
cells. A scan hop between two flops of one leaf kept a median 24.7 ps
without a cell; only hops between leaves need one. Run route_7 orders
the chains by leaf.
