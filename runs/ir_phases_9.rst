==============================================================
 Runs ir_phases_9 and ir_phases_1g2_7: IR drop of Release 1.7
==============================================================

The static drop of both grades was run at each of the four bump phases on
the layout of commit c672917, in the working build of a checkout under
``/work`` whose final DEF and netlist equal those of the record runs
signoff_9 and signoff_1g2_7 byte for byte (``make -j4 ir-phases-all``,
which runs ``signoff run signoff/platte_agu.toml --only power,ir -D
bump_phase=PHASE`` for each phase, four at a time, and then the same under
``signoff/platte_agu_1g2.toml``; 10 and 13 minutes). The record run
signoff_9 ran beside them in another checkout. The virus workload gave
62.246 mW at 869.565 ps and 64.914 mW at 833.333 ps.

=========  ======================  ======================  =========
1.15 GHz   VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.122% (7.85 mV)        1.444% (10.1 mV)        PASS
x25_y0     1.300% (9.10 mV)        1.255% (8.78 mV)        PASS
x0_y25     1.250% (8.75 mV)        1.384% (9.69 mV)        PASS
x25_y25    1.279% (8.95 mV)        1.294% (9.05 mV)        PASS
=========  ======================  ======================  =========

=========  ======================  ======================  =========
1.2 GHz    VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.166% (8.16 mV)        1.501% (10.5 mV)        PASS
x25_y0     1.351% (9.45 mV)        1.304% (9.13 mV)        PASS
x0_y25     1.301% (9.11 mV)        1.439% (10.1 mV)        PASS
x25_y25    1.330% (9.31 mV)        1.345% (9.41 mV)        PASS
=========  ======================  ======================  =========

The limit is 2.4% at the virus power. The worst phase is x0_y0 on VSS at
both grades, again at the root buffer of a gated branch in the north
band::

    drop/VSS 1.4437 % (at most 2.4), 10.1 mV at clkbuf_0__13988_ (137.214, 158.76)
    drop/VSS 1.5007 % (at most 2.4), 10.5 mV at clkbuf_0__13988_ (137.214, 158.76)

Against Release 1.6 (runs ir_phases_8 and ir_phases_1g2_6: 1.411% and
1.467%) the worst drop rose by 0.033 and 0.034 points, with 0.032 and
0.033 mW more virus power, on a layout placed anew. The cause of the rise
was not studied. The figures are estimates, because the SRAMs' power is
the specification's estimate and their views are typical only. ``make
ir-map-all`` drew the drop maps from these phases, and ``doc/ir_map.png``
is the 1.2 GHz grade's.
