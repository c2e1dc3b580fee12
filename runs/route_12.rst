==================================================
Run route_12: spare flip-flops on the reg_clk tree
==================================================

The spare flops of run route_11 drew clock power at the core clock's rate.
This run, from the working tree of commit 0633d72 with the spare flops' clock
port set to ``reg_clk`` and never committed, clocked them from the register
port's 200 MHz tree instead. Their chains then pass to ``core_clk`` through a
lockup latch, seven in all. The reg_clk tree grew from 54 to 176 sinks over
the whole block, with two delay cells at its root to meet the core mean.

=================================  ==================  ==================
Figure                             route_11 (core)     route_12 (reg_clk)
=================================  ==================  ==================
Core tree latency, SS              229.2-248.3 ps      251.7-268.0 ps
reg_clk tree latency, SS           63.9-69.4 ps        200.5-210.3 ps
Lockup latches                     3                   7
Design cells, spares apart         48,166 (+1.64%)     47,784 (+0.83%)
Setup, final (flow), 833.333 ps    +28.3 ps            +42.2 ps
Hold, final (flow)                 +15.0 ps            +15.1 ps
With SRAM pins, SS / FF            37.8 / 48.4 ps      27.9 / 41.7 ps
Spare flops' own power             169.6 uW            29.5 uW
Tree cells' power                  3,754.2 uW          3,809.3 uW
Virus power, 1.15 GHz              62.488 mW           62.308 mW
Clock group, 1.15 GHz              4.786 mW            4.839 mW
=================================  ==================  ==================

Power is a ``--only power`` sign-off run of the 1.15 GHz configuration on a
copy of each layout, with ``make clock-power`` on it. The spare flops' own
clock power fell by a factor of 5.7, as the clock rates do, but the core tree
came out 23 ps later at the tree stage and drew 55 uW more, so the clock group
rose. Across the three layouts with spares the tree's cells drew 3,635,
3,754 and 3,809 uW for the same clock and nearly the same sinks. The tree
builder's answer to a small change of the placement moves the clock group by
more than the 44 uW of room under Release 1.1's figure.

The trial was not signed off, and its layout was not kept. Release 1.3 stays
with the layout of run route_11, and the clock group stands as a listed miss
after three attempts: the spare gates (route_9, 4.641 mW, which the
constraint check fails), the core tree (route_11, 4.786 mW) and reg_clk
(this run, 4.839 mW).
