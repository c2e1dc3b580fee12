=====================================================
Run signoff_1: first whole sign-off, stopped
=====================================================

The whole sign-off (``signoff run signoff/platte_agu.toml``) was started
on the layout of run route_2. It was stopped after 20 minutes, because the
routed files it was reading were rebuilt under it by a later make call, so
its remaining items no longer described one layout. By then two checks had
failed, and both were fixed before run signoff_2::

    FAIL  structure    6 of 7 items passed, 76 s
            fail unread_input: 172 unread inputs not listed under [[allow]] ...
    FAIL  crossings    7 of 8 items passed, 210 s
            fail reset/rst_n: reg_rst_n to u_reg_reset.first_stage: stage 1 of 2
            (u_reg_reset.first_stage) must feed one flip-flop of its own clock and
            nothing else, and feeds scan_lockup_2, u_reg_reset.second_stage

The unread inputs are the 143 reserved descriptor bits and the 29 register
write-data bits above the writable fields, which the interface
specification ignores; they are now listed with that reason. The crossing
fault came from the scan chains: ordered by location alone, the register
port's reset synchronizer shifted its first stage into a lockup latch. The
stitcher now moves each synchronizer's first stage directly ahead of its
second stage (commit 0d0a34e), and the crossing check passed on the next
layout.

The checks that had passed by then (lock, size, design, grid, bench,
equivalence, placement, parasitics, electrical, slack, corners, macros,
coverage, LVS, RTL) were run again in signoff_2. Since the layout changed
with the new chains, no figure of this run is kept.
