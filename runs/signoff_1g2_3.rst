=====================================================
Run signoff_1g2_3: Release 1.2 at 1.2 GHz
=====================================================

This run is the 1.2 GHz half of the pair recorded in run signoff_5: the
same clean checkout of commit 274c02b ran ``make signoff
SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml SIGNOFF_FLAGS=--record`` on the
build of run signoff_5, after it. The verdict::

    SIGNOFF PASS platte_agu_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +29.9 ps at SS in ``func`` at 833.333 ps, hold +15.0 ps at FF and
+19.2 ps at SS in both modes, 64.7 mW under the virus load (44.1 mW of
SRAMs), a VSS drop of 1.449% at bump phase x0_y0 and port register skew
6.9 ps at SS, 41.7 ps allowed. Run signoff_5 gives the comparison with
Release 1.1 and the worst paths.
