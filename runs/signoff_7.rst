=====================================================
Runs signoff_7 and signoff_1g2_5: Release 1.5
=====================================================

A clean checkout of commit 95def8e, with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt every
stage from synthesis to GDS, ran the skew script and the whole sign-off of
the 1.15 GHz grade, and then the project's own checks (run signoff_7, 39
minutes: 9 for the flow, 30 for the sign-off). The same checkout then ran
``make signoff SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml
SIGNOFF_FLAGS=--record`` on the same build (run signoff_1g2_5, 30
minutes). The verdicts::

    SIGNOFF PASS platte_agu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS platte_agu_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift (16 chains, 128 bits each), the four-state reset check on
the RTL and the final netlist, the SLVT share (4.8% of 48,541 cells) and the
spare check passed after each. The configurations hold no entry for the
spares. The final DEF (MD5 bfef228011db6a57cd4d8403f46d709b) and netlist
(10d7deb61e1a1cbe7b004b7d9e00142f) equal those of the working build byte
for byte.

An earlier record run of this pair, on the layout of commit 6f9d574, also
passed at 1.15 GHz, but its clock skew (51.7 ps) and port skew (31.3 ps)
missed the release's targets; run route_14 gives the cause and the fix.
Its second grade was stopped, and its figures are not in
``runs/signoff.csv``.

The table compares the figures with Release 1.4's runs signoff_eco_1 and
signoff_eco_1g2_1.

=====================================  =====================  =====================
Figure                                 Release 1.4            Release 1.5
=====================================  =====================  =====================
Setup, SS, ``func``, 1.15 / 1.2 GHz    +64.9 / +28.7 ps       +105.4 / +69.1 ps
Setup, SS, ``shift``                   +1,597.8 ps            +1,639.9 ps
Hold, FF / SS, both modes              +14.9 / +27.2 ps       +15.0 / +16.8 ps
Clock skew                             35.2 ps                36.4 ps
Port register skew, every mode         22.5 ps                22.1 ps
Clock slew, TT                         35.4 ps                41.0 ps
Clock latency (figure)                 235.7 ps               246.6 ps
Virus power, 1.15 / 1.2 GHz            62.489 / 65.167 mW     62.327 / 64.998 mW
Clock power (figure), 1.15 / 1.2 GHz   4.654 / 4.841 mW       4.640 / 4.827 mW
Clock group, 1.15 / 1.2 GHz            4.786 / 4.978 mW       4.771 / 4.964 mW
IR drop, x0_y0, 1.15 / 1.2 GHz         1.397 / 1.452%         1.400 / 1.455%
Placed cells (spares included)         49,020                 48,541
Cell area (spares included)            7,916.7 um2            7,900.8 um2
Wire length                            560,738 um             566,971 um
RTL check, points on random cycles     6 of 38,195            6 of 38,168
=====================================  =====================  =====================

The placed cells and cell area are the sign-off's figures and include the
854 spares and the 48 cells of the spare clock gates (117.46 um2); the
design's own are 47,639 cells and 7,783.4 um2. The clock power figure is
the sign-off's own; the clock group is that of the timer's power report
under the same activity (``make clock-power``). The clock group misses
Release 1.1's 4.627 and 4.811 mW at both grades (run route_13 gives the
attempts), and ``signoff/pending`` lists it.

Skew
====

The sign-off's port skew is 22.1 ps in ``shift`` at SS, at
``u_step_walker.wrap_offset_y[0]``, 22.1 ps before the register mean; in
``func`` it is 18.5 to 18.6 ps, at ``u_crossbar.desc_done_q``. The
project's skew script gives 36.4 ps at SS and 36.1 ps at FF with the SRAM
pins, and the SRAM clocks 1.9 to 7.0 ps before the register mean at SS and
18.7 to 23.6 ps at FF; none is after it.

``make tree-study`` on run signoff_7's parasitics gives a correlation of
28.4 ps at SS and 28.0 ps at FF, over the 15 ps target, at
``g_act_bank[4].u_bank.read_data[114]``: the tree stage estimated it on its
far leaf at +27.4 ps, and the routed ECO moved it to a leaf 20 um away,
where it was extracted at -1.1 ps. Four of the registers left on its old
leaf came out about 24 ps earlier than estimated once that leaf lost its
long wire, and two ``source_hit`` flops 89 and 99 um from their leaf driver
were estimated 18 to 20 ps later than extracted. The study counts 2,210
hold-repair cells (1,556 at the tree, 38 at global route, 616 in the ECO)
of 161.2 um2.

Worst paths
===========

The worst setup path at 1.2 GHz is a skew path into the step walker, as in
Releases 1.3 and 1.4::

    Startpoint: u_step_walker.advance_column[0]$_DFF_P_
    Endpoint: u_step_walker.slot_value[1][26]$_DFFE_PP_
      0.2682 ^ u_step_walker.advance_column[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      1.0430 ^ u_step_walker.slot_value[1][26]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.0691   slack (MET)

The launch clock arrives at 268.2 ps and the capture clock at 209.7 ps,
each with its 5% derate, so 58.5 ps of the period go to skew and derate.
The worst hold is at FF in both modes (+15.0 ps), as in Release 1.4.
