=====================================================
Run drc_seeds: three more DRC draws at each grade
=====================================================

The sign-off's DRC deck judges 96 of the die's 476 windows in a run, drawn
by a seed. On the layout of run route_4, rebuilt in the working tree at
commit 16cd634 (the same DEF byte for byte, and a GDS that differs from the
clean checkouts' only in its time stamps), the drc group ran with three
more seeds under each configuration, each run with its own output folder::

    signoff run signoff/platte_agu.toml     --only drc --seed N --out build/drc_platte_agu_sN
    signoff run signoff/platte_agu_1g2.toml --only drc --seed N --out build/drc_platte_agu_1g2_sN

The table below gives the runs with those of the default draw in runs
signoff_4 and signoff_1g2_2. ``flow/drc_windows.py`` placed every clip that
the runs left and counted the windows judged.

===============  ==========  ===========  ================  ========================
Draw             1.15 GHz    1.2 GHz      Windows new to    Stock markers, rules
                                          the draws above   (counted, not judged)
===============  ==========  ===========  ================  ========================
Default          PASS        PASS         96                69,281 in 15
Seed 1           PASS        PASS         49                68,928 in 14
Seed 2           PASS        PASS         35                69,833 in 15
Seed 3           PASS        PASS         25                69,513 in 15
All four         -           -            205 of 476        -
===============  ==========  ===========  ================  ========================

No draw found a marker in the rules that the deck judges. Both
configurations drew the same windows for each seed and gave the same
markers, as they judge the same GDS. The 271 windows that no draw reached
remain unchecked, and the stock markers are of the same 15 rules as in the
default draw (V7.M8.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, M1.S.2,
LIG.S.4-5, V2.M3.AUX.2, M4.S.5, M5.S.5, GATE.S.1, V0.S.1, M4.S.3, M4.S.4,
LIG.LISD.S.7 and GATE.ACTIVE.S.4).
