==========================================================
Runs signoff_eco_1 and signoff_eco_1g2_1: Release 1.4
==========================================================

A clean checkout of commit ad3f37b, with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt Release
1.3's final database with the frozen flow (DEF
ade35cc190d9e4ea995e725b1ced2ca9, netlist 3346795171a4121f0dce30ee5eef94db),
ran the skew script on it, applied the change (run eco_3), synthesized the
patched RTL in its own copy, ran the whole sign-off of the change's 1.15 GHz
configuration and then the project's own checks on the changed netlist and
DEF (run signoff_eco_1, 45 minutes). The same checkout then ran ``make
signoff SIGNOFF_CONFIG=signoff/platte_agu_eco_1g2.toml
SIGNOFF_FLAGS=--record`` on the same build (run signoff_eco_1g2_1, 25
minutes). The verdicts::

    SIGNOFF PASS platte_agu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS platte_agu_eco_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines of the 1.15 GHz run::

    PASS  frozen       12 of 12 items passed, 447 s
    PASS  equiv        6 of 6 items passed, 483 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  rtl          7 of 7 items passed, 750 s
            note: not a full proof: 6 of 38195 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1167 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
    N/A   antenna      the kit has no antenna rules

The kit has no antenna rules, so antennas were not judged; no record calls
them clean. The equivalence check compared the changed netlist with the
resynthesized patched RTL and left no point undecided. The goals held:
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0,
and ``nets_rerouted`` 52 against 86. The mutant check's survivor is mutant
26, as in Release 1.3. After each run the scan shift (16 chains, 128 bits
each), the four-state reset check with the patched check on the patched RTL
and the changed netlist, the SLVT share (4.1% of 49,020 cells) and the spare
check with the 18 spares in use passed.

The table below compares the figures with Release 1.3's runs signoff_6 and
signoff_1g2_4.

=====================================  =====================  =====================
Figure                                 Release 1.3            Release 1.4
=====================================  =====================  =====================
Setup, SS, ``func``, 1.15 / 1.2 GHz    +64.9 / +28.7 ps       +64.9 / +28.7 ps
Setup, SS, ``shift``                   +1,598 ps              +1,598 ps
Hold, FF / SS, both modes              +15.0 / +27.2 ps       +14.9 / +27.2 ps
Clock skew                             35.2 ps                35.2 ps
Port register skew, every mode         22.5 ps                22.5 ps
Clock slew, TT                         35.4 ps                35.4 ps
Virus power, 1.15 / 1.2 GHz            62.488 / 65.166 mW     62.489 / 65.167 mW
Clock group, 1.15 GHz                  4.786 mW               4.786 mW
IR drop, x0_y0, 1.15 / 1.2 GHz         1.397 / 1.452%         1.397 / 1.452%
Placed cells (spares included)         49,020                 49,020
Wire length                            559,970 um             560,738 um
Vias                                   550,989                551,390
Nets routed again                      -                      52
3x3 layer, bit at 0 / at 1             64.0 / -               64.0 / 64.0
=====================================  =====================  =====================

The clock group is that of the timer's power report under the run's virus
activity (``make clock-power`` on run signoff_eco_1). The clock tree is
frozen, so it stays at Release 1.3's figure and misses Release 1.1's 4.627
mW, and ``signoff/pending`` keeps its two rows. Hold at FF fell by 0.1 ps,
on a path that the change does not touch, from the new wires' coupling.
