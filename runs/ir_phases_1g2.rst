=====================================================
Run ir_phases_1g2: IR drop of the 1.2 GHz grade
=====================================================

The static drop of the 1.2 GHz grade was run at each of the four bump
phases on the layout of run route_4, in a clean checkout of commit 98b4687
(``make -j2 ir-map SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml``). The
virus workload ran at 833.333 ps and gave 65.3 mW, of which 44.1 mW are the
twelve SRAMs: the Liberty gave each 3.448 to 3.471 mW, and the grade's
configuration adds 0.21 mW, so every SRAM counts at least 3.65 mW.

=========  ======================  ======================  =========
Phase      VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.241% (8.68 mV)        1.526% (10.7 mV)        PASS
x25_y0     1.431% (10.0 mV)        1.440% (10.1 mV)        PASS
x0_y25     1.278% (8.95 mV)        1.477% (10.3 mV)        PASS
x25_y25    1.410% (9.87 mV)        1.397% (9.78 mV)        PASS
=========  ======================  ======================  =========

The limit is 2.4% at the virus power. The worst phase and instance are
those of the 1.15 GHz grade (run ir_phases_4), and every drop is about 4%
higher, as the power is::

    drop/VSS 1.5257 % (at most 2.4), 10.7 mV at clkbuf_leaf_10__13189_ (132.084, 159.84)

``doc/ir_map.png`` is a copy of the map that ``make ir-map`` drew at that
phase (1 um bins, blue at no drop to red at the limit, the macro row
black). A first try of this run in the checkout of commit e807f72, with an
addition of 0.20 mW, was stopped when the grade's whole sign-off at that
commit (run signoff_1g2_1) showed activation bank 3 at 3.4478 mW from the
Liberty, 0.002 mW short of 3.65 mW with that addition. The figures are estimates, because the SRAMs' power is the
specification's estimate and their views are typical only.
