==========================================================
Run release_9: release runs with parts 5 to 8 of the bench
==========================================================

Commit 327937f added parts 5 to 8 to the case ``bist_owed_beat`` (core
resets with activation beats kept for a memory test, and a descriptor
taken as the test ends) after run release_8. The release runs were made
again in the clean checkout of runs signoff_9 and signoff_1g2_7, brought to
commit c0daa85, on the same layout of commit c672917::

    signoff run signoff/platte_agu.toml     --release
    signoff run signoff/platte_agu_1g2.toml --release

The verdicts::

    SIGNOFF PASS platte_agu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS platte_agu_1g2: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The first took 19 minutes and the second 18 minutes. The item ``record``
compared 53 figures of each with ``runs/signoff.csv`` and passed, so the
figures are those of runs signoff_9 and signoff_1g2_7, and the bench, with
the new parts, passed in both. The project's own checks were not run again;
those of runs signoff_9 and signoff_1g2_7 stand.
