=====================================================
Run ir_phases_6: IR drop of the 1.15 GHz grade
=====================================================

The static drop of the 1.15 GHz grade was run at each of the four bump
phases on the layout of run route_11, in a clean checkout of commit 0633d72
(``make -j2 ir-phases``, which runs ``signoff run signoff/platte_agu.toml
--only power,ir -D bump_phase=PHASE`` for each phase). The virus workload at
869.565 ps gave 62.5 mW, of which 42.2 mW are the twelve SRAMs.

=========  ======================  ======================  =========
Phase      VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.176% (8.23 mV)        1.397% (9.78 mV)        PASS
x25_y0     1.271% (8.90 mV)        1.285% (8.99 mV)        PASS
x0_y25     1.186% (8.30 mV)        1.299% (9.09 mV)        PASS
x25_y25    1.268% (8.88 mV)        1.251% (8.76 mV)        PASS
=========  ======================  ======================  =========

The limit is 2.4% at the virus power. The worst phase is still x0_y0 on
VSS, at a leaf clock buffer in the north band::

    drop/VSS 1.3969 % (at most 2.4), 9.78 mV at clkbuf_leaf_2__13191_ (137.754, 157.14)

Against run ir_phases_5 (Release 1.2, 1.395%) the worst drop rose by 0.002
points with 0.5 mW more power. The figures are estimates, because the
SRAMs' power is the specification's estimate and their views are typical
only.
