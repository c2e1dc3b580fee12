==================
Platte-AGU runs
==================

1 Table of runs
===============

Each row below is one run of the flow or of the sign-off command that
decided something. Slacks are at the SS corner in mode ``func`` unless the
record says otherwise. Setup is at 869.565 ps up to run release_1 and in
runs signoff_4 and signoff_5, and at 833.333 ps, the 1.2 GHz grade, in the
other runs from study_1g2 on. A record of each run stands beside this file
under the name in the first column.

The area column is the flow's design area report. It counts the twelve
macros (16,853.8 um2) and the tap cells as well as the standard cells, in
every row. Up to run route_8 and signoff_5 the table and the route records
called it standard-cell area, which it is not. The sign-off's standard-cell
area (``cell_area_um2``, taps, fill and macros left out) was 7,731.5 um2 for
Release 1.2, and the records from run route_9 on give it with the spares
apart.

=================  ============  ==========  ========  ======  ==========  ========================  ======  ==========
Run                Commit        Stage       WNS (ps)  TNS     Hold (ps)   Overflow                  DRC     Area (um2)
=================  ============  ==========  ========  ======  ==========  ========================  ======  ==========
synth_depth        7a8a3b7       synthesis   -         -       -           -                         -       6,071.8
place_1            97a7405       placement   +30.5     0       +20.1       18 tracks on 18 edges     -       24,383
route_1            97a7405       route       +84.6     0       +9.3        0                         83      24,846
route_2            8a6e21c       final       +24.1     0       +8.5        0                         0       24,681
signoff_1          8a6e21c       sign-off    stopped   -       -           -                         -       -
signoff_2          a2f0a87       sign-off    +20.9     0       +4.9        0                         0       24,814
ir_phases          fa23e77       IR drop     -         -       -           -                         -       -
route_3            c57ed7a       final       +21.3     0       +13.5       0                         0       24,975
signoff_3          209154b       sign-off    +21.5     0       +13.5       0                         0       24,975
ir_phases_3        209154b       IR drop     -         -       -           -                         -       -
release_1          21a2464       sign-off    +21.5     0       +13.5       0                         0       24,975
study_1g2          209154b       sign-off    -14.8     -98.4   +13.5       0                         0       24,975
route_4            56e4e66       final       +24.6     0       +14.1       0                         0       25,125
signoff_4          e807f72       sign-off    +65.1     0       +14.1       0                         0       25,125
ir_phases_4        e807f72       IR drop     -         -       -           -                         -       -
signoff_1g2_1      e807f72       sign-off    +28.9     0       +14.1       0                         0       25,125
signoff_1g2_2      98b4687       sign-off    +28.9     0       +14.1       0                         0       25,125
ir_phases_1g2      98b4687       IR drop     -         -       -           -                         -       -
drc_seeds          16cd634       DRC         -         -       -           -                         0       -
release_2          36b3913       sign-off    +28.9     0       +14.1       0                         0       25,125
tree_1             e807f72       study       -         -       -           -                         -       25,125
route_5            c02de8d       final       +31.3     0       +13.5       0                         0       25,060
route_6            c02de8d       final       +34.3     0       +14.7       0                         0       24,959
route_7            c02de8d       final       +28.1     0       +14.7       0                         0       24,695
route_8            274c02b       final       +29.8     0       +15.1       0                         0       24,660
signoff_5          274c02b       sign-off    +66.1     0       +15.0       0                         0       24,660
signoff_1g2_3      274c02b       sign-off    +29.9     0       +15.0       0                         0       24,660
ir_phases_5        274c02b       IR drop     -         -       -           -                         -       -
ir_phases_1g2_3    274c02b       IR drop     -         -       -           -                         -       -
release_3          b69eaa0       sign-off    +29.9     0       +15.0       0                         0       24,660
drc_seeds_2        d701c9d       DRC         -         -       -           -                         0       -
route_9            49b4066       final       +31.4     0       +15.1       0                         0       24,778
route_10           (not kept)    final       +26.6     0       +15.1       0                         0       24,908
route_11           0633d72       final       +28.3     0       +15.0       0                         0       24,846
route_12           (not kept)    final       +42.2     0       +15.1       0                         0       24,813
signoff_6          0633d72       sign-off    +64.9     0       +15.0       0                         0       24,846
signoff_1g2_4      0633d72       sign-off    +28.7     0       +15.0       0                         0       24,846
ir_phases_6        0633d72       IR drop     -         -       -           -                         -       -
ir_phases_1g2_4    0633d72       IR drop     -         -       -           -                         -       -
release_4          df8a02c       sign-off    +28.7     0       +15.0       0                         0       24,846
spare_reach        1f1aa50       study       -         -       -           -                         -       24,846
eco_bench          3a10e90       function    -         -       -           -                         -       -
eco_1              (not kept)    change      +64.9     0       +15.0       0                         -       24,846
eco_2              e1080fb       change      -38.6     -38.6   -           0                         -       24,846
eco_3              ad3f37b       change      +28.7     0       +14.9       0                         0       24,846
signoff_eco_1      ad3f37b       sign-off    +64.9     0       +14.9       0                         0       24,846
signoff_eco_1g2_1  ad3f37b       sign-off    +28.7     0       +14.9       0                         0       24,846
ir_phases_eco      ab0f5bc       IR drop     -         -       -           -                         -       -
release_5          ab0f5bc       sign-off    +28.7     0       +14.9       0                         0       24,846
drc_seeds_eco      ab0f5bc       DRC         -         -       -           -                         0       -
tree_2             2708c19       study       -         -       -           -                         -       -
route_13           6f9d574       final       +28.2     0       +15.0       0                         0       24,831
route_14           95def8e       final       +65.4     0       +15.0       0                         0       24,830
signoff_7          95def8e       sign-off    +105.4    0       +15.0       0                         0       24,830
signoff_1g2_5      95def8e       sign-off    +69.1     0       +15.0       0                         0       24,830
ir_phases_7        95def8e       IR drop     -         -       -           -                         -       -
ir_phases_1g2_5    95def8e       IR drop     -         -       -           -                         -       -
release_6          9f1b8c0       sign-off    +69.1     0       +15.0       0                         0       24,830
route_15           0e44b98       final       +43.0     0       +15.0       0                         0       25,307
port_faults        327c9d3       bench       -         -       -           -                         -       -
signoff_8          0e44b98       sign-off    +80.2     0       +14.6       0                         0       25,307
signoff_1g2_6      0e44b98       sign-off    +43.9     0       +14.6       0                         0       25,307
ir_phases_8        0e44b98       IR drop     -         -       -           -                         -       -
ir_phases_1g2_6    0e44b98       IR drop     -         -       -           -                         -       -
release_7          a79e27d       sign-off    +43.9     0       +14.6       0                         0       25,307
route_16           3d4787c       final       +29.8     0       +15.1       0                         0       25,405
signoff_9          c672917       sign-off    +67.2     0       +15.1       0                         0       25,405
signoff_1g2_7      c672917       sign-off    +31.0     0       +15.1       0                         0       25,405
ir_phases_9        c672917       IR drop     -         -       -           -                         -       -
ir_phases_1g2_7    c672917       IR drop     -         -       -           -                         -       -
release_8          fd355d6       sign-off    +31.0     0       +15.1       0                         0       25,405
port_faults_2      327937f       bench       -         -       -           -                         -       -
release_9          c0daa85       sign-off    +31.0     0       +15.1       0                         0       25,405
release_10         5e2520c       sign-off    +31.0     0       +15.1       0                         0       25,405
=================  ============  ==========  ========  ======  ==========  ========================  ======  ==========

