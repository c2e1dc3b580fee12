=====================================================
Run signoff_4: the 1.15 GHz grade at commit e807f72
=====================================================

A clean checkout of commit e807f72, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` under the 1.15 GHz configuration
(``signoff/platte_agu.toml``). That rebuilt every stage from synthesis to
GDS with the flow of run route_4, driven by the 1.2 GHz constraints, ran the
skew script, the whole sign-off (bump phase x0_y0, 36 minutes) and the
project's own checks on the final netlist. The final DEF and netlist equal,
byte for byte, those of run route_4. The verdict::

    SIGNOFF PASS platte_agu: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

A first run of the same configuration on that layout in the working tree
had passed every item but ``record``, whose figures still held Release
1.0's (setup +21.5 ps). An earlier try of this clean run was stopped by the
machine running out of memory while a second whole sign-off ran beside it,
so the whole sign-offs of the two grades now run one at a time.

The main figures are below, with those of run signoff_3 (Release 1.0).
Slacks are the worst over both modes unless the row names one.

===========================  ===========================  ===========================  ==========================
Figure                       signoff_3                    signoff_4                    Limit
===========================  ===========================  ===========================  ==========================
Setup slack, SS              +21.5 ps                     +65.1 ps                     0
Hold slack, FF               +13.5 ps                     +14.1 ps (both modes)        0 (+12 ps asked of the ECO)
Hold slack, SS               +31.0 func, +23.8 shift      +23.7 ps (both modes)        0
Clock skew                   42.7 ps                      70.1 ps                      80 ps (specification)
Port register skew           21.6 ps                      40.7 ps                      43.5 ps (5% of the period)
Clock slew at TT             37.6 ps                      40.2 ps                      60 ps
IR drop, VSS / VDD           1.544% / 1.225%              1.468% / 1.194%              2.4%
Power, virus workload        62.4 mW (SRAMs 42.2 mW)      62.6 mW (SRAMs 42.2 mW)      -
Synthesized cells            37,704                       38,252                       -
Placed cells                 51,063                       53,047                       100,000 (ceiling)
Cell area                    8,046.2 um2                  8,196.6 um2                  -
Utilization                  54.5%                        54.8%                        -
Die area                     45,854.6 um2                 45,854.6 um2                 45,855 um2 (goal)
Router violations, DRC       0, 0                         0, 0                         0
Mutants caught               29 of 30, 20 of 20           29 of 30, 20 of 20           26 of 30, 14 of 20
Line and branch coverage     100%, 99.5%                  100%, 99.5%                  90%
===========================  ===========================  ===========================  ==========================

The worst paths::

    setup/func/SS 0.065127 ns, u_step_walker.slot_place[0][0]$_DFF_P_/QN
        to u_step_walker.slot_value[0][10]$_DFFE_PP_/D
    hold/func/FF  0.014089 ns, u_conflict_unit.step_ready$_DFF_P_/QN
        to u_conflict_unit.step_done$_DFF_P_/SI
    port_skew/func/SS/core_clk 0.040721 ns (at most 0.043478),
        u_crossbar.act_last_q$_DFF_P_/CLK at 0.2876, mean 0.2469
    drop/VSS 1.468 % (at most 2.4), 10.3 mV at clkbuf_leaf_10__13189_ (132.084, 159.84)

The item ``gatesim`` ran the twelve runs of the bench on the final routed
netlist from three random starts and from all ones, so the memory test of
all twelve macros (run ``bist``) passed on it. The project's scan shift
simulation passed through all 16 chains of the same netlist, and the reset
check, the SLVT share (2.4% of 53,047 cells) and the skew script (71.7 ps
with the SRAM clock pins at SS, every SRAM clock 5.1 to 27.2 ps ahead of the
register mean, 1.0 to 24.1 ps at FF) passed as well.

Skew rose by 27.4 ps against Release 1.0. The latest registers hang below
``clkbuf_1_0_0_clk``, a ``BUFx4f`` next to the root, whose branch takes
79.7 ps to the next tree cell at SS on the routed parasitics. The tree
builder had put the registers 56.1 ps apart by its own timing; routing
added the rest. The port register skew follows from the same branch (the
crossbar's ``act_last`` register at 40.7 ps after the mean).

What the command judged and what it did not:

* The DRC deck ran on 96 of the die's 476 windows and found no marker in
  the rules it judges. It counted 69,281 markers in 15 rules that stock
  blocks break too and did not judge them. Run drc_seeds covers three more
  draws.
* LVS on ASAP7 traced metal and vias to the cells' pins without extracting
  devices, and took the macros as their LEF pins.
* The equivalence of the final netlist with the RTL rests on random cycles
  for 6 of 38,151 compare points (the descriptor queue's ``row_lines``),
  with ``scan_en`` at 0.
* Paths that touch the macros, power and IR drop are estimates, since the
  macros' timing views are typical only and their power is the
  specification's estimate.
