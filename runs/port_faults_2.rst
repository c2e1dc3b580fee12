=============================================================================
Run port_faults_2: parts 3 to 8 of bist_owed_beat on faulty copies of the RTL
=============================================================================

Parts 3 to 8 of ``bist_owed_beat`` (verification plan, section 10) were run
in Verilator at 1.15 GHz on the RTL before the push of kept activation
beats and on copies of the RTL with one fault each, in scratch copies of the
tree. Neither the copies nor the cases built from single parts are
committed. Every part passes on the RTL of commit c672917.

1 Parts 3 and 4 on the RTL of Release 1.6
=========================================

The RTL of Release 1.6 (commit 3b4250e) closes the fill port on the second
kept activation beat until the test ends. The engine then waits for filter
rows that the DMA cannot send, and the test never begins. Each of parts 3
and 4 was also built as a case of its own after a core reset. Each times out
waiting for the memory test, with 85 (part 3) and 324 (part 4) of the
layer's 576 filter vectors received, and the whole case fails first in
part 3. A copy of the RTL that pushes out the newer beat instead of the
older fails part 3 with zeros read from line 1,600. The bench of commit
d3939af ran these.

2 Parts 5 to 8 on faulty copies
===============================

The table gives the first failure of each copy, with cycles at 1.15 GHz, in
the bench of commit 327937f.

==================================  ==========================================
Fault in the copy                   First failure
==================================  ==========================================
``held_valid_q`` of the fill port   Part 5, cycle 22,892: ``FILL_BEATS`` reads
keeps its value in reset            1 after the reset. From cycle 23,077 lines
                                    1,408 to 1,411 read beat 352
A pushed beat written to the lines  Part 5, cycle 22,932: line 1,152 reads its
of the port register's beat         data from before the request, not beat 288
Kept beats written 16 cycles after  Part 6, cycle 26,825: line 1,600 reads 0,
the ports reopen                    not beat 400
``state_q`` of the memory test not  Part 5, cycle 22,932: line 1,152 reads 0,
reset                               since the test runs after the reset
``bist_active`` of the memory test  Part 8, cycle 29,485: line 0 of the tile
not reset                           filled after the reset reads 0
``fill_ready`` 0 with one beat      Part 6, cycle 34,104: time-out waiting for
kept and no row missing             the second beat
==================================  ==========================================

The ``bist_active`` copy also fails ``core_reset`` at cycle 5,966, and no
copy fails parts 1 to 4. The reads of ``BIST_STATUS``, ``FILTER_ROWS`` and
``STATUS`` after the two resets did not fail on any of these copies.
Nothing here was run in the four-state simulator.
