=====================================================
Run route_13: Release 1.5's layouts and clock group
=====================================================

Release 1.5 takes the window disable of Release 1.4 into the RTL and lays
the block out again. Its clock group must come back under Release 1.1's
4.627 mW at 1.15 GHz, which Release 1.3's tree and spare flops had passed by
159 uW. Run tree_2 found the cause at the tree stage. This run routed four
layouts, each from the committed flow, and read the clock group of each
with ``make tree-power`` on the flow's own extraction of the final database
(``STAGE_SPEF``) under a sign-off run's virus activity. On Release 1.3's
layout this reading gives 4.786 mW, the sign-off run's own figure.

1 Attempts
==========

Each attempt kept what the one before it had. The default placement draw
was routed each time.

===  ============================================  =======  =========  ==========  ==========
No.  Change                                        Commit   Tree (mW)  Final (mW)  Flow setup
===  ============================================  =======  =========  ==========  ==========
1    106 spare flops behind 16 gates, slew aim     6575105  4.751      4.634       +30.0 ps
     of 60 ps
2    Placement prices the registers' clock pins    working  4.737      4.646       +31.4 ps
3    Clock nets at twice the spacing               8a6c897  4.737      4.610       +32.4 ps
4    Pins fixed at Release 1.4's places            6f9d574  4.909      4.768       +28.2 ps
===  ============================================  =======  =========  ==========  ==========

Tree is the tree stage's estimate, final the routed layout, setup the
flow's own at SS and 833.333 ps. Attempt 1 missed the bound by 7 uW. The
clock-pin pricing of attempt 2 lowered the tree stage's clock group over
three draws (run tree_2), but not on this draw once routed. The spacing
rule of attempt 3 took 36 uW off the wire of the leaves and brought the
layout under the bound. A ``--only power`` sign-off run on it (power_1, in
the working checkout at commit 8a6c897) gave 4.612 mW with ``make
clock-power`` and a virus power of 62.055 mW.

That layout's pins were not Release 1.4's: the pin placer had put 2,000 of
them elsewhere for the new netlist, so the chip top could not take the block
where Release 1.4 stood. Attempt 4 places every pin from Release 1.4's list
(``flow/pin_places.txt``), and the placement that follows drew a tree of 683
cells against 573. With the routed ECO's clock buffer for one far register
(commit 6f9d574, below) it came 141 uW over the bound. Release 1.5's layout
keeps this placement and tree; run route_14 sizes the spare branches and
moves the far register instead, and its sign-off reads the clock group at
4.771 mW (run signoff_7). The target stands in ``signoff/pending``.

2 The clock group against Release 1.4
=====================================

The table breaks the clock group into its kinds on the flow's extraction.
Release 1.4's tree is Release 1.3's, which its metal-only change kept, read
under Release 1.4's virus activity; Release 1.5's layouts are read under
that of run power_1. Spare leaves are the tree cells and gates that clock
spare flops alone, and their branches.

===============  ===================  ===================  ===================
Kind             Release 1.4          Attempt 3            Release 1.5
===============  ===================  ===================  ===================
Tree cells       518, 3,677.8 uW      573, 3,676.9 uW      684, 3,868.8 uW
Tree wire        2.51 pF              2.53 pF              2.53 pF
Clock gates      150, 668.0 uW        166, 566.5 uW        166, 520.4 uW
Gate wire        0.96 pF              0.76 pF              0.68 pF
Spare leaves     13, 77.2 uW          19, 6.5 uW           19, 15.0 uW
SRAM branch      9, 230.1 uW          9, 230.2 uW          9, 230.9 uW
reg_clk delay    7, 2.3 uW            7, 2.1 uW            7, 2.2 uW
Clock group      4,785.9 uW           4,611.9 uW           4,767.9 uW
===============  ===================  ===================  ===================

The kinds leave 130 uW of the group in each column, which the timer's report
counts beyond these cells. The spares' gates took 62 to 71 uW of spare leaves
off the tree, and clock-pin pricing cut the clock gates' output wire by a
fifth and their power by 100 to 148 uW. The tree itself is where the draws
differ: Release 1.5's has 111 more cells than attempt 3's, nearly all of
them buffers of fan-out 1 to 2 above the clock gates, which the tree builder
adds so that each gate's branch, deep or shallow, ends level with the rest.
Their number followed the placement in every trial, from 35 to 150.

The spare flops' own cost (``make spare-reach`` on power_1 and attempt 3's
layout) is 106.5 uW against 304.3 uW in Release 1.3: clock-pin internal
power 22.3 uW (169.6), pin charge 4.3 uW (32.7), wire that leads to them
alone 42.7 uW (63.0), and the gates and tree buffers that clock them alone
37.2 uW (39.0).

3 Opening a spare gate
======================

A fix that uses a gated spare opens its run's gate by tying the enable
register's D low (specification, section 15.3). ``GATE_OPEN`` in
``flow/tree_power.tcl`` gives the gate's branch the clock's activity. On
attempt 3's layout with Release 1.4's activity, opening one gate costs the
figures below.

===================  ============  ==========
Gate                 Clock group   Sequential
===================  ============  ==========
spare_clock_00_gate  +13.2 uW      +8.2 uW
spare_clock_07_gate  +27.9 uW      +9.6 uW
spare_clock_15_gate  +14.9 uW      +7.3 uW
===================  ============  ==========

The gate of run 07 costs most, since its branch has two buffers and the
longest wire. The gates of the other runs, and the gates of Release 1.5's
own layout, were not measured.

4 A register far from its leaf
==============================

The first whole sign-off of attempt 4 (commit bf5191f) failed one item of
``clocks``: ``slew/func/TT: 65.8 ps (at most 60),
g_act_bank[4].u_bank.read_data[114]$_DFF_P_/CLK; 1 of 11776 pins over``.
That flop stands south of the macro row, at (185, 37) um, on a leaf net
whose driver and twelve other flops are north of it, with 17.8 fF of wire.
The flow read 70.9 ps at SS there, and no other register clock pin over
55.7 ps. The routed ECO now gives every register clock pin over the tree's
60 ps aim a BUFx4f of its own beside it (``clock_slew11636`` here), and the
ECO stage added 563 cells in all, with no routing violation. That buffer put
the flop 31 ps after the register mean and over the skew targets; run
route_14 replaced it with a move to a nearer leaf of the same gate.

5 Further trials on Release 1.5's placement
===========================================

Two more settings were tried on the tree stage of attempt 4. Copies of the
clock gates (``-clone_clock_gates``) cut the tree to 236 buffers but made
603 gates, and the clock group rose to 5.348 mW. A wider skew limit (65 ps)
built the same tree. Neither was kept.

6 Not checked here
==================

The whole sign-off of both grades on Release 1.5's layout is in runs
signoff_7 and signoff_1g2_5. The tree stage's pricing was judged over three
draws, but only the default draw was routed. A tree plan that levels the
clock gates' branches, so that the balancing buffers do not follow the
placement, is not found.
