=====================================================
Run ir_phases_4: IR drop of the 1.15 GHz grade
=====================================================

The static drop of the 1.15 GHz grade was run at each of the four bump
phases on the layout of run route_4, in a clean checkout of commit e807f72
(``make -j2 ir-map-all``, whose first half runs ``signoff run
signoff/platte_agu.toml --only power,ir -D bump_phase=PHASE`` for each
phase and draws the map of the worst). The virus workload at 869.565 ps
gave 62.6 mW, of which 42.2 mW are the twelve SRAMs.

=========  ======================  ======================  =========
Phase      VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.194% (8.36 mV)        1.468% (10.3 mV)        PASS
x25_y0     1.377% (9.64 mV)        1.386% (9.70 mV)        PASS
x0_y25     1.230% (8.61 mV)        1.421% (9.95 mV)        PASS
x25_y25    1.357% (9.50 mV)        1.344% (9.41 mV)        PASS
=========  ======================  ======================  =========

The limit is 2.4% at the virus power. The worst phase is x0_y0 on VSS, now
at a leaf buffer behind a clock gate in the north band::

    drop/VSS 1.468 % (at most 2.4), 10.3 mV at clkbuf_leaf_10__13189_ (132.084, 159.84)

Against run ir_phases_3 (Release 1.0, 1.544%) the worst drop fell by
0.076 points. The crossbar lane gate that led there is no longer the worst
instance. The figures are estimates, because the SRAMs' power is the
specification's estimate and their views are typical only.
