==================================================
Run route_7: scan chains ordered by clock leaf
==================================================

This run added the third cause of run tree_1 and is the layout of
Release 1.2 (commit c02de8d, ``make views``; the commits after it change
scripts that only read the layout, records and documents). After the
tree, each chain is traced from its scan input to its scan output and
its flops after the lockup latch are ordered again. The first and last
flop stay, as do the lockup latch, every hop that runs through a buffer
and each synchronizer pair. The chain goes leaf by leaf from its first
flop, to the nearest flop of the current leaf, then to the nearest leaf,
with 30 um added for a leaf under another parent. The ECO's hold margin
is 15.0 ps with a start target of 14.6 ps.

The tree stage log reads::

    scan: 9908 hops stitched again; hops within one leaf 4666 before, 9918 after

===================================  ================  ================
Figure                               route_6           route_7
===================================  ================  ================
Scan hops within one leaf            4,666             9,918
Hold cells, tree / route / ECO       3,267 / 120 /     1,579 / 52 / 488
                                     1,881
Hold cells, all                      5,268             2,119
Scan hold cells                      3,474             353
Hold cell area                       384.1 um2         154.6 um2
Setup, final                         +34.3 ps          +28.1 ps
Hold, final                          +14.7 ps          +14.7 ps
Register skew, SS / FF               24.3 / 26.4 ps    23.4 / 27.9 ps
Port register skew, SS / FF          -                 7.7 / 8.8 ps
Correlation, SS / FF                 5.8 / 5.7 ps      6.1 / 4.9 ps
Cells in the netlist                 -                 47,561
Design area                          24,959 um2        24,695 um2
===================================  ================  ================

The 16 chains keep 727 or 728 flops, and ``make scan-shift`` on the
final netlist shifted 128 bits through each of them. Setup fell by
6.2 ps against run route_6 and stays 3.1 ps above the 25 ps target by
the flow's timer. The sign-off's timing group on a copy of the layout under
the 1.2 GHz configuration read setup +28.5 ps at SS and hold +14.7 ps at
FF and +19.7 ps at SS.

The hold cells by class after this run:

============  ====  ============  ===  ====  ========
Class         Tree  Global route  ECO  All   Area um2
============  ====  ============  ===  ====  ========
flop_to_flop  331   32            233  596   43.5
ports         1028  10            115  1153  84.1
scan_shift    204   10            139  353   25.7
sram_input    15    0             1    16    1.2
synchronizer  1     0             0    1     0.1
all           1579  52            488  2119  154.6
============  ====  ============  ===  ====  ========

The port paths are now the largest class: 322 ``desc_data`` and
``fill_data`` endpoints take three BUFx2 each. Their cause, the derates
on the clock path that the reference register does not share, is left
as it is.
