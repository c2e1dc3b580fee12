==============================================================
 Runs ir_phases_7 and ir_phases_1g2_5: IR drop of Release 1.5
==============================================================

The static drop of both grades was run at each of the four bump phases on
the layout of commit 95def8e, in the working checkout, whose final DEF and
netlist equal those of run signoff_7's clean checkout byte for byte (``make
-j2 ir-phases-all``, which runs ``signoff run signoff/platte_agu.toml
--only power,ir -D bump_phase=PHASE`` for each phase, two at a time, and
then the same under ``signoff/platte_agu_1g2.toml``), beside the record
runs signoff_7 and signoff_1g2_5. The virus workload gave 62.327 mW at
869.565 ps and 64.998 mW at 833.333 ps.

=========  ======================  ======================  =========
1.15 GHz   VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.166% (8.16 mV)        1.400% (9.80 mV)        PASS
x25_y0     1.268% (8.88 mV)        1.260% (8.82 mV)        PASS
x0_y25     1.161% (8.12 mV)        1.318% (9.23 mV)        PASS
x25_y25    1.279% (8.95 mV)        1.241% (8.68 mV)        PASS
=========  ======================  ======================  =========

=========  ======================  ======================  =========
1.2 GHz    VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.212% (8.48 mV)        1.455% (10.2 mV)        PASS
x25_y0     1.318% (9.23 mV)        1.309% (9.16 mV)        PASS
x0_y25     1.206% (8.44 mV)        1.370% (9.59 mV)        PASS
x25_y25    1.329% (9.30 mV)        1.289% (9.03 mV)        PASS
=========  ======================  ======================  =========

The limit is 2.4% at the virus power. The worst phase is x0_y0 on VSS at
both grades, at a root buffer of a gated branch in the north band::

    drop/VSS 1.3999 % (at most 2.4), 9.8 mV at clkbuf_0__13193_ (137.754, 159.84)
    drop/VSS 1.455 % (at most 2.4), 10.2 mV at clkbuf_0__13193_ (137.754, 159.84)

Against Release 1.4 (run ir_phases_eco: 1.397% and 1.452%) the worst drop
rose by 0.003 points at each grade with 0.16 mW less virus power at 1.15
GHz and 0.17 mW less at 1.2 GHz; the worst instance moved from a leaf
buffer to the root buffer beside it. The figures are estimates, because the
SRAMs' power is the specification's estimate and their views are typical
only.
