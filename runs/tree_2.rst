==========================================================
Run tree_2: the clock tree's power at the tree stage
==========================================================

Release 1.3's clock group stood at 4.786 mW against Release 1.1's 4.627 mW.
This run looked for the cause on Release 1.5's netlist (the window disable
in the RTL) before any layout was routed. Each trial built the tree stage
alone, from the committed flow in a scratch folder with one setting
changed, and ``make tree-power`` (``flow/tree_power.tcl``) read its clock
network under the virus activity of Release 1.4's sign-off run
(signoff_eco_1, rebuilt). The tree cells of a trial take the activity of
their driver, since they are not the cells that the run simulated. On
Release 1.3's own layout the script gives 4.902 mW at the tree stage, and
4.786 mW on the routed layout with the flow's extraction, which equals the
sign-off's figure.

1 Cause
=======

Left to itself, the tree builder took its slew aim at the registers from
the placement: 42.0 ps on Release 1.3's layout and 37.1 ps on the first
placement of Release 1.5, which differs by one register and the window
gates. At 37.1 ps it built 624 cells, 286 of them BUFx12f, and the clock
group came to 5.284 mW. Internal power of a clock buffer grows with its
drive (0.36, 0.53 and 1.05 fJ a transition for BUFx4f, BUFx6f and
BUFx12f), so the aim set the tree's power through the size of its leaves.

Most of the tree lies behind the design's 150 clock gates, which the tree
reaches 120 to 139 ps before its last register. The registers that are not
gated are then delayed to match, by buffers of fan-out 1 to 3 that toggle in
every cycle. Their number changed from 35 to 110 between two placements of
one netlist with one setting, and with it the clock group by up to 170 uW.
The leaves' wire (2.8 to 3.3 pF) follows the registers' places.

2 Trials at the tree stage
==========================

The table gives the clock group of the timer's power report at the tree
stage. Draws 2 and 3 are global placements with another seed.

=============================================  ========  ==========  ==========  ===========
Trial                                          Slew aim  Tree cells  Wire (pF)   Clock (mW)
=============================================  ========  ==========  ==========  ===========
Release 1.3's layout (route_11), rebuilt       42.0      518         2.96        4.902
Spares on the tree, aim of the tree builder    37.1      611         3.05        5.284
Spares on the tree                             42        583         3.19        5.001
Spares on the tree                             50        570         3.27        4.833
Spares on the tree                             55        537         3.19        4.814
Spares on the tree, clusters of 80 um at most  50        626         3.21        4.953
Spares on the tree, clock gates kept at ICGx1  42        762         4.39        5.153
As above, BUFx4f and BUFx6f only               42        1,087       4.43        5.048
Gated spares, runs across each band            50        571         3.31        4.712
Gated spares, short runs                       50        644         3.36        4.885
Gated spares, short runs                       55        588         3.32        4.960
Gated spares, short runs                       60        521         3.22        4.751
Gated spares, short runs                       70        471         3.19        4.712
Gated spares, short runs, BUFx4f and BUFx6f    60        772         2.97        4.737
Gated spares, short runs, BUFx6f only          60        838         3.32        5.235
Draw 2, gated spares                           60        537         3.12        4.869
Draw 3, gated spares                           60        524         3.12        4.765
Draw 2, gated spares                           70        551         3.30        4.814
Draw 3, gated spares                           70        548         3.09        4.812
RVT clock buffers, no SLVT clock gates         60        586         3.15        4.878
As above, draw 2                               60        573         3.09        4.975
As above, draw 3                               60        465         2.96        4.818
Clock pins priced in placement                 60        573         3.00        4.737
As above, draw 2                               60        515         2.82        4.572
As above, draw 3                               60        495         2.76        4.630
=============================================  ========  ==========  ==========  ===========

A fixed aim removed the worst trees (5.0 to 5.3 mW), and above 50 ps it
changed the group by less than the draws did. Holding the clock gates at
their smallest size, or the tree to one or two buffer sizes, added levels
and cost more. RVT clock buffers made the tree 60 ps later and no cheaper.
Gating 106 of the 122 spare flops took their leaves off the tree: the gated
branches draw 0.1 uW, against about 90 uW of spare leaves before.

The one change that moved every draw was to have placement price the
registers' clock pins by their clock, which draws the flops of one clock
net together. Over three draws the clock group fell from 4.751, 4.869 and
4.765 mW to 4.737, 4.572 and 4.630 mW (means 4.795 and 4.646 mW), and the
leaves' wire from 3.1 to 3.2 pF to 2.8 to 3.0 pF. Setup at the tree stage
stayed within the flow's margin (+17.3, +11.5 and +23.4 ps at 833.333 ps).

3 What the flow took
====================

- The tree builder aims at 60 ps at the registers (``tree_max_slew``),
  sign-off's limit at the typical corner, which the slow corner's estimate
  at the tree stage overstates by about 15 ps.
- 106 spare flops stand behind 16 shared clock gates with register-held
  enables (specification, section 15.3).
- Placement prices the registers' clock pins (the layout tool's option,
  in ``tools/flow.mk``).

A tree-stage candidate of the gated spares passed ``signoff run --only
equiv`` (6 of 6 items) on a copy of its DEF, and ``signoff run --early`` on
the same DEF passed ``constrained`` (19 of 19 items): the gated spares leave
no unconstrained endpoint. The ``constrained`` item of a ``--only`` run needs
routed nets, so the early run judged it. Not checked here: the trials'
routed power, which run route_13 gives for the layout that was kept.
