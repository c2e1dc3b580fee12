=====================================================
Run release_2: release runs of Release 1.1
=====================================================

The sign-off command's release runs were made on the layout of runs
signoff_4 and signoff_1g2_2, in the clean checkout of run signoff_1g2_2
brought to commit 36b3913, which changes documents, records and make
targets only. Nothing was pending under either configuration, and each run
had its own output folder::

    signoff run signoff/platte_agu.toml     --release --out build/release_base
    signoff run signoff/platte_agu_1g2.toml --release --out build/release_1g2

The verdicts::

    SIGNOFF PASS platte_agu: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS platte_agu_1g2: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The 1.15 GHz run took 29 minutes and the 1.2 GHz run 28 minutes, one
after the other, since two whole sign-offs side by side ran the machine
out of memory (run signoff_4). Their figures equal those of runs signoff_4
and signoff_1g2_2 (setup +65.1 and +28.9 ps at SS, hold +14.1 ps at FF,
skew 70.1 ps, port register skew 40.7 ps, VSS drop 1.468% and 1.526% at
bump phase x0_y0, 62.6 and 65.3 mW under the virus load), and the item
``record`` compared 52 figures of each with ``runs/signoff.csv`` and
passed. The DRC deck again ran on the 96 windows of the default draw and
counted 69,281 markers in 15 rules that stock blocks break too without
judging them.

``make -j2 handoff`` took three tries in the same checkout. At commit
8fb9c87 the two IR sub-makes hashed the stage inputs while the top-level
make did too, and one ``mv`` lost its file (fixed at 36b3913). At 36b3913
the views check read the GDS view while a sub-make copied it again, and
failed on a truncated file (fixed at a549f61); that try ran the four bump
phases of the 1.15 GHz grade again, with the drops of run ir_phases_4. At
6145177 the third try found all eight phases current by their stamps and
ran none, passed the views check (nine comparisons) and wrote the fifteen
hand-off files of both grades, the functional SDC of each among them, with
their manifest to ``build/handoff/``.
