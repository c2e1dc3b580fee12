=====================================================
Runs signoff_5 and signoff_1g2_3: Release 1.2
=====================================================

A clean checkout of commit 274c02b, with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt every
stage from synthesis to GDS, ran the skew script and the whole sign-off of
the 1.15 GHz grade, and then the project's own checks (run signoff_5, 38
minutes). The same checkout then ran ``make signoff
SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml SIGNOFF_FLAGS=--record`` on the
same build (run signoff_1g2_3). The verdicts::

    SIGNOFF PASS platte_agu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS platte_agu_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift (16 chains, 128 bits each), the four-state reset check on
the RTL and the final netlist and the SLVT share (2.9% of 47,389 cells)
passed after each. The layout is that of run route_8, and the final DEF
and netlist equal those of the flow's own build byte for byte.

The table below compares the figures with Release 1.1's runs signoff_4 and
signoff_1g2_2.

=====================================  =====================  =====================
Figure                                 Release 1.1            Release 1.2
=====================================  =====================  =====================
Setup, SS, ``func``, 1.15 / 1.2 GHz    +65.1 / +28.9 ps       +66.1 / +29.9 ps
Setup, SS, ``shift``                   +1,586 ps              +1,589 ps
Hold, FF / SS, both modes              +14.1 / +23.7 ps       +15.0 / +19.2 ps
Clock skew                             70.1 ps                27.5 ps
Port register skew, ``func`` SS        40.7 ps                6.9 ps
Port register skew, every mode         44.5 ps                15.4 ps
Clock slew, TT                         40.2 ps                38.7 ps
Clock latency (figure)                 246.9 ps               236.2 ps
Virus power, 1.15 / 1.2 GHz            62.6 / 65.3 mW         62.0 / 64.7 mW
Clock power (figure), 1.15 / 1.2 GHz   4.495 / 4.674 mW       4.451 / 4.628 mW
Clock group, 1.15 / 1.2 GHz            4.627 / 4.811 mW       4.583 / 4.765 mW
IR drop, x0_y0, 1.15 / 1.2 GHz         1.468 / 1.526%         1.395 / 1.449%
Placed cells                           53,047                 47,389
=====================================  =====================  =====================

The port register skew over every mode counts every register in
``shift``, where the scan ports make each one a port register. The clock
power figure is the sign-off's own; the clock group is that of the
timer's power report under the same activity (``make clock-power``).

Worst paths
===========

The worst setup path at 1.2 GHz is still a skew path into the step
walker. ``flow/timing_study.tcl`` on the same database at 833.333 ps reads
it as::

    29.8 ps  u_descriptor_queue.table_ptr$_DFF_P_/QN -> u_step_walker.slot_value[3][10]$_DFF_P_/D
        cause clock skew; launch clock 246.3 ps, capture clock 211.0 ps; 20 cells, data 660.7 ps of which wire 6.3 ps; 0 hold cells

The launch register sits 20 ps after the register mean and the capture
register 15 ps before it, so 35 ps of the period go to skew; the eight
endpoints under 35 ps are all in the step walker and all have this cause.
Release 1.1's worst path also ended in the step walker, with 42 ps of
skew against it (run route_4).

The worst hold path is at FF in both modes, from a crossbar lane line to
the crossbar's output register, at the ECO's margin::

    slack min hold 0.015038 u_crossbar.act_data_q[941]$_DFF_P_/D from u_crossbar.g_lane[7].line[45]$_DFF_P_/QN

Many ends sit within a fraction of a ps of it, since hold repair now mends
only the ends under its margin.
