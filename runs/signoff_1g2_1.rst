=======================================================
Run signoff_1g2_1: first sign-off of the 1.2 GHz grade
=======================================================

A clean checkout of commit e807f72, with an empty build folder, ran ``make
signoff SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml SIGNOFF_FLAGS=--record``.
That rebuilt the layout of run route_4 byte for byte, ran the skew script,
the whole sign-off of the 1.2 GHz grade (38 minutes) and the project's own
checks. The verdict::

    SIGNOFF PASS platte_agu_1g2: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Setup at 833.333 ps came out at +28.9 ps at SS, 4.3 ps better than the
flow's own reading. The port register skew of 40.7 ps passed the grade's
limit of 41.7 ps, 5% of the period. Every other timing figure equals that of
run signoff_4 on the same layout.

The run decided one change. Its virus workload gave 65.2 mW, and the SRAM
instances' Liberty power ranged from 3.4478 mW (activation bank 3) to
3.4711 mW. With the configuration's 0.20 mW, which scaling the 1.15 GHz run
had suggested, bank 3 counted 3.6478 mW, 0.002 mW short of the 3.65 mW that
each SRAM must count at 1.2 GHz. The addition was raised to 0.21 mW at
commit 98b4687, and run signoff_1g2_2 signed the grade off again with it.
Its IR drop, 1.525% at x0_y0 on VSS, was within 0.001 points of that run's.
