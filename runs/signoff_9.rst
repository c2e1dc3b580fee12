=====================================================
Runs signoff_9 and signoff_1g2_7: Release 1.7
=====================================================

A clean checkout of commit c672917, with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record``, which rebuilt every
stage from synthesis to GDS, ran the skew script and the whole sign-off of
the 1.15 GHz grade, and then the project's own checks (run signoff_9, 28
minutes). The IR phases of run ir_phases_9 ran beside it in another
checkout. The same checkout then ran ``make signoff
SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml SIGNOFF_FLAGS=--record`` on the
same build (run signoff_1g2_7, 16 minutes). The verdicts::

    SIGNOFF PASS platte_agu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS platte_agu_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

After each, the scan shift (16 chains, 128 bits each after 914 shift
cycles), the four-state reset check on the RTL and the final netlist and
the SLVT share (3.3% of 52,971 cells) passed. The spare check passed every
rule but the design's size, so ``make signoff`` ended with an error after
the sign-off::

    PASS  spares-spread  0 of 52050 cells beyond 20 um of a complete group; worst _47102_ at 18.55 um from group 07
    PASS  spares-area  117.46 um2 of 854 spares and 48 gate cells (10.73 um2), bounds 77.3-154.6 um2; 1.41% of the design's 8358.4 um2 on this DEF
    FAIL  spares-design  52069 cells (+9.88% of 47389), 8358.4 um2 (+8.11% of 7731.5), tolerance 2%

The configurations hold no entry for the spares. The final DEF (MD5
81dc400115e858f0f6faada1128d87f8) and netlist
(4fc5e35b7e117eaefece8aac724cfeb2) equal those of the working build of run
route_16 byte for byte. The GDS was not compared.

The table compares the figures with Release 1.6's runs signoff_8 and
signoff_1g2_6.

=====================================  =====================  =====================
Figure                                 Release 1.6            Release 1.7
=====================================  =====================  =====================
Setup, SS, ``func``, 1.15 / 1.2 GHz    +80.2 / +43.9 ps       +67.2 / +31.0 ps
Setup, SS, ``shift``                   +1,633.9 ps            +1,567.8 ps
Hold, FF / SS, both modes              +14.6 / +21.7 ps       +15.1 / +23.4 ps
Clock skew                             25.9 ps                31.2 ps
Port register skew, every mode         13.2 ps                15.0 ps
Clock slew, TT                         44.7 ps                40.7 ps
Clock latency (figure)                 228.2 ps               250.5 ps
Virus power, 1.15 / 1.2 GHz            62.214 / 64.881 mW     62.246 / 64.914 mW
Clock power (figure), 1.15 / 1.2 GHz   4.408 / 4.585 mW       4.351 / 4.525 mW
Clock group, 1.15 / 1.2 GHz            4.535 / 4.718 mW       4.484 / 4.664 mW
IR drop, x0_y0, 1.15 / 1.2 GHz         1.411 / 1.467%         1.444 / 1.501%
Placed cells (spares included)         51,380                 52,971
Cell area (spares included)            8,378.5 um2            8,475.9 um2
Wire length                            578,490 um             583,583 um
Hold-repair cells                      1,933, 140.9 um2       2,958, 215.7 um2
RTL check, points on random cycles     6 of 40,576            5 of 40,578
Coverage, lines / branches             790 / 246 of 247       793 / 248 of 249
Mutants, default draw                  30 of 30, 20 of 20     30 of 30, 20 of 20
=====================================  =====================  =====================

The placed cells and cell area are the sign-off's figures and include the
854 spares and the 48 cells of the spare clock gates (117.46 um2); the
design's own are 52,069 cells and 8,358.4 um2. The clock group is that of
the timer's power report under the same activity (``make clock-power``,
``POWER_RUN`` the record runs' folders), under Release 1.1's 4.627 and
4.811 mW at both grades. The worst setup path at both grades runs in the
step walker (``u_step_walker.advance_column[0]`` to ``slot_value[0][10]``),
and the worst hold path at FF from ``g_act_bank[4]``'s window line 47 into
the crossbar's input register on its scan input. The records of
``runs/signoff.csv`` for ``platte_agu`` and ``platte_agu_1g2`` are these
runs'. The skew script gave 28.9 ps at SS and 40.0 ps at FF with the SRAM
pins, whose clocks come 4.7 to 11.0 ps (SS) and 19.8 to 25.1 ps (FF)
before the register mean.

``make tree-study`` on run signoff_9's parasitics (SS and FF) gave a
correlation of the tree stage's estimate to the extraction of 5.3 ps at SS
and 3.6 ps at FF, and 2,958 hold-repair cells (215.7 um2: 2,493 at the tree
stage, 28 on global routes, 437 in the routed ECO), 2,497 of them on port
paths::

    FIGURES correlation SS 5.3 ps FF 3.6 ps

The port paths took 1,113 more hold cells than in Release 1.6, most of the
design's growth of 1,591 cells. The tree's mean latency at SS rose from
228.2 to 250.5 ps, and a later capture clock asks each of the 657 port
endpoints for more delay against the fixed external minimum, which is the
likely cause. It was not studied further.

Not judged: the DRC deck ran on 96 of the die's 476 windows, and 69,699
markers in 15 rules that stock blocks break too were counted. LVS traces
metal to the cells' pins. The RTL check rests 5 of 40,578 points on random
cycles (64 runs of 20,000 cycles, no difference). The floorplan check's
chain trace on the final DEF was not run.
