=====================================================
Run ir_phases_1g2_3: IR drop of the 1.2 GHz grade
=====================================================

The static drop of the 1.2 GHz grade was run at each of the four bump
phases on the layout of run route_8, in the same clean checkout of commit
274c02b as run ir_phases_5 (``make -j2 ir-phases
SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml``). The virus workload at
833.333 ps gave 64.7 mW, of which 44.1 mW are the twelve SRAMs.

=========  ======================  ======================  =========
Phase      VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.219% (8.54 mV)        1.449% (10.1 mV)        PASS
x25_y0     1.367% (9.57 mV)        1.377% (9.64 mV)        PASS
x0_y25     1.227% (8.59 mV)        1.405% (9.84 mV)        PASS
x25_y25    1.348% (9.43 mV)        1.332% (9.32 mV)        PASS
=========  ======================  ======================  =========

The worst phase is again x0_y0 on VSS, at the same clock buffer as at
1.15 GHz::

    drop/VSS 1.4494 % (at most 2.4), 10.1 mV at clkbuf_0__13194_ (133.92, 159.84)

Against run ir_phases_1g2 (Release 1.1, 1.526%) the worst drop fell by
0.077 points. ``make handoff`` draws the map of this phase, which is
``doc/ir_map.png``.
