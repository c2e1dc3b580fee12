=====================================================
Run drc_seeds_2: three more DRC draws on Release 1.2
=====================================================

The sign-off's DRC deck judges 96 of the die's 476 windows in a run,
drawn by a seed. In the clean checkout of runs signoff_5 and
signoff_1g2_3 (layout of commit 274c02b), the drc group ran with three more
seeds under the 1.15 GHz configuration, each with its own output folder::

    signoff run signoff/platte_agu.toml --only drc --seed N --out build/drc_seed_N

Both configurations judge the same GDS and drew the same windows for a
seed on the Release 1.1 layout (run drc_seeds), so the 1.2 GHz
configuration was not run again. ``flow/drc_windows.py`` counted the
windows that the four draws judged.

===============  ==========  ================  ========================
Draw             Verdict     Windows new to    Stock markers, rules
                             the draws above   (counted, not judged)
===============  ==========  ================  ========================
Default          PASS        96                66,989 in 15
Seed 1           PASS        46                68,071 in 14
Seed 2           PASS        36                68,899 in 15
Seed 3           PASS        27                67,990 in 15
All four         -           205 of 476        -
===============  ==========  ================  ========================

No draw found a marker in the rules that the deck judges. The 271
windows that no draw reached remain unchecked on this layout, and the
stock markers are counted, not judged.
