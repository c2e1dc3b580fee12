==============================================================
 Runs ir_phases_8 and ir_phases_1g2_6: IR drop of Release 1.6
==============================================================

The static drop of both grades was run at each of the four bump phases on
the layout of commit 0e44b98, in the clean checkout of runs signoff_8 and
signoff_1g2_6 after them (``make -j4 ir-phases-all``, which runs ``signoff
run signoff/platte_agu.toml --only power,ir -D bump_phase=PHASE`` for each
phase, four at a time, and then the same under
``signoff/platte_agu_1g2.toml``; 13 and 12 minutes). CI ran beside the
first grade. The virus workload gave 62.214 mW at 869.565 ps and 64.881 mW
at 833.333 ps, the record runs' figures.

=========  ======================  ======================  =========
1.15 GHz   VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.130% (7.91 mV)        1.411% (9.88 mV)        PASS
x25_y0     1.289% (9.02 mV)        1.280% (8.96 mV)        PASS
x0_y25     1.151% (8.05 mV)        1.354% (9.48 mV)        PASS
x25_y25    1.280% (8.96 mV)        1.260% (8.82 mV)        PASS
=========  ======================  ======================  =========

=========  ======================  ======================  =========
1.2 GHz    VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.175% (8.22 mV)        1.467% (10.3 mV)        PASS
x25_y0     1.340% (9.38 mV)        1.331% (9.32 mV)        PASS
x0_y25     1.196% (8.37 mV)        1.407% (9.85 mV)        PASS
x25_y25    1.330% (9.31 mV)        1.309% (9.16 mV)        PASS
=========  ======================  ======================  =========

The limit is 2.4% at the virus power. The worst phase is x0_y0 on VSS at
both grades, at the root buffer of a gated branch in the north band::

    drop/VSS 1.4111 % (at most 2.4), 9.88 mV at clkbuf_0__13987_ (134.352, 159.3)
    drop/VSS 1.4669 % (at most 2.4), 10.3 mV at clkbuf_0__13987_ (134.352, 159.3)

Against Release 1.5 (run ir_phases_7: 1.400% and 1.455%) the worst drop
rose by 0.011 and 0.012 points with 0.11 mW less virus power at each grade,
on a layout placed anew; the worst instance is again a root buffer of a
gated branch in the north band. The cause of the rise was not studied. ``make ir-map-all`` drew the drop maps from these phases, and
``doc/ir_map.png`` is the 1.2 GHz grade's. The figures are estimates,
because the SRAMs' power is the specification's estimate and their views
are typical only.
