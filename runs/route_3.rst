=================================================
Run route_3: routed hold repaired to 10 ps
=================================================

Run signoff_2 passed with +4.9 ps of hold at FF, while the flow's own
report of the same layout read +9.5 ps. This run found the causes on that
layout, rebuilt with ``make views`` at commit e429dc7, whose sign-off
timing again read +20.9 and +4.9 ps. It then changed the routed stages and
rebuilt them from the clock tree on (six threads, ``make views``, at the
commit that added this record).

Causes
======

The worst path runs from the fill-data register ``bank_wdata[511]`` of the
conflict unit to ``wd_in[127]`` of activation bank 7. The table below gives
its parts at FF on the placement estimate after the clock tree and on the
routed layout as the sign-off command extracted it (run with ``--only
timing``, folder ``build/signoff_timing_a``).

====================================  =========  ========  ======
Part of the hold path at FF           Estimate   Routed    Change
====================================  =========  ========  ======
Launch clock at the register (ps)     125.4      115.8     -9.6
Register to ``wd_in[127]`` (ps)       101.7      95.6      -6.1
Capture clock at bank 7's ``clk``     144.8      151.5     +6.7
Slack (ps)                            27.2       4.9       -22.3
====================================  =========  ========  ======

* The fill-data registers sit behind the fill clock gate. That branch came
  out 9.6 ps faster routed than estimated, about 25 ps ahead of the register
  mean.
* Bank 7's clock stub came out 6.7 ps later. Its buffer had been retuned
  from ``BUFx4f_ASAP7_75t_L`` to the slower ``_R`` at global routing, and
  after routing the pin stood 1.6 ps behind the window's late edge (2 ps
  ahead of the mean). The ECO started only on a clock behind the mean, so
  it left the pin there.
* The flow's extraction did not correlate with the sign-off's. Loaded with
  the sign-off's parasitics, the flow's timer read +20.76 ps setup and
  +4.98 ps hold, against the sign-off's +20.95 and +4.92. With its own
  extraction it read +13.8 and +9.5. On the 411 hold endpoints under 30 ps
  that both list, the flow read from 2.0 ps worse to 5.5 ps better, 0.7 ps
  better at the median, and the largest gaps were on long wires (wd_in of
  banks 1 and 7, scan inputs of the bank read registers). The net of
  ``rebuffer5826`` carried 18.13 fF in the flow's file and 17.46 fF in the
  sign-off's, and the flow's extraction gave the vias no resistance.
* The ECO repaired hold only below 0 ps, and then only to 5 ps.

Fixes
=====

* Routed parasitics now come from OpenROAD's extractor with the kit's rules
  and the kit's via resistances (``flow/extract.tcl``), run on the DEF of
  the detailed route and of the ECO.
* The ECO retunes every SRAM clock that has left its window on the late
  side, by a cell swap that keeps its wires. A tap move stays reserved for
  a clock behind the register mean.
* The ECO starts when routed hold is under 11 ps in any mode or corner and
  repairs hold to 12 ps, without taking setup under 10 ps.

Results
=======

The table below compares the routed layout before the ECO with the final
one. Slacks are the worst over both modes, from the flow's timing on the
new extraction.

==============================  ==========================  ==========================
Figure                          Before the ECO              Final
==============================  ==========================  ==========================
Setup, SS                       +20.8 ps                    +21.3 ps
Hold, FF                        +4.98 ps, ``bank_wdata``    +13.50 ps, ``slot_place``
                                [511] to bank 7 ``wd_in``   [1][0] to [3][1]
Hold, SS, func                  +26.70 ps                   +31.99 ps
Hold, SS, shift                 +24.82 ps (``rst_n`` to     +25.28 ps (same path)
                                the reset synchronizer)
Design area                     24,814 um2                  24,975 um2
Router violations               0                           0
==============================  ==========================  ==========================

Three SRAM clocks were past the window's late edge and were swapped to
``BUFx6f_ASAP7_75t_R``, which moved them as follows::

    eco: g_act_bank[1].u_bank.u_sram.u_macro/clk  -17.4 -4.9 ps from the mean at SS FF
    eco: g_act_bank[4].u_bank.u_sram.u_macro/clk  -16.8 -4.3 ps from the mean at SS FF
    eco: g_act_bank[7].u_bank.u_sram.u_macro/clk  -17.8 -5.1 ps from the mean at SS FF

The hold repair added 2,204 ``BUFx2_ASAP7_75t_R`` cells
(``build/route/eco_cells.rpt``). 749 stand within 15 um of an activation
bank (from 41 at bank 0 to 156 at bank 1), 11 near filter bank 1, and
1,455 in the logic. By height, 1,853 lie between y = 120 and 169 um, north
of the macro row where the banks' window registers are, and 351 south of it.
Most serve scan-shift hops between neighbouring window registers, whose
routed hold fell from the tree's 10 ps to between 9 and 12 ps. The project's
skew script measured 45.6 ps at SS and 42.3 ps at FF, with every SRAM clock
1.8 to 26.0 ps ahead of the register mean. The final netlist holds 51,063
cells, 2.3% of them SLVT.

Not checked in this run: the whole sign-off and the IR drop, which followed
as run signoff_3 and its IR-drop runs.
