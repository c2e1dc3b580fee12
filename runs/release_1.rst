=====================================================
Run release_1: release run of Release 1.0
=====================================================

The sign-off command's release run (``signoff run
signoff/platte_agu.toml --release``) was made on the layout of run
signoff_3, in the same clean checkout brought to commit 21a2464, which
changes documents and records only. Nothing was pending, and the run took
31 minutes. The verdict::

    SIGNOFF PASS platte_agu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Its figures equal those of run signoff_3 (setup +21.5 ps at SS, hold
+13.5 ps at FF, skew 42.7 ps, VSS drop 1.544% at bump phase x0_y0, 62.4 mW
under the virus load), and the item ``record`` compared 52 of them with
``runs/signoff.csv`` and passed. The DRC deck again ran on 96 of the die's
476 windows and counted 67,279 markers in 13 rules that stock blocks break
too without judging them.

In the working tree, on the same layout, ``make -j2 handoff`` ran the four
bump phases again with the same drops, the views check passed its nine
comparisons, and the eleven hand-off files and their manifest were written
to ``build/handoff/``.
