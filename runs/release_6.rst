=====================================================
Run release_6: release runs of Release 1.5
=====================================================

The sign-off command's release runs were made on the layout of commit
95def8e, in the clean checkout of runs signoff_7 and signoff_1g2_5, brought
to commit 9f1b8c0, which adds only records, ``runs/signoff.csv`` from those
runs and the pending list's rows to what they built. ``make views`` found
every stage up to date (final DEF bfef228011db6a57cd4d8403f46d709b).
``signoff/pending`` held three rows of missed targets, the clock group at
each grade and the correlation, whose keys are the project's own, so no item
of the command's is pending. The runs, one after the other::

    signoff run signoff/platte_agu.toml     --release
    signoff run signoff/platte_agu_1g2.toml --release

The verdicts::

    SIGNOFF PASS platte_agu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS platte_agu_1g2: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The first took 28 minutes, beside a CI run for 11 of them; the second
27 minutes. The item ``record`` compared 53 figures of each with
``runs/signoff.csv`` and passed, and ``lock`` found none of the 97 locked
files changed. The figures equal those of runs signoff_7 and signoff_1g2_5:

====================================  ===============  ==================
Figure                                platte_agu       platte_agu_1g2
====================================  ===============  ==================
Setup at SS, ``func``                 +105.4 ps        +69.1 ps
Setup at SS, ``shift``                +1,639.9 ps      same
Hold, worst of SS and FF, both modes  +15.0 ps (FF)    same
Clock skew                            36.4 ps          same
Port register skew                    22.1 ps          same
Clock slew                            41.0 ps          same
Virus power                           62.327 mW        64.998 mW
IR drop, phase x0_y0                  1.400% (VSS)     1.455% (VSS)
Wire length                           566,971 um       same
====================================  ===============  ==================

The DRC deck ran on the 96 windows of the default draw, found no error and
counted 69,920 markers in 15 rules that stock blocks break too without
judging them. The kit has no antenna rules, so antennas were not judged.
The ``rtl`` item proved all but 6 of 38,168 compare points against the RTL,
which rest on 20,000 random cycles; the ``equiv`` item proved the final
netlist equal to the synthesized netlist with no point undecided. LVS
traced the GDS's metal and vias to the cells' pins; the kit has no
device-level LVS deck.

The command's verdict does not cover the clock group of the power report
or the correlation of the tree stage's estimate to the extraction, which
are targets of the release and are missed at both grades. Release 1.5 is
therefore not signed off in full.
