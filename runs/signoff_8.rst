=====================================================
Runs signoff_8 and signoff_1g2_6: Release 1.6
=====================================================

A clean checkout of commit 0e44b98, with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt every
stage from synthesis to GDS, ran the skew script and the whole sign-off of
the 1.15 GHz grade, and then the project's own checks (run signoff_8, 31
minutes: 8 for the flow, 23 for the sign-off and the checks). The same
checkout then ran ``make signoff SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml
SIGNOFF_FLAGS=--record`` on the same build (run signoff_1g2_6, 25
minutes). The verdicts::

    SIGNOFF PASS platte_agu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS platte_agu_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

After each, the scan shift (16 chains, 128 bits each after 914 shift
cycles), the four-state reset check on the RTL and the final netlist and
the SLVT share (2.7% of 51,380 cells) passed. The spare check passed every
rule but the design's size, so ``make signoff`` ended with an error after
the sign-off::

    PASS  spares-gates  16 spare clock gates, 106 of 122 spare flops behind them, each feeding another spare flop; gates shut by an enable register with D tied high
    PASS  spares-spread  0 of 50459 cells beyond 20 um of a complete group; worst _45485_ at 18.82 um from group 38
    FAIL  spares-design  50478 cells (+6.52% of 47389), 8261.0 um2 (+6.85% of 7731.5), tolerance 2%

The configurations hold no entry for the spares. The final DEF (MD5
504de934ed65bcde1a76be0ccb15587f) and netlist
(c9963d0e39defdf11111b5f7db7305e0) equal those of the working build, in
which the layout was built first (run route_15, layout D), byte for byte.
The GDS was not compared.

An earlier record run at 1.15 GHz, on layout C of run route_15 (commit
327c9d3), also gave SIGNOFF PASS, but its spare check failed the gate rule,
which run route_15 gives the cause and fix of. Its figures are not in
``runs/signoff.csv``.

The table compares the figures with Release 1.5's runs signoff_7 and
signoff_1g2_5.

=====================================  =====================  =====================
Figure                                 Release 1.5            Release 1.6
=====================================  =====================  =====================
Setup, SS, ``func``, 1.15 / 1.2 GHz    +105.4 / +69.1 ps      +80.2 / +43.9 ps
Setup, SS, ``shift``                   +1,639.9 ps            +1,633.9 ps
Hold, FF / SS, both modes              +15.0 / +16.8 ps       +14.6 / +21.7 ps
Clock skew                             36.4 ps                25.9 ps
Port register skew, every mode         22.1 ps                13.2 ps
Clock slew, TT                         41.0 ps                44.7 ps
Clock latency (figure)                 246.6 ps               228.2 ps
Virus power, 1.15 / 1.2 GHz            62.327 / 64.998 mW     62.214 / 64.881 mW
Clock power (figure), 1.15 / 1.2 GHz   4.640 / 4.827 mW       4.408 / 4.585 mW
Clock group, 1.15 / 1.2 GHz            4.771 / 4.964 mW       4.535 / 4.718 mW
IR drop, x0_y0, 1.15 / 1.2 GHz         1.400 / 1.455%         1.411 / 1.467%
Placed cells (spares included)         48,541                 51,380
Cell area (spares included)            7,900.8 um2            8,378.5 um2
Wire length                            566,971 um             578,490 um
RTL check, points on random cycles     6 of 38,168            6 of 40,576
Coverage, lines / branches             747 / 224 of 225       790 / 246 of 247
Mutants, default draw                  29 of 30, 20 of 20     30 of 30, 20 of 20
=====================================  =====================  =====================

The placed cells and cell area are the sign-off's figures and include the
854 spares and the 48 cells of the spare clock gates (117.46 um2); the
design's own are 50,478 cells and 8,261.0 um2. The clock group is that of
the timer's power report under the same activity (``make clock-power``),
and it is now under Release 1.1's 4.627 and 4.811 mW at both grades. The
worst setup path at 1.15 GHz runs in the step walker
(``u_step_walker.slot_place[6][0]`` to ``slot_value[6][18]``), and the
worst hold path at FF from ``fill_data[116]`` into its port register. The
records of ``runs/signoff.csv`` for ``platte_agu`` and ``platte_agu_1g2``
are these runs'.

``make tree-study`` on run signoff_8's parasitics (SS and FF) gave a
correlation of the tree stage's estimate to the extraction of 5.3 ps at SS
and 5.5 ps at FF, and 1,933 hold-repair cells (140.9 um2: 1,585 at the tree
stage, 47 on global routes, 301 in the routed ECO), 1,384 of them on port
paths::

    FIGURES correlation SS 5.3 ps FF 5.5 ps

Not judged: the DRC deck ran on 96 of the die's 476 windows, and 68,762
markers in 15 rules that stock blocks break too were counted. LVS traces
metal to the cells' pins. The RTL check rests 6 of 40,576 points on 20,000
random cycles. The floorplan check's chain trace stops at a fork on chain 5
of the final DEF, while its other checks pass there (outline, macros, pins,
routing layers, M7 stripes), and the own scan script traces every chain of
the final netlist.
