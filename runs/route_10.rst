============================================
Run route_10: spare flops at the chain tails
============================================

A ``--only timing,structure,crossings,equiv`` sign-off run of the 1.2 GHz
configuration on a copy of the route_9 layout failed one item:

::

   ERROR equiv        5 of 6 items passed, 94 s
           error registers: 18 of 11655 registers' next states are undecided:
           spare_g05_flop0, spare_g09_flop1, spare_g14_flop0, ...

All 18 feed a design flop's scan input, directly or through a hold buffer.
The other 104 spare flops feed only other spare flops or a scan output, and
the comparison left them out. A spare flop has no counterpart in the
synthesized netlist, and with its gate off its next state is its own state.

This run, from the working tree of commit 49b4066 and never committed, moved
every spare flop to the tail of its chain, east to west, so that no spare
output reaches a design flop. The re-order after the tree kept that tail. The
tails run across the whole band and back to the scan outputs on the west
edge, and the layout came out worse on every count.

=================================  ==============  ==============
Figure (flow's own extraction)     route_9         route_10
=================================  ==============  ==============
Tree latency, SS                   221.7-239.7 ps  241.9-262.4 ps
Hold cells                         1,620           2,399
Setup repair cells (rebuffer)      4,216           5,039
Design cells, spares apart         47,256          49,006 (+3.4%)
Setup, final, SS, 833.333 ps       +31.4 ps        +26.6 ps
=================================  ==============  ==============

The design's own cells exceed Release 1.2's by more than the 2% allowed, so
the trial was dropped. A ``--only equiv`` run on a copy of the route_9
layout that took the spare clock gates open (an ``[[inserted]]`` entry naming
the spare gates alone) passed, 6 of 6 items, since the spare flops then load
their tied-low D. That entry went with the gates in run route_11, where the
spare flops hang on the tree and load their D without it.
