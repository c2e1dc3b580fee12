=====================================================
Run ir_phases_5: IR drop of the 1.15 GHz grade
=====================================================

The static drop of the 1.15 GHz grade was run at each of the four bump
phases on the layout of run route_8, in a clean checkout of commit 274c02b
(``make -j2 ir-phases``, which runs ``signoff run signoff/platte_agu.toml
--only power,ir -D bump_phase=PHASE`` for each phase). The virus workload at
869.565 ps gave 62.0 mW, of which 42.2 mW are the twelve SRAMs.

=========  ======================  ======================  =========
Phase      VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.173% (8.21 mV)        1.395% (9.76 mV)        PASS
x25_y0     1.315% (9.21 mV)        1.325% (9.28 mV)        PASS
x0_y25     1.181% (8.27 mV)        1.352% (9.46 mV)        PASS
x25_y25    1.297% (9.08 mV)        1.281% (8.97 mV)        PASS
=========  ======================  ======================  =========

The limit is 2.4% at the virus power. The worst phase is x0_y0 on VSS, at
a clock buffer behind a gate in the north band::

    drop/VSS 1.3946 % (at most 2.4), 9.76 mV at clkbuf_0__13194_ (133.92, 159.84)

Against run ir_phases_4 (Release 1.1, 1.468%) the worst drop fell by
0.073 points, with 0.6 mW less power and 5,658 fewer cells. The figures
are estimates, because the SRAMs' power is the specification's estimate
and their views are typical only.
