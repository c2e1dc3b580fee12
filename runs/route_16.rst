==========================================================
Run route_16: layouts of the push of kept activation beats
==========================================================

After Release 1.6 the fill port changed once more. Under a BIST request it
keeps two activation beats, one in the hold register and one in the port
register, and with both full it opens ``fill_ready`` for a filter row that
the active descriptor waits for and pushes the older beat out to its banks
before the test. The block was laid out again from the committed flow
twice, in the working build of a checkout under ``/work``. Each layout was
judged by the flow's reports.

1 Layouts
=========

The table gives each layout. Setup is the flow's own at SS and 833.333 ps,
hold the worst of SS and FF after the routed ECO.

===  =======  =====================================  =========  =========  ==========================
No.  Commit   Change                                 Setup      Hold       Verdict
===  =======  =====================================  =========  =========  ==========================
A    aa121f5  push on a taken beat                   -87.5 ps   -          stopped at global routing
B    3d4787c  push on ``fill_ready``                 +29.8 ps   +15.1 ps   signed off (signoff_9)
===  =======  =====================================  =========  =========  ==========================

2 Input into the bank write
===========================

Layout A stopped at global routing, where the flow requires setup above
-15 ps before detailed routing::

    FIGURES global_route: WNS -87.5 ps, TNS -25296.8 ps, hold WNS 12.0 ps, 0 limit violations, Design area 25374 um^2 55% utilization.
    Error: global_route.tcl, 86 setup WNS -87.502 ps is below -15.0 ps: not ready for detailed routing

Its 477 failing ends were the clock-gate enables and bank controls behind
the fill port's activation write. The worst path starts at ``fill_valid``,
whose external delay is 480 ps, and ends at a tag clock gate of the
conflict unit::

    480.00  738.48 v input external delay
            752.42 v fill_valid (in)
           1030.79 ^ u_conflict_unit.g_tag[2].g_way[0].u_tag_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)
                     -87.50   slack (VIOLATED)

The push was decided by the take (``fill_valid & fill_ready_q``), and the
pushed beat's write goes to the bank enables in the same cycle, so the
input reached them with no register between. Every other input of the
block is captured first. The push now follows the registered
``fill_ready`` alone (commit 3d4787c): with two activation beats kept,
``fill_ready`` opens only after the active descriptor has found its next
row unwritten, and the older beat moves out in each such cycle whether a
beat is taken or not. In legal traffic the missing row must come through
the port, so the same beats are kept as with the take.

3 Layout B
==========

Layout B closed at every stage::

    cts: WNS 14.4 ps, TNS 0.0 ps, hold WNS 12.0 ps
    global_route: WNS 16.7 ps, TNS 0.0 ps, hold WNS 12.0 ps
    route: 0 routing violations, 0 antenna violations
    eco_before: WNS 25.6 ps, TNS 0.0 ps, hold WNS 8.3 ps
    eco: 606 cells added
    final: WNS 29.8 ps, TNS 0.0 ps, hold WNS 15.1 ps, 0 limit violations, Design area 25405 um^2 55% utilization.

The first global route left 90 tracks over the adjusted capacity on 79
gcell edges, all with free tracks, and detailed routing ended without a
violation. The worst setup path runs in the step walker, from
``advance_column[0]`` to ``slot_value[0][10]`` through the slot adder, as
in Release 1.6, where it was 13 ps longer in slack. The fill port gained
one register (the filter path's record that its row is missing), so the
netlist has 12,431 flip-flops, spares apart.

Commit c672917 removed an assertion under ``ifndef SYNTHESIS`` from the
fill port. Its build gave the same final DEF (MD5
81dc400115e858f0f6faada1128d87f8) and netlist
(4fc5e35b7e117eaefece8aac724cfeb2) as layout B, both in the working build
and in the clean checkout of the record runs signoff_9 and signoff_1g2_7.

The table compares layout B with layout D of run route_15, Release 1.6.

==========================  ================  ================
Figure                      route_15, D       route_16, B
==========================  ================  ================
Setup, flow, 833.333 ps     +43.0 ps          +29.8 ps
Hold after the ECO          +15.0 ps          +15.1 ps
Flip-flops, spares apart    12,430            12,431
Design area (flow)          25,307 um2        25,405 um2
==========================  ================  ================

4 Not checked
=============

Layout A was not routed further, so its hold and skew are unknown. The
design area is the flow's report, which counts macros and taps.
