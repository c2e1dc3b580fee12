=================================================================
Run release_10: release runs with the check of unnamed read bits
=================================================================

Commit 5e2520c added a bench check that every acknowledged register read
returns 0 in the bits its register does not name (interface
specification, section 8.2), after a copy of the RTL whose ``STATUS`` bit
21 reads 1 had passed every run. The machine had been replaced and its
build folder was empty, so the layout of commit c672917 was built again
from the committed files of commit 91367cf (``make views skew-check``,
which passed) and copied into a clean checkout of commit 5e2520c, where the
release runs were made::

    signoff run signoff/platte_agu.toml     --release
    signoff run signoff/platte_agu_1g2.toml --release

The verdicts::

    PASS  bench        16 of 16 items passed, 60 s
    PASS  record       53 of 53 items passed, 0 s
    SIGNOFF PASS platte_agu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    PASS  bench        16 of 16 items passed, 65 s
    PASS  record       53 of 53 items passed, 0 s
    SIGNOFF PASS platte_agu_1g2: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The first took 17 minutes 37 seconds and the second 15 minutes 3 seconds.
The item ``record`` compared 53 figures of each with ``runs/signoff.csv``
and passed, so the rebuilt layout gives the figures of runs signoff_9 and
signoff_1g2_7, and the bench with the new check passed at both grades.
The project's own checks (scan shift, four-state reset, SLVT share, spare
check) were not run again on the rebuilt layout; those of runs signoff_9
and signoff_1g2_7 stand, and the spare check's size rule still fails.
