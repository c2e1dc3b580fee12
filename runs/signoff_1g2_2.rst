=======================================================
Run signoff_1g2_2: the 1.2 GHz grade at commit 98b4687
=======================================================

A clean checkout of commit 98b4687, with an empty build folder, ran ``make
signoff SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml SIGNOFF_FLAGS=--record``.
Against run signoff_1g2_1 the only change is the SRAM power addition of the
grade's configuration, 0.21 mW in place of 0.20 mW. The rebuild gave the
layout of runs route_4 and signoff_4 byte for byte, and the whole sign-off
took 38 minutes. The verdict::

    SIGNOFF PASS platte_agu_1g2: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures are below, with those of run signoff_4, the 1.15 GHz grade
on the same layout. Slacks are the worst over both modes unless the row
names one.

===========================  ===========================  ===========================  ==========================
Figure                       signoff_4, 1.15 GHz          signoff_1g2_2, 1.2 GHz       Limit
===========================  ===========================  ===========================  ==========================
Period of ``core_clk``       869.565 ps                   833.333 ps                   -
Setup slack, SS              +65.1 ps                     +28.9 ps                     0
Hold slack, FF               +14.1 ps (both modes)        +14.1 ps (both modes)        0 (+12 ps asked of the ECO)
Hold slack, SS               +23.7 ps (both modes)        +23.7 ps (both modes)        0
Clock skew                   70.1 ps                      70.1 ps                      80 ps (specification)
Port register skew           40.7 ps                      40.7 ps                      5% of the period: 43.5 ps,
                                                                                       41.7 ps
Clock slew at TT             40.2 ps                      40.2 ps                      60 ps
IR drop, VSS / VDD           1.468% / 1.194%              1.526% / 1.241%              2.4%
Power, virus workload        62.6 mW (SRAMs 42.2 mW)      65.3 mW (SRAMs 44.1 mW)      -
Placed cells                 53,047                       53,047                       100,000 (ceiling)
Router violations, DRC       0, 0                         0, 0                         0
Mutants caught               29 of 30, 20 of 20           29 of 30, 20 of 20           26 of 30, 14 of 20
Line and branch coverage     100%, 99.5%                  100%, 99.5%                  90%
===========================  ===========================  ===========================  ==========================

The worst paths at the grade::

    setup/func/SS 0.028895 ns, u_step_walker.slot_place[0][0]$_DFF_P_/QN
        to u_step_walker.slot_value[0][10]$_DFFE_PP_/D
    hold/func/FF  0.014089 ns, u_conflict_unit.step_ready$_DFF_P_/QN
        to u_conflict_unit.step_done$_DFF_P_/SI
    port_skew/func/SS/core_clk 0.040721 ns (at most 0.041667),
        u_crossbar.act_last_q$_DFF_P_/CLK at 0.2876, mean 0.2469
    drop/VSS 1.5257 % (at most 2.4), 10.7 mV at clkbuf_leaf_10__13189_ (132.084, 159.84)

The worst setup path is the one that led at 1.15 GHz, and it still starts
behind the late ``slot_place`` clock gate (run route_4). Setup at
833.333 ps is 36.2 ps less than at 869.565 ps, the difference of the
periods, as the port budgets are the same in ps. The port register skew
passes the grade's tighter limit by 0.9 ps.

The bench ran at 0.833333 ns and gave the same cycle counts as at
0.869565 ns, conv3x3 at 64.0 vectors per 64 cycles included. The item
``gatesim`` ran the twelve runs, ``bist`` among them, on the final netlist
from four starts at that period. The project's scan shift, reset and SLVT
checks and the skew script passed on the same netlist as in run signoff_4.
Every SRAM counts at least 3.65 mW in the power: the Liberty gave each
3.448 to 3.471 mW and the configuration adds 0.21 mW.

What the command judged and what it did not is as in run signoff_4: 96 of
476 DRC windows in a draw (run drc_seeds covers three more), LVS by metal
tracing, six compare points of the equivalence on random cycles, and
estimates wherever a path or the power touches the macros.
