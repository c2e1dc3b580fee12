=====================================================
Runs signoff_6 and signoff_1g2_4: Release 1.3
=====================================================

A clean checkout of commit 0633d72, with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt every
stage from synthesis to GDS, ran the skew script and the whole sign-off of
the 1.15 GHz grade, and then the project's own checks (run signoff_6, 45
minutes). The same checkout then ran ``make signoff
SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml SIGNOFF_FLAGS=--record`` on the
same build (run signoff_1g2_4, 33 minutes). The verdicts::

    SIGNOFF PASS platte_agu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS platte_agu_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift (16 chains, 128 bits each), the four-state reset check on
the RTL and the final netlist, the SLVT share (4.1% of 49,020 cells) and the
spare check passed after each. The configurations hold no entry for the
spares. The layout is that of run route_11, and the final DEF and netlist
equal those of the flow's own build byte for byte.

The table below compares the figures with Release 1.2's runs signoff_5 and
signoff_1g2_3.

=====================================  =====================  =====================
Figure                                 Release 1.2            Release 1.3
=====================================  =====================  =====================
Setup, SS, ``func``, 1.15 / 1.2 GHz    +66.1 / +29.9 ps       +64.9 / +28.7 ps
Setup, SS, ``shift``                   +1,589 ps              +1,598 ps
Hold, FF / SS, both modes              +15.0 / +19.2 ps       +15.0 / +27.2 ps
Clock skew                             27.5 ps                35.2 ps
Port register skew, every mode         15.4 ps                22.5 ps
Clock slew, TT                         38.7 ps                35.4 ps
Clock latency (figure)                 236.2 ps               235.7 ps
Virus power, 1.15 / 1.2 GHz            62.0 / 64.7 mW         62.5 / 65.2 mW
Clock power (figure), 1.15 / 1.2 GHz   4.451 / 4.628 mW       4.654 / 4.841 mW
Clock group, 1.15 / 1.2 GHz            4.583 / 4.765 mW       4.786 / 4.978 mW
IR drop, x0_y0, 1.15 / 1.2 GHz         1.395 / 1.449%         1.397 / 1.452%
Placed cells (spares included)         47,389                 49,020
Cell area (spares included)            7,731.5 um2            7,916.7 um2
=====================================  =====================  =====================

The placed cells and cell area are the sign-off's figures and include the
854 spare cells of 106.7 um2; the design's own are 48,166 cells and
7,810.0 um2. The clock power figure is the sign-off's own; the clock group
is that of the timer's power report under the same activity (``make
clock-power``). The clock group misses Release 1.1's 4.627 and 4.811 mW at
both grades (runs route_9, route_11 and route_12 give the attempts), and
``signoff/pending`` lists it.

Worst paths
===========

The worst setup path at 1.2 GHz is a skew path into the step walker, as in
Release 1.2::

    Startpoint: u_step_walker.advance_column[0]$_DFF_P_
    Endpoint: u_step_walker.slot_value[7][25]$_DFFE_PP_
      0.2488 ^ u_step_walker.advance_column[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      1.0440 ^ u_step_walker.slot_value[7][25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.0287   slack (MET)

The launch clock arrives at 248.8 ps and the capture clock at 210.7 ps, so
38 ps of the period go to skew. The worst hold is at FF in both modes, at
the ECO's margin (+15.0 ps). Tree and hold figures are in run route_11.
