==================================================
Run route_8: one SRAM clock buffer for each pair
==================================================

Run route_7 met every tree and hold target by the flow's figures, but
its SRAM clock branch cost clock power. Under the virus load of a whole
sign-off run of that layout (1.15 GHz), the branch's 23 cells drew
302.7 uW, against 209.1 uW for the twelve SRAM buffers of Release 1.1,
and the clock group of the power report came to 4.660 mW against Release
1.1's 4.627 mW, although the tree's own buffers drew 58 uW less. Most of
the branch's power was the twelve pin buffers and the six pair heads in
series, each switching at the full clock rate.

This run (commit 274c02b, ``make views``) keeps the branch's shape but
drops a level: each pair of macros that share a channel has one buffer
for both clock pins, sized into the window by pair. The trunk and group
buffers are BUFx6f, and delay stages would be BUFx2. The branch has nine
cells, and none of the stages was needed, since the pair buffers, each
driving two 25 fF pins, are slower than the old pin buffers.

==============================  ================  =================
Figure                          route_7           route_8
==============================  ================  =================
SRAM branch cells               23                9
SRAM pins from mean, SS         -11.6 to -3.6 ps  -4.3 to -1.8 ps
SRAM pins from mean, FF         -11.7 to -9.7 ps  -18.8 to -17.0 ps
Register skew, SS / FF          23.4 / 27.9 ps    24.1 / 27.5 ps
With SRAM pins, SS / FF         23.4 / 27.9 ps    24.1 / 34.2 ps
Port register skew, SS / FF     7.7 / 8.8 ps      6.9 / 8.1 ps
Correlation, SS / FF            6.1 / 4.9 ps      6.2 / 5.8 ps
Hold cells, tree / route / ECO  1,579 / 52 / 488  1,544 / 57 / 453
Hold cells, all                 2,119             2,054
Hold cell area                  154.6 um2         149.9 um2
Setup, final                    +28.1 ps          +29.8 ps
Hold, final                     +14.7 ps          +15.1 ps
Design area                     24,695 um2        24,660 um2
==============================  ================  =================

Skew and correlation are the flow's, on its own extraction, as read by
``make tree-study`` and the skew script. The pair buffers scale less
with the corner than the register tree, so the SRAM pins sit near the
window's late edge at SS and near its early edge at FF, all of them
before the register mean.

A sign-off power run on a copy of this layout (``--only power``, 1.15 GHz
configuration) read 62.0 mW of virus power, and ``make clock-power`` on it
gave a clock group of 4.583 mW, 44 uW under Release 1.1's; the branch's
nine cells drew 234.2 uW. This is the layout of Release 1.2.
