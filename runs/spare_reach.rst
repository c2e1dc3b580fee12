==============================================================
Run spare_reach: reach of the spare lattice and its clock cost
==============================================================

The spare lattice covers the whole of both row bands, so some groups stand
in corners and channel ends, and the spare flops cost clock power wherever
they stand. This run measured, on the Release 1.3 layout, how many groups
have no functional cell within 20 um, and what the spare flops cost on the
core clock under the sign-off's virus activity. ``make spare-reach`` at
commit 1f1aa50 read the build folder of run signoff_6 (clean checkout of
commit 0633d72, layout of run route_11), with ``SPARE_DEF`` at its
``route/final.def`` (MD5 ade35cc190d9e4ea995e725b1ced2ca9, the same file as
the sign-off's ``layout/final.def``) and ``POWER_RUN`` at its
``signoff/platte_agu``. Nothing was built or signed off again. The timer
step took 12 s and the script 25 s.

1 Method
========

The groups are the 61 of ``flow/spare_sites.txt``, and each must be in the
DEF with its 14 planned cells. A group's centre is the mean of its cells'
centres (placed origin plus half the LEF size, orientation included).

A functional cell is a standard cell of the DEF that is not a spare,
filler, tap, decap or tie cell. That gives 48,147 cells, exactly the
instances of the final netlist less the 854 spares and the design's 19 tie
cells. Tree buffers and the hold, slew and port buffers count. The distance
is the straight line from a group's centre to a cell's centre, and a group
is isolated when no functional cell lies within 20 um of it.

The power figures use what the sign-off's power step used
(``power/power.tcl`` of the run): the TT libraries at their 0.7 V, the
run's typical extraction ``parasitics/TT.spef`` (its SS and FF files are
the same extraction, byte for byte), the port loads and the virus activity
of ``activity/activity.tcl``. There the clock pins toggle 2.29885e9 times a
second at a duty of 0.4999, which is 1.149425 GHz, the bench's 0.870 ns
period. The cost of a set of spare flops has four parts:

=================  ==========================================================
Part               How it is taken
=================  ==========================================================
Clock pin,         The timer (``checks/spare_power.tcl``) computes each spare
internal           flop's internal power as the run did, then holds every
                   input but CLK still (density 0, duty kept) and computes
                   again. The second figure is the clock pin's. The first
                   must agree with the run's ``power/instances.tsv``.
Clock pin,         Pin capacitance C V^2 f, with the Liberty capacitance of
charge             CLK (0.4766 fF on SDFHx1, the larger of rise and fall).
Wire               C V^2 f of the RC nodes of each clock net below which
                   every sink is one of the set's clock pins or the input of
                   a tree buffer that clocks them alone. A stub without sinks
                   goes with the branch it hangs from. A node's capacitance
                   holds its coupling capacitance in full, as the timer
                   takes a SPEF read without coupling kept.
Tree buffers       Internal power (from ``instances.tsv``) and input pin
                   charge of the buffers whose loads are all the set's
                   flops or such buffers. Their leakage is left out.
=================  ==========================================================

As a self-check, every clock net that reaches a spare flop (38 nets) is
summed whole, wire and pins, and must give its driver's switching power in
``instances.tsv`` within 0.5%. The worst net was 0.001% off.

2 Reach
=======

No group is isolated. The table below gives the groups whose nearest
functional cell is more than 5 um away, and groups 13, 14 and 29, which
also stand where the picture of the spare groups shows no logic. The last
columns count the functional cells within 20 um and those of them that
exist for the spares (every load a spare or such a cell, or one input fed
by one).

=====  ================  ===============================================  =====  ======  ========
Group  Centre (um)       Nearest functional cell                          um     Within  For the
                                                                                         spares
=====  ================  ===============================================  =====  ======  ========
00     2.125, 7.059      ``load_slew9381``                                11.95  5       1
01     15.517, 7.059     ``clkbuf_leaf_76_clk``                           7.68   11      1
02     35.551, 7.059     ``u_register_file.g_counter[3].counter_value_q   15.02  312     0
                         [29]$_DFF_P_``
13     255.547, 7.059    ``rebuffer9889``                                 2.16   5       5
14     268.939, 7.059    ``rebuffer9887``                                 1.08   4       4
28     265.537, 30.819   ``load_slew9281``                                7.72   138     3
29     2.125, 129.099    ``load_slew9221``                                0.56   171     8
39     268.939, 129.099  ``_48409_``                                      12.80  156     1
41     37.549, 147.729   ``clkbuf_leaf_39_clk``                           10.10  386     3
50     2.125, 166.359    ``u_filter_path.g_bank[0].port_line_q[96]$_DFF_  10.16  375     0
                         P_``
52     51.535, 166.359   ``g_act_bank[0].u_bank.read_data[34]$_DFF_P_``   5.49   797     3
58     218.696, 166.359  ``_56832_``                                      7.55   623     1
60     268.939, 166.359  ``output2141``                                   8.77   395     3
=====  ================  ===============================================  =====  ======  ========

