==================================================
Run route_4: first layout at 833.333 ps
==================================================

This run built the layout from synthesis to GDS with the flow driven by
the 1.2 GHz grade's constraints, as run study_1g2 decided (``make views``,
commit 56e4e66, eight threads for placement and six for the routed
stages). Two changes separate it from the flow of Release 1.0. Every
stage reads ``func_1g2.sdc``, so synthesis and each repair see 833.333 ps,
and hold repair after the tree and on global routes keeps the 5 ps setup
margin. A rebuild at commit 16cd634 gave the same DEF and netlist, byte
for byte.

Figures by stage
================

The table below compares the stage figures of this run at 833.333 ps with
those of run route_3 (Release 1.0) at 869.565 ps. Slacks are the flow's,
at SS in ``func``, and hold is the worst of SS and FF in both modes.

============================  ===================  =================
Stage                         route_3, 869.6 ps    route_4, 833.3 ps
============================  ===================  =================
Placement, setup              +5.6 ps              +11.9 ps
Clock tree, setup / hold      +17.1 / +10.0 ps     +13.9 / +9.8 ps
Global route, setup / hold    +15.0 / +10.0 ps     +15.5 / +10.7 ps
Detailed route, setup         +20.8 ps             +24.6 ps
Detailed route, hold          +5.0 ps              +9.1 ps
ECO hold cells                2,204                2,184
Final, setup / hold           +21.3 / +13.5 ps     +24.6 / +14.1 ps
Design area                   24,975 um2           25,125 um2
Cells in the netlist          51,063               53,047
Hold buffers (all stages)     6,357                6,829
SLVT share                    2.3%                 2.4%
============================  ===================  =================

The clock tree stage left 12 slew violations on the enables of the
crossbar's clock gates (the port gate's ``ENA`` at 412 ps against 320 ps),
which the repair on global routes removed. Six SRAM clocks stood past the
window's late edge after routing and the ECO swapped their buffers, which
left every SRAM clock 5.1 to 27.2 ps ahead of the register mean at SS and
1.0 to 24.1 ps ahead at FF.

Worst paths
===========

The worst setup paths still run from ``slot_place`` to ``slot_value`` in the
step walker and across the descriptor queue's gates, and the launch branch
still arrives late. The first line of ``make timing-study
STUDY_SLACK_PS=35`` on this layout reads::

    endpoints under 35.0 ps: 9; failing 0, worst 24.6 ps, TNS 0.0 ps
    24.6 ps  u_step_walker.slot_place[0][0]$_DFF_P_/QN -> u_step_walker.slot_value[0][10]$_DFFE_PP_/D
        cause clock skew; launch clock 302.0 ps, capture clock 259.7 ps; 19 cells

No hold buffer stands on any of the nine paths under 35 ps. The repair at
833.333 ps sized their cells instead, and the gated branches were left as
the tree builder made them, so that skew remains the first cost on these
paths.
