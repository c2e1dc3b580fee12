=====================================================
Run release_7: release runs of Release 1.6
=====================================================

The sign-off command's release runs were made on the layout of commit
0e44b98, in the clean checkout of runs signoff_8 and signoff_1g2_6, brought
to commit a79e27d, which adds only documents, records, pictures,
``runs/signoff.csv`` from those runs and the pending list to what they
built. ``make ir-map-all`` in that checkout found the views and the IR
phases up to date before the runs (final DEF
504de934ed65bcde1a76be0ccb15587f). ``signoff/pending`` held one row, the
design's size, whose key is the project's own, so no item of the command's
is pending. The runs, one after the other::

    signoff run signoff/platte_agu.toml     --release
    signoff run signoff/platte_agu_1g2.toml --release

The verdicts::

    SIGNOFF PASS platte_agu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS platte_agu_1g2: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The first took 20 minutes and the second 20 minutes. The item ``record``
compared 53 figures of each with ``runs/signoff.csv`` and passed, and
``lock`` passed its three items. The figures equal those of runs signoff_8
and signoff_1g2_6:

====================================  ===============  ==================
Figure                                platte_agu       platte_agu_1g2
====================================  ===============  ==================
Setup at SS, ``func``                 +80.2 ps         +43.9 ps
Setup at SS, ``shift``                +1,633.9 ps      same
Hold, worst of SS and FF, both modes  +14.6 ps (FF)    same
Clock skew                            25.9 ps          same
Port register skew                    13.2 ps          same
Clock slew                            44.7 ps          same
Virus power                           62.214 mW        64.881 mW
IR drop, phase x0_y0                  1.411% (VSS)     1.467% (VSS)
Wire length                           578,490 um       same
====================================  ===============  ==================

The release runs do not run the project's own checks; those of runs
signoff_8 and signoff_1g2_6 stand, with the spare check's size rule failing
as the README lists.
