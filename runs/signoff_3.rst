=====================================================
Run signoff_3: whole sign-off at commit 209154b
=====================================================

A clean checkout of commit 209154b, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record``. That rebuilt every stage from synthesis
to GDS with the routed hold repair of run route_3, ran the skew script, the
whole sign-off (bump phase x0_y0, 33 minutes) and the project's own checks
on the final netlist. The final DEF and netlist equal, byte for byte, those
built in the working tree for run route_3. The verdict::

    SIGNOFF PASS platte_agu: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures are below. Slacks are the worst over both modes unless the
row names one.

===========================  ==========================  ===========================
Figure                       Value                       Limit
===========================  ==========================  ===========================
Setup slack, SS              +21.5 ps                    0
Hold slack, FF               +13.5 ps (both modes)       0 (+10 ps asked of the ECO)
Hold slack, SS               +31.0 ps func, +23.8 shift  0
Clock skew                   42.7 ps                     80 ps (specification)
Port register skew           21.6 ps                     43.5 ps (5% of the period)
Clock slew at TT             37.6 ps                     60 ps
IR drop, VSS / VDD           1.544% / 1.225%             2.4%
Power, virus workload        62.4 mW (SRAMs 42.2 mW)     -
Placed cells                 51,063                      100,000 (ceiling)
Utilization                  54.5%                       -
Die area                     45,854.6 um2                45,855 um2 (goal)
Router violations, DRC       0, 0                        0
Mutants caught               29 of 30, 20 of 20          26 of 30, 14 of 20
Line and branch coverage     100%, 99.5%                 90%
===========================  ==========================  ===========================

The worst paths::

    setup/func/SS pass 0.0215 ns, u_descriptor_queue.port[89]$_DFF_P_
        to u_descriptor_queue.row_lines[10]$_DFF_P_
    hold/func/FF  pass 0.0135 ns, u_step_walker.slot_place[1][0]$_DFF_P_
        to u_step_walker.slot_place[3][1]$_DFF_P_
    hold/shift/SS pass 0.0238 ns, rst_n to u_core_reset.first_stage$_DFF_P_
    drop/VSS pass 1.5437 % (at most 2.4), 10.8 mV at
        u_crossbar.g_lane[0].u_lane_gate.u_cell (133.758, 157.68)

The item ``gatesim`` ran all twelve runs of the bench on the final routed
netlist, from three random starts and from all ones, so the memory test of
all twelve macros (run ``bist``) passed on it. The project's scan shift
simulation passed through all 16 chains of the same netlist::

    PASS  gatesim  24 of 24 items passed
        final/test=bist  passes from seed1, seed2, seed3, ones
    PASS  scan-shift  build/route/final.v: 16 chains, 128 bits each after
        856 shift cycles

The reset check, the SLVT share (2.3% of 51,063 cells) and the skew script
(45.6 ps with the SRAM clock pins at SS, every SRAM clock 1.8 to 26.0 ps
ahead of the register mean) passed as well.

What the command judged and what it did not:

* The DRC deck ran on 96 of the die's 476 windows of 10 um, as the command
  does for a die of this size, and found no marker in the rules it judges.
  It counted 67,279 markers in 13 rules that stock blocks break too
  (V7.M8.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2, M1.S.2, LIG.S.4-5,
  V2.M3.AUX.2, M4.S.5, M5.S.5, V0.S.1, GATE.S.1, M4.S.3 and M4.S.4) and did
  not judge them.
* LVS on ASAP7 traced metal and vias to the cells' pins without extracting
  devices, and took the macros as their LEF pins.
* The equivalence of the final netlist with the RTL rests on random cycles
  for 7 of 38,151 compare points (the descriptor queue's ``row_lines``),
  with ``scan_en`` at 0.
* Paths that touch the macros, power and IR drop are estimates, since the
  macros' timing views are typical only and their power is the
  specification's estimate.
