=====================================================
Run ir_phases_eco: IR drop of Release 1.4
=====================================================

The static drop of both grades was run at each of the four bump phases on
the changed layout of run eco_3, in a clean checkout of commit ab0f5bc
(``make -j2 ir-phases-all``, which runs ``signoff run
signoff/platte_agu_eco.toml --only power,ir -D bump_phase=PHASE`` for each
phase, and then the same under ``signoff/platte_agu_eco_1g2.toml``), beside
the release runs of run release_5. The virus workload gave 62.489 mW at
869.565 ps and 65.167 mW at 833.333 ps.

=========  ======================  ======================  =========
1.15 GHz   VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.176% (8.23 mV)        1.397% (9.78 mV)        PASS
x25_y0     1.271% (8.90 mV)        1.285% (8.99 mV)        PASS
x0_y25     1.186% (8.30 mV)        1.299% (9.09 mV)        PASS
x25_y25    1.268% (8.88 mV)        1.251% (8.76 mV)        PASS
=========  ======================  ======================  =========

=========  ======================  ======================  =========
1.2 GHz    VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.222% (8.56 mV)        1.452% (10.2 mV)        PASS
x25_y0     1.321% (9.25 mV)        1.335% (9.35 mV)        PASS
x0_y25     1.232% (8.63 mV)        1.350% (9.45 mV)        PASS
x25_y25    1.318% (9.23 mV)        1.301% (9.10 mV)        PASS
=========  ======================  ======================  =========

The limit is 2.4% at the virus power. The worst phase is x0_y0 on VSS at
both grades, at the same leaf clock buffer as in Release 1.3::

    drop/VSS 1.3969 % (at most 2.4), 9.78 mV at clkbuf_leaf_2__13191_ (137.754, 157.14)
    drop/VSS 1.452 % (at most 2.4), 10.2 mV at clkbuf_leaf_2__13191_ (137.754, 157.14)

Every figure equals that of runs ir_phases_6 and ir_phases_1g2_4 (Release
1.3) to the third decimal: the change adds no cell, and its 18 spares and
new wires move the virus power by 0.001 mW. The change routes signal nets
alone, and V6 to M9, which carry the upper straps, are unchanged (the
``frozen`` item of run release_5). The figures are
estimates, because the SRAMs' power is the specification's estimate and
their views are typical only.