In the picture of the spare groups these cells are lone dots, or lie under
a group's mark, so the corner groups look bare. Several of them exist only
because of the spares. ``load_slew9381`` drives the scan enable of the
spare flops of groups 00 to 03, and ``rebuffer9887`` and ``rebuffer9889``
carry the scan outputs of group 14's flops. Near groups 13 and 14 every
functional cell is of that kind, and the nearest other cell is 20.89 um
(``input531``) and 29.60 um (``_42736_``) away. Near group 00 the nearest
other cell is ``clkbuf_5_2__f_clk`` at 14.53 um, which feeds the leaf of
ten spare flops and one design flop (``u_register_bridge.core_ack_q``).

3 Clock power
=============

The table below gives the four parts, in uW at 1.149425 GHz, for the
isolated groups (none), for groups 13 and 14, and for all 122 spare flops.
The plan's estimate (section 15.3) counted the pin charge alone.

================  =====  ========  ======  ======  =======  =======
Flops             Count  Pins,     Pins,   Wire    Tree     Total
                         internal  charge          buffers
================  =====  ========  ======  ======  =======  =======
Isolated groups   0      0         0       0       0        0
Groups 13 and 14  4      5.561     1.074   0.560   0        7.195
All spare flops   122    169.578   32.749  62.996  38.956   304.279
Plan's estimate   122    -         33      -       -        33
================  =====  ========  ======  ======  =======  =======

The lines below are from ``build/checks/spare_reach/report.txt``::

    supply 0.700 V, clock pins toggle 2.29885e+09 times a second (1.149425 GHz), parasitics .../parasitics/TT.spef
    self-check: 38 clock nets against the run's switching power, worst 0.001% (clknet_leaf_48_clk)
    tree buffers that clock spare flops alone: 13, their leakage of 18.11 nW left out
    PASS  spare-reach  0 of 61 groups without a functional cell within 20 um; 122 spare flops 304.3 uW
        (clock pins 169.6 internal + 32.7 charge, wire 63.0, buffers 39.0)

The pin charge, the wire and the tree buffers are switching and internal
power of the clock network's cells, so they fall in the clock group:
134.7 uW of its 4,785.9 uW (``make clock-power`` on the same run). The
clock pins' internal power falls in the sequential group, where run
route_11 found the same 169.6 uW. The plan's 33 uW matches the measured pin
charge. The wire and the buffers add 102.0 uW, and the tree builder gave
the spare flops 13 buffers of their own: seven leaf buffers, and six
level-5 buffers that each feed one of those leaves alone. The seventh leaf,
``clkbuf_leaf_86_clk``, hangs from a level-5 buffer shared with the design.
``clkbuf_leaf_74_clk``, for example, clocks the nine flops of groups 12,
13, 14, 27 and 28.

Of the 63.0 uW of wire, 41.4 uW lie on branches that lead to one group's
flops alone, and the rest on branches shared by several groups. A group's
two flops alone cost from 3.32 uW, where they share nearly all their wire
with other groups (nine groups, 01 among them), to 5.76 uW (group 12,
2.45 uW of it wire). The report lists every group and every clock net.

4 Bad inputs
============

``make spare-reach-bad`` ran the script on the whole inputs, on a copy of
the DEF without group 00 and on a copy of ``TT.spef`` without the net
``clknet_leaf_74_clk``. The two copies failed and the whole inputs passed::

    FAIL  spare-reach  build/checks/spare_reach_bad/removed.def: 60 spare groups, 61 of 14 cells each expected from flow/spare_sites.txt; missing or incomplete: 00
    FAIL  spare-reach  build/checks/spare_reach_bad/dropped.spef: no *D_NET for clknet_leaf_74_clk
    PASS  spare-reach-bad  group 00 removed and clknet_leaf_74_clk dropped: both failed

A missing run folder, a missing DEF and a SPEF cut short were also seen to
fail, each with a FAIL line.

5 Not measured
==============

- The 1.2 GHz grade, and the SS and FF corners. The clock parts scale with
  the clock rate at the same supply.
- A tree built without the spares. The figures are shares of this tree,
  and the tree builder answers a small change with a different tree (runs
  route_9 and route_12 moved the clock group by tens of uW), so they do not
  predict a layout without some groups.
- The cells that serve the spares outside the clock (scan-enable slew
  buffers, buffers on the spare flops' scan hops). Their nets hold still
  under the virus load, so they draw leakage only, which was not counted.
- The scan input of 29 spare flops toggles, as it follows a design flop.
  Its internal power, 0.5 nW in all, is taken out by the timer step and
  not reported.
- The reach rule of the plan (Manhattan distance from a functional cell to
  every member of a complete group, worst 18.55 um) is the spare check's
  and was not run again.
