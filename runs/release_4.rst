=====================================================
Run release_4: release runs of Release 1.3
=====================================================

The sign-off command's release runs were made on the layout of runs
signoff_6 and signoff_1g2_4, in their clean checkout brought to commit
df8a02c, which adds their figures to ``runs/signoff.csv``, the pending
list and records. ``signoff/pending`` held the two rows of the missed
clock group, whose keys are the project's own, so no item of the
command's is pending. The runs, one after the other::

    signoff run signoff/platte_agu.toml     --release
    signoff run signoff/platte_agu_1g2.toml --release

The verdicts::

    SIGNOFF PASS platte_agu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS platte_agu_1g2: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults

The 1.15 GHz run took 35 minutes, beside the four IR phases of the
1.2 GHz grade (two at a time), a CI run and a flow, and the 1.2 GHz run
25 minutes after it. Their figures equal those of runs signoff_6 and
signoff_1g2_4 (setup +64.9 and +28.7 ps at SS, hold +15.0 ps at FF, skew
35.2 ps, VSS drop 1.397% and 1.452% at bump phase x0_y0, 62.5 and 65.2 mW
under the virus load), and the item ``record`` compared 52 figures of
each with ``runs/signoff.csv`` and passed. The DRC deck again ran on the
96 windows of the default draw and counted 69,360 markers in 15 rules that
stock blocks break too without judging them. The ``rtl`` item proved all
but 6 of 38,192 compare points, which rest on random cycles.

The command's verdict does not cover the clock group of the power report,
which is a target of this release and misses Release 1.1's figure at both
grades (runs route_9, route_11 and route_12). Release 1.3 is therefore not
signed off in full.

``make -j2 handoff`` in the same checkout wrote the 16 views of the
release, the spare list among them, and their manifest to
``build/handoff``, drawing the drop maps from the phases of runs
ir_phases_6 and ir_phases_1g2_4 without running them again. Its spare
check and its read-back check passed (9 comparisons).
