=====================================================
Run ir_phases_1g2_4: IR drop of the 1.2 GHz grade
=====================================================

The static drop of the 1.2 GHz grade was run at each of the four bump
phases on the layout of run route_11, in the clean checkout of commit
0633d72 (``make -j2 ir-phases SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml``).
The virus workload at 833.333 ps gave 65.2 mW, of which 44.1 mW are the
twelve SRAMs.

=========  ======================  ======================  =========
Phase      VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.222% (8.56 mV)        1.452% (10.2 mV)        PASS
x25_y0     1.321% (9.25 mV)        1.335% (9.35 mV)        PASS
x0_y25     1.232% (8.63 mV)        1.350% (9.45 mV)        PASS
x25_y25    1.318% (9.23 mV)        1.301% (9.10 mV)        PASS
=========  ======================  ======================  =========

The worst phase is x0_y0 on VSS, at the same leaf clock buffer as at
1.15 GHz (run ir_phases_6)::

    drop/VSS 1.452 % (at most 2.4), 10.2 mV at clkbuf_leaf_2__13191_ (137.754, 157.14)

Against run ir_phases_1g2_3 (Release 1.2, 1.449%) the worst drop rose by
0.003 points with 0.5 mW more power. ``make ir-map-all`` drew the drop map
of this phase, which ``doc/ir_map.png`` copies. The figures are estimates,
because the SRAMs' power is the specification's estimate and their views
are typical only.
