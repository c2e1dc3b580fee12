=====================================================
Run release_5: release runs of Release 1.4
=====================================================

The sign-off command's release runs were made on the changed layout of run
eco_3, rebuilt in a clean checkout with ``build/`` a link to an empty
folder. The checkout, first at commit 7444493 and brought to commit
ab0f5bc before the build (both add only records and a make target of the
own checks' bad inputs to what run signoff_eco_1 built), ran ``make views
skew-check eco-views eco-tree eco-synth``. That rebuilt Release 1.3's final
database with the frozen flow (DEF ade35cc190d9e4ea995e725b1ced2ca9,
netlist 3346795171a4121f0dce30ee5eef94db) and applied the change (DEF
b4918028eb52f09c0824323a948acd6d, netlist
01762800b20a4785193f90b93fa6e5ec), the same sums as runs eco_3 and
signoff_eco_1. ``signoff/pending`` held the two rows of the missed clock
group, whose keys are the project's own, so no item of the command's is
pending. The runs, one after the other::

    signoff run signoff/platte_agu_eco.toml     --release
    signoff run signoff/platte_agu_eco_1g2.toml --release

The verdicts::

    SIGNOFF PASS platte_agu_eco: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    SIGNOFF PASS platte_agu_eco_1g2: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Each took 40 minutes, beside the eight IR phases of run ir_phases_eco (two
at a time) and, during the first, a CI run. The item ``record`` compared
53 figures of each with ``runs/signoff.csv`` and passed, and ``frozen``
(12 items) and ``goals`` (7 items) passed: no cell added, removed,
resized or moved, and 52 nets routed again against at most 86. The
figures equal those of runs signoff_eco_1 and signoff_eco_1g2_1:

====================================  ===============  ==================
Figure                                platte_agu_eco   platte_agu_eco_1g2
====================================  ===============  ==================
Setup at SS, ``func``                 +64.9 ps         +28.7 ps
Setup at SS, ``shift``                +1,597.8 ps      same
Hold, worst of SS and FF, both modes  +14.9 ps (FF)    same
Clock skew                            35.2 ps          same
Port register skew                    22.5 ps          same
Clock slew                            35.4 ps          same
Virus power                           62.489 mW        65.167 mW
IR drop, phase x0_y0                  1.397% (VSS)     1.452% (VSS)
Wire length                           560,738 um       same
====================================  ===============  ==================

The DRC deck ran on the 96 windows of the default draw, found no error and
counted 69,366 markers in 15 rules that stock blocks break too without
judging them. The kit has no antenna rules, so antennas were not judged.
The ``rtl`` item proved all but 6 of 38,195 compare points against the
patched RTL, which rest on 20,000 random cycles; the ``equiv`` item proved
the changed netlist equal to the resynthesized patched RTL with no point
undecided. LVS traced the GDS's metal and vias to the cells' pins; the kit
has no device-level LVS deck.

The command's verdict does not cover the clock group of the power report,
which is a target of the release and stays at Release 1.3's figure with
the frozen clock tree, over Release 1.1's at both grades. Release 1.4 is
therefore not signed off in full.
