=====================================================
Run route_5: the SRAM clocks on a branch of their own
=====================================================

This run took the first cause of run tree_1 alone. It was built with
``make views`` from the flow of commit c02de8d with only the SRAM clock
branch in it: hold repair, its margins and the scan chains were those of
Release 1.1.

The SRAM clock pins stay off the tree while it is built, as before. They
are then fed by a branch of their own from the root net: a BUFx12f by
the root, a BUFx12f at the middle of each group of six channel mouths,
west and east, a BUFx6f head for each pair of macros that share a
channel, and a buffer at each pin. Delay stages by the root, in front of
the trunk buffer, are added while they bring the twelve pins' mean
offset at SS closer to the middle of the window (-20 to -2 ps); two were
kept. Each pin's buffer is then sized into the window at SS and FF. The
register tree sees the branch only as two pins near the root buffer.

A first try with one head buffer for each group of six macros, driving
them along 100 um of the row's edge, left eight of the twelve pins after
the window's late edge at SS and a group's pins up to 16 ps apart, so the
pair heads were added.

The table compares the flow's figures with those of run route_4
(Release 1.1). Skew and correlation are read by ``make tree-study`` on
the flow's own extraction.

===================================  ================  ================
Figure                               route_4           route_5
===================================  ================  ================
Register mean, tree stage, SS        260.1 ps          226.6 ps
Register skew, SS / FF               70.2 / 32.3 ps    25.6 / 28.5 ps
With SRAM pins, SS / FF              71.7 / 36.8 ps    25.6 / 28.5 ps
SRAM pins from the mean, SS          -27.2 to -5.1 ps  -10.9 to -2.2 ps
Correlation, SS / FF                 14.6 / 8.9 ps     8.3 / 8.0 ps
Setup, final                         +24.6 ps          +31.3 ps
Hold, final                          +14.1 ps          +13.5 ps
Hold cells, tree / route / ECO       2,857 / 1,788 /   2,717 / 1,719 /
                                     2,184             2,232
Hold cells, all                      6,829             6,668
Design area                          25,125 um2        25,060 um2
===================================  ================  ================

The two halves of the register tree now agree within 6 ps at SS, and
setup gained 6.7 ps. The hold cells barely moved: the tree stage found
1,586 failing ends and inserted 2,714 cells, and global routes 78 and
1,718. Scan hops between leaves still carried 3,844 cells. The flop
cells rose from 931 to 1,465, since at FF the north half's gated lines
(``g_act_bank[3]``) now come latest, 16.4 ps after the mean. Hold at the
end, 13.5 ps, was under the top's 14.1 ps, which the ECO's 12 ps target
does not guard. Run route_6 takes the repairs next.
