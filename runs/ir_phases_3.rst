=====================================================
Run ir_phases_3: IR drop at the four bump phases
=====================================================

The static drop was run again at each of the four bump phases (``make -j2
ir-map``, which runs ``signoff run --only power,ir -D bump_phase=PHASE``
for each phase and draws the map of the worst), on the layout of run
signoff_3 in the same clean checkout of commit 209154b. The virus workload
gave 62.4 mW, of which 42.2 mW are the twelve SRAMs.

=========  ======================  ======================  =========
Phase      VDD drop                VSS drop                Verdict
=========  ======================  ======================  =========
x0_y0      1.225% (8.58 mV)        1.544% (10.8 mV)        PASS
x25_y0     1.408% (9.86 mV)        1.302% (9.11 mV)        PASS
x0_y25     1.281% (8.97 mV)        1.480% (10.4 mV)        PASS
x25_y25    1.391% (9.74 mV)        1.401% (9.81 mV)        PASS
=========  ======================  ======================  =========

The limit is 2.4% at the virus power, the specification's 3% at 1.25 times
that power. The worst phase is still x0_y0 on VSS, at the clock gate of
crossbar lane 0. Against run ir_phases the worst drop rose from 1.525% to
1.544%, as the 2,204 hold buffers of the routed ECO (run route_3) draw
their share of the current::

    drop/VSS pass 1.5437 % (at most 2.4), 10.8 mV at
        u_crossbar.g_lane[0].u_lane_gate.u_cell (133.758, 157.68)

``doc/ir_map.png`` is a copy of the map that ``make ir-map`` drew at that
phase (1 um bins, blue at no drop to red at the limit, the macro row
black). The figures are estimates, because the SRAMs' power is the
specification's estimate and their views are typical only.
