=====================================================
Run drc_seeds_eco: six more DRC draws on Release 1.4
=====================================================

The sign-off's DRC deck judges 96 of the die's 476 windows in a run,
drawn by a seed. In the clean checkout of run release_5 (changed layout of
run eco_3), the drc group ran with six more seeds under the change's
1.15 GHz configuration, each with its own output folder::

    signoff run signoff/platte_agu_eco.toml --only drc --seed N --out build/drc_seed_N

Seeds 1 to 3 ran side by side (36 minutes each, with the machine's cores
oversubscribed by their workers), and seeds 4 to 6 one after the other
(13 to 15 minutes each). Both configurations judge the same GDS, and the
default draw of the 1.2 GHz release run judged the same 96 windows as the
1.15 GHz one, so the 1.2 GHz configuration was not run again.
``flow/drc_windows.py`` counted the windows that the draws judged, and
``make eco-drc-reach`` (``eco/drc_reach.py``) those of them that hold a wire
or via that the change added or removed, on any of the 52 nets whose wires
differ from Release 1.3's, or one of the 18 spares in use. The change
touches 33 windows. Seeds 1 to 4 started at commit ab0f5bc, and the
checkout was brought to commit dfd8a5d, which adds ``eco/drc_reach.py``,
while seed 4 ran; the layout and the configuration are the same.

===============  ==========  ================  ===============  ======================
Draw             Verdict     Windows new to    Windows of the   Stock markers, rules
                             the draws above   change judged    (counted, not judged)
===============  ==========  ================  ===============  ======================
Default          PASS        96                9                69,366 in 15
Seed 1           PASS        48                12               68,185 in 14
Seed 2           PASS        38                10               69,469 in 15
Seed 3           PASS        26                9                69,132 in 15
Seed 4           PASS        15                12               69,529 in 14
Seed 5           PASS        10                9                69,564 in 14
Seed 6           PASS        12                11               71,270 in 15
All seven        -           245 of 476        23 of 33         -
===============  ==========  ================  ===============  ======================

No draw found a marker in the rules that the deck judges. The draws
reach the macro band (rows 4 to 11 of the 17) far less often than the
bands of logic above and below it: of the 10 windows of the change that no
draw judged, 8 lie in column 7 of the macro band (x from 67.7 to 77.4 um).
There the core reset net ``net7429``, moved onto the new gate, runs on
two new M3 wires up the channel between the macros at x = 61.9 and
73.6 um, and lost an M5 wire over the macro at 73.6 um. The other 2 lie
at the west edge
of the south band, (0, 3) and (1, 2). Those 10 windows, and the 231 other
windows that no draw reached, remain unchecked on this layout, and the
stock markers are counted, not judged.
