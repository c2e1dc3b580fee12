===========================================================
Run port_faults: the port cases on the RTL before the mends
===========================================================

Each case of the verification plan's section 10 was run alone at 1.15 GHz
in Verilator, once on the RTL before its mend and once on the mended RTL,
in scratch copies of the tree. The first three
cases were run on the RTL of Release 1.5, the last two on the RTL of commit
b683dae, which kept an activation beat taken under a BIST request in the
port register: a beat taken while the port stayed open for owed filter
rows closed it to those rows, so the test never began, and a beat taken on
the edge that registered the request was overwritten by the next one and
never written or counted. Every case passes on the mended RTL.

The table below gives the first message of each case run alone at 1.15 GHz,
on the RTL of Release 1.5 for the first three and on the RTL of commit
b683dae for the last two. Each case stops at its tenth error.

======================  ==========================================================
Case                    First failure
======================  ==========================================================
``bist_filter_rows``    Release 1.5, cycle 25,565: time-out waiting for the memory
                        test, with 64 of 576 filter vectors sent, the fill port
                        closed and ``BIST_STATUS`` at 0x00020000
``reset_handshake``     Release 1.5, cycle 62: ``reg_ack`` falls while ``reg_req``
                        is 1, rises again at cycle 67 while it is 0, and the
                        ``ID`` read returns 0x00000000 (16 of the 48 trials)
``deferred_clear``      Release 1.5, cycle 697: ``FILTER_ROWS`` reads 4, and
                        filter vector 33 of layer A carries layer B's beat
``bist_owed_beat``      Commit b683dae, cycle 27,444: time-out waiting for the
                        memory test, with 85 of 576 filter vectors sent and 490
                        filter rows still queued. ``FILL_BEATS`` then reads
                        0x00000255 for 0x00000441. The second part alone stops
                        in the same way with no filter vector sent and
                        ``BIST_STATUS`` at 0x00020000
``bist_request_edge``   Commit b683dae, cycle 3,082: ``FILL_BEATS`` reads
                        0x0000018F where 0x00000190 is expected. All eight
                        back-to-back trials fail in this way, and the two with
                        gaps pass
======================  ==========================================================

The falling-edge register master does not show the acknowledge fault. It
lowers ``reg_req`` half a cycle after ``reg_ack`` rises, before the core
repeats the access, so the second acknowledge finds no request. A requester
clocked by ``reg_clk`` answers one cycle later, and on the RTL of Release 1.5
it failed in 16 of the 48 trials, those with ``rst_n`` falling 10 to 13
cycles after the first edge of ``clk`` that sees ``reg_req`` high, at both
phases and for both kinds of access. The second part of ``deferred_clear`` passes
on the RTL of Release 1.5. It stops a copy of the mended RTL whose clear also
wipes the rows filled after the write, with a time-out at 704 of 768 filter
vectors.

A fill port that writes every activation beat at once, also under a request
(the RTL of commit f9c7d76), loses the beats taken after the acknowledge to
the test. ``bist`` with ``bist_filter_rows`` stops on it at cycle 4,678,
where ``fill_ready`` is still 1 after two activation beats taken after the
acknowledge. With that check taken out of the bench, ``bist`` fails at cycle
4,989, where the layer in flight reads beat data that the port must still
hold. That port takes all 72 activation beats of the test while filter
vectors are owed, and from cycle 8,607 the layer after the test reads the
test's zeros in all 288 of their lines. ``bist_owed_beat`` alone fails at
cycle 4,477, where the vector after the test reads 0 in lines 1,200 to
1,203.

The cases ran in the bench at commit 327c9d3 for the last two and at
commit b683dae for the first three. Nothing here was run in the four-state
simulator.
