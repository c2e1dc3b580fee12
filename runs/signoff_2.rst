=====================================================
Run signoff_2: whole sign-off passes
=====================================================

The flow was rebuilt from placement with the synchronizer-aware scan
chains and with the ECO started only by a late SRAM clock (commits 0d0a34e
and 6769139), and the whole sign-off was run on it with ``--record``
(commit a2f0a87, bump phase x0_y0, 8 cores, 37 minutes). The verdict::

    SIGNOFF PASS platte_agu: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures are below. Slacks are the worst over both modes.

===========================  ==================  ===========================
Figure                       Value               Limit
===========================  ==================  ===========================
Setup slack, SS              +20.9 ps            0
Hold slack, FF               +4.9 ps             0
Clock skew                   42.0 ps             80 ps (specification)
Port register skew           21.3 ps             43.5 ps (5% of the period)
Clock slew at TT             37.5 ps             60 ps
IR drop, VSS / VDD           1.53% / 1.20%       2.4%
Power, virus workload        62.5 mW             -
Placed cells                 48,859              100,000 (ceiling)
Utilization                  54.1%               -
Router violations, DRC       0, 0                0
Mutants caught               29 of 30, 20 of 20  26 of 30, 14 of 20
Line and branch coverage     100%, 99.5%         90%
===========================  ==================  ===========================

The worst setup path runs inside the descriptor queue's decode
(``port[89]`` to ``row_lines[10]``); the worst hold path is the conflict
unit's fill data register into activation bank 7's write data at FF::

    setup/func/SS pass 0.020948 ns, u_descriptor_queue.port[89]$_DFF_P_/QN
        to u_descriptor_queue.row_lines[10]$_DFF_P_/D
    hold/func/FF  pass 0.004921 ns, u_conflict_unit.bank_wdata[511]$_DFF_P_/QN
        to g_act_bank[7].u_bank.u_sram.u_macro/wd_in[127]
    drop/VSS pass 1.5269 % (at most 2.4), 10.7 mV at
        u_crossbar.g_lane[0].u_lane_gate.u_cell (133.758, 157.68)

The power and IR figures are estimates: the fakeram macros have typical
views only, and each counted 3.31 to 3.34 mW from its Liberty plus 0.22 mW
from ``power.macro_mw``, the value estimated before this run. This run's
instance powers set it to 0.19 mW, the remainder to 3.5 mW of the SRAM
with the least Liberty power, and the IR drop of each bump phase was then
run again (run ir_phases). The DRC deck ran on 96 of the die's 476
windows, and 67,226 markers in 13 rules that stock blocks break too were
not judged. LVS on ASAP7 traces metal to the cells' pins without device
extraction. The SRAM-bound paths are estimates on typical timing views.
