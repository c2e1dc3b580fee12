==========================================
Run route_1: first routing, pins on straps
==========================================

The first placement was taken through the clock tree, global and
detailed routing and the ECO stage (``Makefile.route``). Timing was met,
but 83 router violations were left and extraction refused the layout.

===========  ========  ====  =======  ========  ==========
Stage        WNS (ps)  TNS   Hold     Overflow  Violations
===========  ========  ====  =======  ========  ==========
cts          +15.7     0     +10.0    -         -
route        +84.6     0     +9.3     0         83
final        stopped   -     -        -         -
===========  ========  ====  =======  ========  ==========

The final stage stopped at extraction (RCX-0577) on 53 faults of the layout.

The violations were 53 shorts, 20 end-of-line keep-outs and 10 spacing
faults, all on M3 at the north and south edges (y 169.27 to 169.31 and
y 0), between a port's pin and VDD::

    violation type: Lef58EolKeepOut
        srcs: net:flt_data[62] net:VDD
        bbox = (16.6470, 169.2900) - (16.6470, 169.3070) on Layer M3

The pins had been placed on the M5 strap columns, where the grid drops
via stacks onto the edge rails. The floorplan now keeps north and south
pins 0.2 um clear of each strap pair (commit 6cb4000), and run route_2
followed.