Hold before the clock tree is with ideal clocks; from the clock tree on it
is the worst of SS and FF in both modes. Area is the flow's design area
report, as above. Run route_1 stopped at extraction, so its DRC count is
the router's. ``signoff.csv`` holds the figures that runs signoff_6
(``platte_agu``) and signoff_1g2_4 (``platte_agu_1g2``) recorded. Runs
route_10 and route_12 were built from the working tree of the commit that
their records name, and their changes were not kept.
Run signoff_4 is timed at 869.565 ps, the 1.15 GHz grade. Runs route_5
and route_6 were built from the working tree before commit c02de8d, with
part of its changes, as their records say. Run spare_reach measured the
layout and power set-up of run signoff_6 and built nothing. Runs eco_1 to
eco_3 are the metal-only change of Release 1.4 on Release 1.3's layout,
whose area they keep; eco_1 and eco_2 were judged by ``--only`` runs of the
1.15 GHz configuration, so their slacks are at 869.565 ps. Run eco_bench
covers the patched bench's and the mutant runs, which built no layout.
``signoff.csv`` also holds the figures that runs signoff_eco_1
(``platte_agu_eco``) and signoff_eco_1g2_1 (``platte_agu_eco_1g2``)
recorded. From Release 1.5 on, its ``platte_agu`` and ``platte_agu_1g2``
rows are those of runs signoff_7 and signoff_1g2_5, which replaced those of
runs signoff_6 and signoff_1g2_4. Run tree_2 built tree stages alone, each
with one setting changed, and its row names the commit of its record. Run route_13's row is its fourth attempt,
whose layout the first sign-off of Release 1.5 judged; its setup is the
flow's at 833.333 ps. Run signoff_7's slack is at 869.565 ps. From Release
1.6 on, the ``platte_agu`` and ``platte_agu_1g2`` rows of ``signoff.csv``
are those of runs signoff_8 and signoff_1g2_6. Run route_15's row is its
layout D, the one signed off, with the flow's setup at 833.333 ps; its
record gives the three layouts before it. Run signoff_8's slack is at
869.565 ps, and the hold of runs signoff_8 and signoff_1g2_6 is the
sign-off's. Run port_faults built no layout; its commit is that of the
bench it ran. From Release 1.7 on, the ``platte_agu`` and
``platte_agu_1g2`` rows of ``signoff.csv`` are those of runs signoff_9 and
signoff_1g2_7. Run route_16's row is its layout B, with the flow's setup
at 833.333 ps; the build of commit c672917 gave the same DEF. Run
signoff_9's slack is at 869.565 ps. Run port_faults_2 built no layout; its
commit is that of the bench of its parts 5 to 8, and its record names the
bench of parts 3 and 4.
