=============================================================
Run route_15: layouts of the fill-port and filter-clear mends
=============================================================

After Release 1.5 the RTL changed at the ports: the fill port stays open
under a BIST request while a taken descriptor still owes filter rows and
keeps one activation beat in a hold register for the test's end, the filter
clear waits for the descriptors taken before it, and the register bridge
holds its acknowledge through a core reset. The block was laid out again
from the committed flow four times, in the working build of a checkout
under ``/work`` with ``build/`` a link to a folder of its own. Each layout
was judged by the flow's reports, the skew script and, where named, the
spare check or a whole sign-off run without ``--record``.

1 Layouts
=========

The table gives each layout. Setup is the flow's own at SS and 833.333 ps,
hold the worst of SS and FF after the routed ECO, and skew the skew script's
spread of the register and SRAM clock pins at SS and FF.

===  =======  ======================================  ========  =========  =============  ========================
No.  Commit   Change                                  Setup     Hold       Skew, SS / FF  Verdict
===  =======  ======================================  ========  =========  =============  ========================
A    f9c7d76  fill port writes every beat at once     +39.8 ps  +15.1 ps   60.8 / 38.2    port skew 42.2 ps
B    d883035  leaf buffers under spare gates removed  +29.3 ps  +15.1 ps   46.9 / 41.3    RTL changed after it
C    80f4bdd  hold register; scan stitch mended       +45.1 ps  +15.1 ps   44.8 / 48.7    spare check failed
D    0e44b98  spare runs end at the macro row         +43.0 ps  +15.0 ps   32.8 / 37.1    signed off (signoff_8)
===  =======  ======================================  ========  =========  =============  ========================

2 Far spare flop
================

Layout A's whole sign-off at 1.15 GHz (not recorded) passed every
physical item, but its clock skew was 60.8 ps and its port skew 42.2 ps,
both set by one register::

    port_skew/shift/SS/core_clk  0.042152 ns (at most 0.5), spare_g29_flop0/CLK at 0.2736, mean 0.2314

The tree builder had split the branch behind spare gate 07 into two leaf
buffers, and ``spare_g29_flop0`` stood 91 um from its leaf buffer across
the macro row. The sizing of spare branches at the tree stage and in the
routed ECO reads the loads of the gate's buffer, which were the two leaf
buffers, so it never saw that flop. The tree stage now removes leaf buffers
under a spare gate's buffer before it sizes the branch, and stops if one is
kept. In layouts B to D the tree builder made no such leaf, so the removal
did not act, and the check after it passed.

Layout B's skew of 46.9 ps at SS was set by the registers of descriptor
queue entry 1, 27.9 ps after the register mean over the whole subtree of
its clock gate, against SRAM clocks 19.0 ps before it. Sizing one leaf
buffer of that subtree moved nothing, and the RTL changed before a fix was
tried. In layouts C and D no subtree stands as far out.

3 Scan stitch
=============

The hold register added 522 flip-flops, and the stitch of the new netlist
stopped at global placement::

    Error: global_place.tcl, 32 two first stages meet at u_reg_reset.first_stage$_DFF_P_

The stitch puts each synchronizer's first stage just ahead of its second
stage by trading places with the flop that stood there, which fails when
that flop is itself a first stage. A retry in later passes (commit
f22f07e) then parted a pair already placed, which the check after the
moves caught (``u_register_bridge.u_ack_sync.first_stage does not shift
into its second stage``). The stitch now takes the first stage out of its
chain and inserts it ahead of its second stage. On another chain, the plain
flop of the same domain nearest the insertion takes its old place, which
keeps every chain's length and domain order and parts no pair. Four first
stages moved in layouts C and D.

4 Spare gate across the macro row
=================================

Layout C passed the whole sign-off at 1.15 GHz with ``--record`` in a clean
checkout of commit 327c9d3 (setup +82.0 ps, clock skew 37.8 ps, port skew
24.5 ps), but the spare check after it failed::

    spare_clock_07_gate ENA on net10004, not on spare_clock_07_enable QN
    spare_clock_07_enable QN feeds no single scan input besides spare_clock_07_gate, not a spare flop
    FAIL  spares-gates  16 spare clock gates, 106 of 122 spare flops behind them, ...

The spare flops are cut into runs along the lattice rows, and chain 7's
run took two flops south of the macro row and six north of it. Its enable
register stands at the first flop and its gate at the run's centre, 96 um
apart, so repair at detailed placement buffered the enable's output to the
gate (``load_slew10004``) and hold repair the hop to the first spare
(``hold12188``). The chains that take a flop over the even share were
always the first eight. They are now chosen so that a run ends where the
path crosses the macro row: the 58 spare flops south of it fill the runs of
chains 0 to 7 exactly. Layout D's spare check passes every rule but the
design's size (section 5). Its figures are those of run signoff_8.

5 Size
======

The mends add 794 flip-flops to the netlist (11,636 in Release 1.5 with the
spares apart, 12,430 now): 256 marks of the deferred filter clear, 522 of
the hold register with its valid bit, and 16 that count the owed
descriptors and the clear's wait. The spare
check's size rule, within 2% of Release 1.2's 47,389 cells and 7,731.5 um2
with the spares apart, fails on layout D::

    FAIL  spares-design  50478 cells (+6.52% of 47389), 8261.0 um2 (+6.85% of 7731.5), tolerance 2%

The rule stays, and the README lists the miss.

6 Not checked
=============

Layout A's and B's sign-off figures are not in ``runs/signoff.csv``. Layout
B and C were not judged for the clock group or the correlation. The removal
of leaf buffers under a spare gate did not act in the layout that is handed
off, so it is checked by its own stop only.
