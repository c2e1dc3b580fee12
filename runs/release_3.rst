=====================================================
Run release_3: release runs of Release 1.2
=====================================================

The sign-off command's release runs were made on the layout of runs
signoff_5 and signoff_1g2_3, in their clean checkout brought to commit
b69eaa0, which adds their figures to ``runs/signoff.csv`` and changes
records and a script that only reads the layout. Nothing was pending
under either configuration, and each run had its own output folder::

    signoff run signoff/platte_agu.toml     --release --out build/release_base
    signoff run signoff/platte_agu_1g2.toml --release --out build/release_1g2

The verdicts::

    SIGNOFF PASS platte_agu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS platte_agu_1g2: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

The 1.15 GHz run took 31 minutes, beside two IR phases of the 1.2 GHz
grade, and the 1.2 GHz run 21 minutes after it. Their figures equal
those of runs signoff_5 and signoff_1g2_3 (setup +66.1 and +29.9 ps at SS,
hold +15.0 ps at FF, skew 27.5 ps, VSS drop 1.395% and 1.449% at bump
phase x0_y0, 62.0 and 64.7 mW under the virus load), and the item
``record`` compared 52 figures of each with ``runs/signoff.csv`` and
passed. The DRC deck again ran on the 96 windows of the default draw and
counted 66,989 markers in 15 rules that stock blocks break too without
judging them. The equivalence item proved all but 7 of 38,151 compare
points, which rest on random cycles (6 in run signoff_5).

``make -j2 handoff`` in the same checkout then wrote the 15 views of the
release and their manifest to ``build/handoff``, drawing the drop maps from
the phases of runs ir_phases_5 and ir_phases_1g2_3 without running them
again, and its read-back check passed (9 comparisons).
