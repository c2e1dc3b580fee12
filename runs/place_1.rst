=====================================
Run place_1: first placement
=====================================

The depth-3 netlist was placed on the frozen floorplan (``make place``,
commit 97a7405): scan flops swapped after the floorplan, 16 chains of 727
to 728 flops stitched after global placement, then repair and detailed
placement. Timing is at SS with ideal clocks, 26 ps of setup uncertainty
and 5% derates.

================================  ==============
Figure                            Value
================================  ==============
Placed cells                      45,208
Cell area                         24,383 um2
Utilization                       53%
Setup WNS / TNS                   +30.5 ps / 0
Hold WNS (ideal clocks)           +20.1 ps
Global-route overflow             18 tracks on 18 gcell edges
Busiest layers                    M6 25.4%, M4 24.0%
================================  ==============

The worst setup paths end at the conflict unit's window tags and FIFO
pointers (``u_conflict_unit.bank_way``, ``tag_valid``, ``pointer``), the
one-cycle grant loop, with 30 to 48 ps to spare. The overflow sits at one
channel mouth south of the macro row, at 103% of what detailed routing
can fill, and 0.0% of the die is above 100%. The placement was judged good
enough to route without change.
