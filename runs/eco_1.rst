====================================================
Run eco_1: first layout of the window-disable change
====================================================

The first complete run of the change on Release 1.3's final database
(working tree after commit e1080fb, not kept). The plan took 16 gates and one
flip-flop, with at most three spares a group and groups in the densest logic
left out, and made 75 connections and broke 59 on 44 nets. Every changed net
lost its wires and was routed again on M2 to M4, with every other net held as
special wiring. The route ended with no violation in one call. A ``--only``
run of the 1.15 GHz configuration on this layout (out folder eco_probe1)
gave the lines below.

::

    FAIL  frozen       10 of 12 items passed
            fail layer/V6: 1 changes: net7225 (VIA67 gone from 113.296 24.4)
            fail layer/M7: 1 changes: net7225 (VIA67 gone from 113.296 24.4)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst spare_g20_ao21/A2 0.3916 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed

The reset net ``net7225`` lost one pin, but routing it again took away its
old wires, which climbed to M7. The spare flip-flop's own QN drove the far
loads, 90 um away, and broke the slew limit. Setup and hold equalled
Release 1.3's (+64.9 and +15.0 ps), and ``nets_rerouted`` was 44.

Two fixes went into the next run. Nets that only lose pins keep their wires,
and only the branches that led to the lost pins are cut off
(``eco/prune.py``). A spare buffer beside the flip-flop drives its far loads.

=====================  ====================  ===================
Figure                 Release 1.3           eco_1
=====================  ====================  ===================
Setup, SS func         +64.9 ps              +64.9 ps
Hold, FF               +15.0 ps              +15.0 ps
Slew, worst pin        within 320 ps         391.6 ps
V6 and M7              as built              one via gone
Nets routed again      0                     44
=====================  ====================  ===================
