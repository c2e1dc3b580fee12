==================================================
Run eco_2: cut-back wires and a buffer on the flop
==================================================

From commit e1080fb and its working tree (not kept). Nets that only lost pins
kept their wires, cut back on M1 to M6, and the other changed nets were routed
on M2 to M5. Groups with fewer than 50 cells around them were left out after
the first tries put six spares into group 02, in an empty channel at the
core's bottom edge, where the router left shorts on M2. Held nets that a
violation named were routed again in a second run. A ``--only`` run of the
1.15 GHz configuration (out folder eco_probe2) gave these lines.

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       12 of 12 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.038643 ns (at least 0), u_register_bridge.access_addr[3]$_DFF_P_/QN
            to spare_g17_flop0/D; 1 of 25187 endpoints miss
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed

The frozen layers and the slew now passed. The write decode of
``WINDOW_CONTROL`` missed setup: with at most four spares a group and one
NOR2 in each group, its eight gates lay in groups 16, 17, 18 and 19 and the
path ran 60 um out and back. The existing inverter of a[3] also drove two
new loads 40 um apart and took 130 ps.

The next run builds the AND2s of the decode from AO21s and AO22s, takes the
flop's next state as an AND with the core reset, allows eight spares a group,
and reads a[3] and a[2] from the register bridge's own outputs. That keeps
the decode in groups 16 and 17.
