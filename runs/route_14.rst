==========================================================
Run route_14: clock skew and port skew of Release 1.5
==========================================================

The first whole sign-off of Release 1.5's layout at commit 6f9d574 (run
signoff_7's first record, in a clean checkout) gave SIGNOFF PASS, but two
of the release's targets were missed: the sign-off's clock skew was
51.7 ps against 45 ps, and its port skew 31.3 ps against 25 ps. ``make
tree-study`` on that run's parasitics found a correlation of 21.3 ps at SS
against 15 ps as well. This run found the cause in two groups of
registers and fixed both in the flow (commit 95def8e).

1 Cause
=======

The sign-off's port skew in mode ``shift`` takes every register as a port
register, since every register lies on a scan chain from a scan input. Its
figure is then the farthest of all register clocks from the register mean.
Two groups set it:

- ``g_act_bank[4].u_bank.read_data[114]``, a flop south of the macro row on
  a leaf of its bank's read gate whose driver and twelve other flops stand
  north of the row, 111 um away. Its routed clock edge was 65.8 ps at TT,
  over the 60 ps limit, so the routed ECO had given it a BUFx4f of its own
  beside it (run route_13, section 4). That buffer put it 31.3 ps after the
  register mean at SS: it set the clock skew, the port skew and the
  correlation.
- The run of spare flops behind spare clock gate 07 (groups 15, 16, 17 and
  29). The tree builder roots each spare gate's branch with its root
  buffer cell, a BUFx12f, and had hung gate 07 on an early tap. Its seven
  flops came 19.9 to 11.4 ps before the mean at SS and 27.1 to 19.2 ps
  before it at FF (``port_skew/shift/FF``: 27.1 ps at
  ``spare_g15_flop0``). Five more spare runs lay 15 to 22 ps early at FF.

2 Fix
=====

- **A far register moves to a sibling leaf.** The read gate's subtree has
  two more leaves south of the macro row. The routed ECO now moves a
  register whose clock edge is slower than the tree's 60 ps aim to the
  nearest other leaf under the same parent net, which carries the same
  clock behind the same gates, when that leaf's driver stands nearer than
  half the way to its own. Only where there is none does it get a buffer
  of its own. Here ``read_data[114]`` moved from
  ``clknet_leaf_2__13226_`` to ``clknet_leaf_0__13226_``, whose driver
  stands 20 um from it.
- **Spare branches are sized to the mean.** At the tree stage, each spare
  gate's buffer takes the cell from a list of eight (BUFx12f down to
  BUFx2, LVT and RVT) whose farthest flop comes nearest the register mean
  over SS and FF with the clock edge within the 60 ps aim. A branch still
  over 10 ps tries up to four other taps for its gate, chosen as the SRAM
  buffers' are, and is sized again there. Gates 01, 02, 06 and 07 moved.
  The routed ECO sizes again, on the extracted wires, each branch whose
  farthest flop is still over 10 ps from the mean: nine branches here, the
  farthest ending 20.3 ps from the mean (gate 00). The branches are shut in
  every mode, so their buffers draw no clock power.

3 Result
========

The table gives the flow's own extraction of the final layout (a script
in the flow's timer over every core-clock register, both corners), then
the sign-off's figures.

======================================  ======================  ======================
Figure                                  First layout (6f9d574)  Fixed layout (95def8e)
======================================  ======================  ======================
Register span, SS / FF (flow)           51.3 / 50.4 ps          36.4 / 33.5 ps
Farthest from the mean, SS / FF (flow)  +31.3 / -27.1 ps        -22.1 / -21.0 ps
Clock skew (sign-off)                   51.7 ps                 36.4 ps
Port skew, every mode (sign-off)        31.3 ps                 22.1 ps
Clock slew, TT (sign-off)               49.6 ps                 41.0 ps
Correlation, SS / FF (tree-study)       21.3 / 10.6 ps          28.4 / 28.0 ps
Setup at 1.2 GHz, SS (sign-off)         not run                 +69.1 ps
Setup at 833.333 ps, flow's final       +28.2 ps                +65.4 ps
Cells, spares apart                     48,256                  47,639
======================================  ======================  ======================

The registers now farthest from the mean are step-walker registers 22 ps
early at SS and 21 ps at FF, and crossbar registers 12.5 ps late at FF; no
spare run is among them.

The correlation got worse. The tree stage estimated ``read_data[114]`` on
its far leaf at +27.4 ps from the mean, and the ECO's move put it at -1.1
ps once extracted (28.4 ps apart at SS). Four flops left on its old leaf
came out about 24 ps earlier than estimated once that leaf lost its long
wire, and two ``source_hit`` flops 89 and 99 um from their leaf driver were
estimated 18 to 20 ps later than extracted. In all, 20 registers at SS and
9 at FF lie more than 15 ps from their estimate (the study's tables).

4 A trial not kept
==================

A third layout, in a scratch checkout, moved a register whose estimated
clock edge is slower than the aim to a sibling leaf at the tree stage,
before the estimate that the study reads, with the ECO's move kept as a
fallback. Only ``read_data[114]`` moved, and the ECO had nothing left to
move. On the flow's extraction the register span came out 36.3 ps at SS and
29.4 ps at FF, but the correlation was still 28.5 ps at SS and 19.1 ps at
FF, now at ``spare_g29_flop0``, a spare 99 um from its branch buffer that
the estimate put at +30.9 ps and the extraction at +2.4 ps; 10 registers at
SS and 3 at FF lay over 15 ps. The estimate's price of long leaf wires, not
the move, is the larger part, and the trial did not meet the target, so the
released layout stays that of commit 95def8e. The correlation target stands
in ``signoff/pending``. The layout's placement is that of run route_13's
fourth attempt, since both fixes come after the tree is built; the hold
repair and routing after them drew again, and the flow's setup at the 1.2
GHz period came out 37 ps better. The whole sign-off of both grades on this
layout is in runs signoff_7 and signoff_1g2_5.
