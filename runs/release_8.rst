=====================================================
Run release_8: release runs of Release 1.7
=====================================================

The sign-off command's release runs were made on the layout of commit
c672917, in the clean checkout of runs signoff_9 and signoff_1g2_7, brought
to commit fd355d6, which adds only run records, the drop map picture and
``runs/signoff.csv`` from those runs to what they built. ``signoff/pending``
held one row, the design's size, whose key is the project's own, so no item
of the command's is pending. The runs, one after the other::

    signoff run signoff/platte_agu.toml     --release
    signoff run signoff/platte_agu_1g2.toml --release

The verdicts::

    SIGNOFF PASS platte_agu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS platte_agu_1g2: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The first took 15 minutes and the second 23 minutes. The item ``record``
compared 53 figures of each with ``runs/signoff.csv`` and passed, and
``lock`` passed its three items, so the figures equal those of runs
signoff_9 and signoff_1g2_7:

====================================  ===============  ==================
Figure                                platte_agu       platte_agu_1g2
====================================  ===============  ==================
Setup at SS, ``func``                 +67.2 ps         +31.0 ps
Hold, worst of SS and FF, both modes  +15.1 ps (FF)    same
Virus power                           62.246 mW        64.914 mW
Wire length                           583,583 um       same
====================================  ===============  ==================

The release runs do not run the project's own checks; those of runs
signoff_9 and signoff_1g2_7 stand, with the spare check's size rule failing
as the README lists. Later commits change documents, pictures and the text
of the pending row only.
