=====================================================
Run route_11: spare flip-flops on the core clock tree
=====================================================

Run route_9's spare clock gates, with their enable tied low, stop the spare
flops' clock in the sign-off's timer in both modes, although ``scan_en`` is
free in ``shift``. Every scan input and scan output that a spare flop feeds
was then unconstrained, and no order of the chains avoids that (run
route_10). This run (commit 0633d72, ``make views``) takes the gates out and
hangs the 122 spare flops on the core clock tree like the design's own. They
are clocked in both modes, load their tied-low D in ``func``, and are marked
after the tree and the chain re-order. The layout tool's setup check, its
register mean and its reading of the constraints need no exception for them
any more, and the netlist comparison decides them with no entry.

=================================  ==================  ==================
Figure                             route_9 (gates)     route_11 (tree)
=================================  ==================  ==================
Spare cells                        888                 854
Spare area                         112.44 um2          106.73 um2
Worst distance to a group          18.55 um            18.55 um
Design cells, spares apart         47,256 (-0.28%)     48,166 (+1.64%)
Standard-cell area, spares apart   7,736.5 um2         7,810.0 um2 (+1.0%)
Setup before the ECO, SS           +23.7 ps            +18.0 ps
Cells added by the ECO             583                 1,196
Setup, final (flow), 833.333 ps    +31.4 ps            +28.3 ps
Hold, final (flow)                 +15.1 ps            +15.0 ps
Register skew, SS / FF             24.0 / 29.5 ps      31.8 / 35.3 ps
With SRAM pins, SS / FF            24.0 / 35.1 ps      37.8 / 48.4 ps
SRAM pins from mean, SS            -5.6 to -2.1 ps     -16.4 to -11.3 ps
SRAM pins from mean, FF            -18.2 to -14.5 ps   -26.0 to -21.2 ps
Correlation, SS / FF               5.2 / 6.0 ps        13.8 / 12.9 ps
Hold cells (tree / route / ECO)    1,365 / 18 / 237    1,665 / 57 / 746
Hold cells, all                    1,620, 118.1 um2    2,468, 180.0 um2
Virus power, 1.15 GHz              62.029 mW           62.488 mW
Clock group, 1.15 GHz              4.641 mW            4.786 mW
=================================  ==================  ==================

Skew and correlation are the skew script's and ``make tree-study``'s on the
flow's extraction for route_11, and on the sign-off's for route_9. Power is a
``--only power`` sign-off run of the 1.15 GHz configuration on a copy of each
layout, with ``make clock-power`` on it.

The clock pins cost more than the plan's estimate of 33 uW. By the power of
each instance, the tree's cells drew 3,754.2 uW against 3,635.5 uW with the
gates (+118.7 uW), and the design's clock gates 32 uW more, while the spare
flops' own clock pins add 169.6 uW to the sequential group. The spare flops
stand two to a group, 20 um apart, so each needs a wire of its own from a
leaf. The tree's latency rose from 221.7-239.7 ps to 229.2-248.3 ps, and the
SRAM clocks sit 1.2 to 6 ps before the flow's early window edge at FF, which
the skew script allows (no SRAM clock after the register mean).

The clock group misses Release 1.1's 4.627 mW by 159 uW at 1.15 GHz. A third
attempt clocked the spare flops from ``reg_clk`` (run route_12).
