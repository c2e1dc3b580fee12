==================================
Platte-AGU verification plan
==================================

1 Testbench
===========

The top-level testbench ``tb`` (``tb/tb.sv``) instantiates ``platte_agu`` once
as ``dut`` with its default parameters and checks it at its ports alone,
against the Platte-AGU interface specification. It was written from that
specification and the Platte-AGU design review, not from the RTL. It runs in
Verilator (``--binary --timing``) and in the team's four-state simulator,
once per run, with ``+test=NAME`` selecting the run and ``+period_ns``
setting the ``clk`` period (0.869565 ns, or 0.833333 ns for the 1.2 GHz
grade). ``reg_clk`` runs at 5 ns, asynchronous to ``clk``, and a run may
change its period (``reset_handshake`` uses 4.96 ns). The bench counts
cycles, so its figures are the same at both periods. CI runs the twelve runs
at both periods, the second under the 1.2 GHz grade's configuration, and the
bench files and cases are locked.

The sign-off build leaves ``WINDOW_DEPTH`` at its default of 3. The builds at
depths 1 and 2 define ``BENCH_WINDOW_DEPTH``, which passes the depth to the
design and selects the expected counts of that depth (section 5).

Each run is a program of operations that the reference model writes under
``tests/cases/NAME/``, together with the descriptors, the fill beats and the
expected streams. The bench executes the program and checks every vector
against the expected stream as it arrives. It drives every core-side input
on the falling edge of ``clk`` and every register-port input on the falling
edge of ``reg_clk``, half a cycle away from the edges on which the design
samples them, and it samples the outputs at the same falling edges. The
register master's rising-edge mode is the exception (table below).
``rst_n`` changes between 5% and 45% of a cycle after a rising edge of
``clk``, at a point that the run sets.

The bench opens every file of a case before reading it and ends the run with
``BENCH FAIL`` when one cannot be opened. ``$readmemh`` only warns about a
missing file, and the empty program would otherwise end the run at once with
``BENCH PASS``.

The bench contains the following models of the engine's neighbours.

=================  ==========================================================
Model              Behaviour
=================  ==========================================================
DMA                Offers descriptors and fill beats from queues, holding
                   ``desc_valid`` or ``fill_valid`` high back to back, or with
                   random gaps where a run asks for them. A run can queue
                   beats in front of those waiting, behind the beat on offer.
Array              Buffers the vectors it receives and returns one credit per
                   stream and cycle, a set number of cycles after it consumes
                   a vector. In gated mode it loads the 64 filter rows of a
                   block while it uses the previous block, and consumes a
                   block's activation vectors only once it holds that block's
                   weights. In hold mode it returns nothing.
Register master    Four-phase accesses on ``reg_clk``, one at a time, with
                   the read data taken while ``reg_ack`` is high. In
                   rising-edge mode it samples ``reg_ack`` and ``reg_rdata``
                   at the rising edge of ``reg_clk`` and drives 0.2 ns after
                   it, as a requester clocked by ``reg_clk`` does, which
                   answers ``reg_ack`` one cycle later than the falling-edge
                   mode. A chained access raises the next request at the
                   edge that first sees ``reg_ack`` at 0.
Tile shadow        The last data written to every activation line, updated
                   when a fill beat is taken. Activation beats taken after
                   the acknowledge of a memory-test start are kept aside, two
                   at most, and written to the shadow when the test ends, in
                   the order taken. In a cycle with ``fill_ready`` at 1 while
                   two are kept, the older is written to the shadow at once,
                   whether a beat is taken or not. The test leaves every
                   other line unknown (section 6). A core reset drops the
                   kept beats. It leaves the shadow as it is while vectors
                   are still due, since the test has not begun, and makes
                   every line unknown otherwise.
=================  ==========================================================

2 Reference model
=================

``model/agu_model.py`` implements sections 2 to 5 of the interface
specification. Given a descriptor it gives every step in stream order, with
the logical line or zero of each lane, ``act_last`` and ``desc_done``, and the
filter row of every filter vector with ``flt_last``. With the tile and the
filter rows it gives the vectors' data. It also gives the number of cycles
that each step takes (the largest number of distinct lines that one bank must
supply, since a bank supplies one line per cycle), the merged lanes of each
step, and the lanes served from the reuse windows.

The windows are modelled as the Platte-AGU specification (section 5.2) builds
them, once for each depth from 1 to 3 lines per bank. In every cycle the lowest
pending lane of a bank chooses the one source of that bank, so a hit and a
read in one bank take two cycles. The tag of a read enters the window in its
grant cycle. The ways of a bank are replaced in FIFO order by a pointer that
only reads move, so a way emptied by a fill is refilled when the pointer
reaches it. A hit takes its bank for a cycle as a read does, so the cycles of
a step, the merged lanes and ``CONFLICT_CYCLES`` are the same at every depth.
Only ``WINDOW_HITS`` depends on the depth, and every read of it carries the
count of each depth.

``model/make_cases.py`` builds the cases of every run and writes their
files, which are the following.

==============  ============================================================
File            Contents, one entry per line in hexadecimal
==============  ============================================================
``program``     Operations of the run, 128 bits each
``desc``        Descriptors (256 bits) with their activation and filter
                vector counts
``fill``        Fill beats: ``fill_addr`` and ``fill_data``
``act``         Expected activation vectors: the line or zero of each lane,
                ``act_last`` and ``desc_done``
``flt``         Expected filter vectors: the fill beat whose data the vector
                carries, and ``flt_last``
``names``       Figure and section names
``depth``       Expected ``WINDOW_HITS`` of each read of it at depths 1, 2
                and 3, depth 1 in the low word
==============  ============================================================

An expected activation vector names lines rather than data, and the bench
takes the data from its tile shadow, which keeps the files small. The filter
ring is modelled as the list of beats written to each row, of which the k-th
read of a row with ``flt_keep`` 0 returns the k-th beat. Descriptor bits that
no field names, and bit 8 of filter beat addresses, are filled with random
values. ``make -f tb/Makefile cases`` writes the files again.

3 Checks in every run
=====================

The checks in the table below run in every run, in every cycle. Sections
are those of the interface specification.

=========  ===================================================================
Section    Check
=========  ===================================================================
\-         Every file of the case opens before it is read
4.1 to 5   Every activation vector with ``act_last`` and ``desc_done``, and
           every filter vector with ``flt_last``, equals the model's, in
           order, with none missing or extra
4.2        ``desc_done`` only with ``act_valid``
4.3        The first vector of a descriptor taken by an idle engine within 16
           cycles
5          The first filter vector of block n within 32 cycles of the first
           activation vector of block n-1, when no activation fill runs
7          A vector only with a credit returned at least two edges before it
8.1        ``reg_ack`` rises only while ``reg_req`` is 1 and falls only
           while ``reg_req`` is 0
8.2        Every acknowledged read is 0 in the bits that its register does
           not name and in the two write-1 bits of ``CONTROL``, and 0 in
           full at ``BIST_CONTROL`` and every address not listed, whatever
           the run's mask and flags
8.3        ``desc_ready`` 0 from the start of a memory test until it ends,
           and ``fill_ready`` 0 as well once every filter vector of the
           descriptors taken before it has arrived
8.3        With two activation beats kept after the acknowledge of a
           memory-test start, ``fill_ready`` 1 only while a filter vector
           still due names a beat that the DMA has not sent, or no beat
           because a later core reset cuts it off
9.1        Handshake outputs 0 and no transfer in reset, and transfers on the
           first two edges after ``rst_n`` falls without effect
9.1        Ready outputs 1 on the second edge after the core leaves reset,
           and no vector in the first four cycles
9.1        Handshake outputs change only just after a rising edge of ``clk``
9.1        No unknown value on the handshake outputs after reset, nor on data
           that a valid or ``reg_ack`` qualifies
9.1, 9.2   ``reg_ack`` low in register-port reset, and no acknowledge while
           the core is in reset for a request raised then
=========  ===================================================================

The ports do not show whether a descriptor waits for a filter row, so the
second check of section 8.3 allows ``fill_ready`` in more cycles than the
specification does. A copy of the RTL whose fill port opens for any beat
while the test waits to begin fails ``bist`` at cycle 4,678 with
``fill_ready`` at 1, two beats kept and no row owed.

The check of unnamed register bits judges the value that the register
master takes with ``reg_ack``, before the run's mask and flags apply, so
reads whose value a run leaves open, such as those across a core reset, are
held to it as well. The comparison of ``STATUS`` under a run's mask covers
only that mask and the fields that the bench predicts (0x001F1F06), and
without this check a copy of the RTL whose bit 21 reads 1 passes every run.
``make register-bits-bad`` applies
``tests/cases/register_bits/status_bit21.patch`` to a copy of the RTL and
runs ``registers`` with ``window_control``. The copy stops at the first read
of ``STATUS``, in cycle 151 of ``registers``, with ``register 02 read
00301001 with bits 00200000 set, which the register map reads as 0``. The
RTL as it stands passes the same run without the message. The copy fails
the eight of the twelve runs that read ``STATUS``, in Verilator and in the
four-state simulator. ``conv3x3``, ``power_virus``, ``packed_layers`` with
``kernel_widths`` and ``protocol`` read none and pass.

A throughput window counts the vectors between two positions in the expected
stream and the cycles between their arrival. Where credits come back within
three cycles and no activation fill runs, the window must not take more cycles
than its steps need, plus 8 for each change of descriptor and 1 for each block
shorter than four pixels (section 4.3). A run ends with ``BENCH PASS`` only
when every check held and all expected traffic arrived, and with ``BENCH
FAIL`` otherwise. Every wait has a time-out.

The commands in the table below are run from the project root.

==================================  ===========================================
Command                             Result
==================================  ===========================================
``make -f tb/Makefile cases``       Writes every run's files again
``make -f tb/Makefile verilator``   Builds the bench and runs the twelve runs
                                    in Verilator, logs in ``build/verif/logs``
``make -f tb/Makefile depths``      Builds the bench at window depths 1 and 2,
                                    runs the depth runs (section 5) and prints
                                    the ``conv3x3`` figures at depths 1 to 3,
                                    logs in ``build/verif/depthN/logs``
``make -f tb/Makefile four-state``  The same runs in the four-state simulator,
                                    whose command line ``tools/bench.mk`` sets
``make window-check-bad``           The window disable checks of the RTL on two
                                    bad copies of it, which must stop, and on
                                    the RTL, which must pass (section 9.3)
``make register-bits-bad``          The check of unnamed register bits on a
                                    copy of the RTL with ``STATUS`` bit 21 at 1,
                                    which must stop, and on the RTL, which
                                    must pass
``make case-files-bad``             A run of a case that has no files, which
                                    must stop because they cannot be opened
``make bench-checks-bad``           The three above and ``make
                                    fill-check-bad`` (section 9.3)
==================================  ===========================================

``make bench-depths`` runs the ``depths`` target, and ``make check`` runs it
in CI. The last four targets are in ``tb/checks.mk`` and run the bench in
the four-state simulator with the command line ``BENCH_CHECK_RUN`` of
``tools/bench.mk``, with output in ``build/tests/bench_checks``.

4 Runs
======

The table below lists the runs and what each covers. Findings are those of
the Platte-AGU design review, and numbers are sections of the interface
specification. Nine runs go on with a second case through ``+then``
(section 9.1): ``wide_layers`` with ``bist_request_edge``, ``packed_layers``
with ``kernel_widths``, ``broadcast`` with ``window_counts``,
``back_to_back`` with ``bist_owed_beat``, ``bist`` with
``bist_filter_rows``, ``core_reset`` with ``reset_handshake``,
``register_reset`` with ``window_reset``, ``registers`` with
``window_control`` and ``fill_order`` with ``deferred_clear``. The window
cases are described in section 9 and the five others in section 10.

==================  ======================  ====================================================
Run                 Answers                 Content
==================  ======================  ====================================================
``conv3x3``         R1 to R4, S1 to S3, m2  3x3, stride-1, pad-1 layers on a resident 12x12
                                            tile, back to back, with filter rows refilled in
                                            ring order during the run and the gated array on a
                                            12-cycle credit loop. 64 channels over three
                                            output-channel blocks print
                                            ``conv3x3_vectors_per_64`` (at least 58), and 8, 16
                                            and 32 channels with a row pitch of 19 (3 mod 8)
                                            print ``conv3x3_c8_vectors_per_64`` and its like.
                                            The 64-channel layer with each credit returned 12
                                            cycles after its vector is recorded, unchecked.
``power_virus``     Power analysis          Twelve 64-channel 2x2 descriptors on three random
                                            images with 8x8 outputs: every bank read in every
                                            cycle, no window hit, and four blocks that fill the
                                            ring with ``flt_keep`` 1. Prints its window as
                                            ``power_virus_start_ns`` and ``power_virus_end_ns``.
``wide_layers``     R1, R2, S3              96 and 32 channels at 14- and 16-wide outputs on
                                            16-wide tiles, and 64 channels at 14 wide, with
                                            partly used blocks. ``CONFLICT_CYCLES`` is read back
                                            and printed for each layer.
``packed_layers``   R5, S2, m11             8, 16 and 32 channels with the row pitch equal to
                                            the width, at stride 1 and 2, and a 5x5 kernel, so
                                            that banks collide and windows hit.
``broadcast``       R6, m11                 Dilation 0 (taps sharing a pixel, merged lanes) and
                                            stride 0 (window hits), each alone and both
                                            together, with ``WINDOW_HITS`` and ``MERGED_LANES``
                                            read back. A 64-channel stride-0 layer at every
                                            ``act_base`` modulo 8 gives every lane a window hit
                                            in every bank.
``back_to_back``    R7, 4.3                 Four descriptors into an idle engine (latency), then
                                            twenty short descriptors with ``desc_valid`` held
                                            high, none lost or repeated.
``bist``            R8, m8, 8.3             A memory test on an idle engine with a second start
                                            that must be ignored, and one requested while
                                            descriptors wait for credits, the last of them a
                                            packed layer whose conflicts keep steps in flight
                                            after its filter stream has ended. Descriptors and
                                            fill beats are offered during the test. The fill
                                            port holds two of the activation beats, the rest
                                            follow the test, and a layer then reads all of
                                            them. A last test waits behind one step that
                                            enters an empty datapath alone, with a window hit
                                            in its first grant cycle and seven reads of one
                                            bank after it.
``core_reset``      R10, R11, S4, 9.1       Core reset during a tile fill, during vectors with
                                            descriptors offered, with a filter beat waiting for
                                            its row, with every credit held by the array, during
                                            a memory test, and among short descriptors. Register
                                            values, credits and counters after reset, and a
                                            transfer on the first edge after it.
``register_reset``  m7, 9.1, 9.2            Register-port resets on an access during traffic,
                                            each followed by an access in the first cycle after
                                            it. Reads and a write across a core reset. A core
                                            reset at 16 offsets from before the raise of a
                                            ``CONTROL`` write to after its acknowledge, and a
                                            ``CONTROL`` write and a memory-test start raised
                                            and withdrawn by register-port resets while the
                                            core is in reset.
``registers``       8.2, S1                 Every register's reset value, unmapped addresses,
                                            writes to read-only registers, ``CONTROL``,
                                            ``FILTER_ROWS``, every counter after known traffic,
                                            ``count_enable``, ``count_clear``, ``filter_clear``
                                            releasing a waiting beat, and ``STATUS`` with every
                                            credit held.
``fill_order``      R3, S1, 6               One tile half filled while the other is read, a
                                            descriptor taken right after its last beat,
                                            ``fill_order_refill_vectors_per_64`` recorded during
                                            an activation refill, a filter beat waiting for its
                                            row, and ``flt_keep`` reuse.
``protocol``        R5, m3                  The directed cases of ``tests/cases/protocol`` (a
                                            stale hit of a held lane, and a hit on a way
                                            replaced one cycle later), each after a core reset
                                            so that the windows are empty. Lanes 0 and 1 are the
                                            taps of a 1x2 kernel at 8 channels with a dilation
                                            of 8. More packed layers at stride 1 and 2, a
                                            12x12 kernel, whose 144 taps fill 18 packed blocks,
                                            and 15 taps at a dilation of 10 along a row and
                                            down a column, whose offsets reach 140 pixels with
                                            padding on both sides.
``kernel_widths``   4.1, section 8          Packed two-row kernels of widths 4, 6 to 11 and 13
                                            to 15 at 8, 16 and 32 channels, after a core reset,
                                            so that every slot of a block starts at its own
                                            column of the kernel. Every counter is read back.
==================  ======================  ====================================================

Every counter except ``BUSY_CYCLES`` is checked against the model, and
``BUSY_CYCLES`` must lie between the cycles in which the bench saw a
descriptor open and the cycles since ``count_clear``. ``CONFLICT_CYCLES``
follows from the steps alone and ``WINDOW_HITS`` from the windows of
section 2. An activation fill taken during traffic would leave both
unpredictable, because its order against the steps in flight is open. The
model then prints them unchecked until the next ``count_clear`` or, for
``WINDOW_HITS``, the next reset or memory test. No run reads them in that
state at present.

5 Window depths
===============

Throughput does not depend on the window depth (Platte-AGU specification,
section 1), so the runs that measure it are also built at depths 1 and 2,
with the same bounds as at depth 3. ``packed_layers`` and ``protocol`` run
with them, because their packed blocks and directed cases make the windows
hit and miss. The table below gives the build of each depth.

=====  ===========================  ==============================================
Depth  Build                        Runs
=====  ===========================  ==============================================
1      ``build/verif/depth1``       ``conv3x3``, ``power_virus``, ``wide_layers``,
                                    ``packed_layers``, ``protocol``
2      ``build/verif/depth2``       The same five runs
3      ``build/verif/verilator``    All twelve runs, as in sign-off
=====  ===========================  ==============================================

Every run passed at every depth. ``make bench-depths`` printed the figures in
the table below, in vectors per 64 cycles.

================================  =======  =======  =======
Figure                            Depth 1  Depth 2  Depth 3
================================  =======  =======  =======
``conv3x3_vectors_per_64``        64.00    64.00    64.00
``conv3x3_c8_vectors_per_64``     64.00    64.00    64.00
``conv3x3_c16_vectors_per_64``    64.00    64.00    64.00
``conv3x3_c32_vectors_per_64``    64.00    64.00    64.00
================================  =======  =======  =======

Every measured window of the five runs took the same number of cycles at the
three depths, and ``CONFLICT_CYCLES`` read the same (28 for ``wide_c32_w14``,
for example). ``WINDOW_HITS`` differs as the model predicts. The two directed
cases of ``protocol`` count 0 and 1 hits at depth 1, and 2 each at depths 2
and 3. The other seven runs also passed at depths 1 and 2 when started by hand
from these builds, and the five runs passed at both depths in the four-state
simulator with the same define. In CI the two builds and the runs take about
a minute.

6 Readings of the specification
===============================

Where the interface specification leaves a choice, the bench tests the
reading below.

* A descriptor or fill beat may complete its handshake on the first or second
  edge after ``rst_n`` falls. The descriptor has no effect and sends no
  vectors. The fill beat may or may not be written. A
  fill beat taken on the edge before ``rst_n`` falls may or may not be
  written, and either line is accepted afterwards.
* The 16-cycle idle-start latency runs from the edge that takes the
  descriptor to the edge that launches the vector, so the array captures it at
  most 17 edges after the take. The engine counts as idle when every earlier
  vector has arrived, every credit has come back and no fill beat is taken
  before the vector.
* The 12 cycles in which the array returns credits (section 4.3) are the whole
  credit loop. The gated array returns a credit four cycles after it consumes
  a vector.
* A step takes as many cycles as the most distinct lines that one bank must
  supply, window hits included, so two window lines of one bank also take two
  cycles.
* A lane merged onto another lane's window hit counts in ``WINDOW_HITS`` as
  well as in ``MERGED_LANES``, since it is served from the window.
* Writes to read-only registers change nothing.
* A memory test takes at least 2,400 cycles (March C- makes ten accesses to
  each of the 256 lines of a macro) and ends within 3,400 cycles of its start
  when the engine is idle. A start while ``busy`` is 1 does not extend it.
* A memory-test start takes effect between the rise of ``reg_req`` and the
  rise of ``reg_ack``. An activation beat taken in that span may be written at
  once or held, so its lines read the old or the new data before the test and
  are unknown after it unless a later beat writes them. An activation beat
  taken after ``reg_ack`` rises is kept and written after the test, in the
  order taken, and its lines hold its data, unless the port pushes it out in
  a cycle with ``fill_ready`` at 1 while two are kept. Every other line is
  unknown after the test, and ``FILL_BEATS`` counts every beat exactly once.
* A core reset while expected vectors are still due comes before the test,
  which begins only once the engine is otherwise idle. The banks then hold
  their data from before the request and the beats pushed out, and the kept
  beats are never written. After a reset with no vector due, the test may
  have run in part and every line is unknown.
* ``STATUS`` reads ``0x00101001`` when the engine is idle after reset, and
  ``BUSY_CYCLES`` is 0.
* A register request raised while the core is in reset is acknowledged only
  after the core leaves it. A request that reached the core before the reset
  is not checked, since it may be carried out again.
* A write acknowledged only after the core has left a reset was carried out
  after that reset, and a read then returns the written value. After a write
  acknowledged before the core left the reset the register is not checked.
* A request raised and withdrawn by a register-port reset while the core is
  in reset, at least 40 cycles before the core leaves it, has no effect.
* ``scan_out`` is not checked in functional runs.

7 Not covered
=============

The following are not covered by the testbench.

* Scan shift, ``scan_en`` and ``test_mode`` (the scan shift simulation covers
  them).
* A read of ``BIST_CONTROL``. The check of unnamed register bits (section 3)
  holds it to 0, but no run makes one.
* A failing BIST: every fail flag is only seen at 0, since the bench cannot
  corrupt a macro from the ports.
* Descriptors with fields out of range, whose vectors are undefined.
* Window depths 1 and 2 in the seven runs outside section 5 and in the cases
  that follow a run with ``+then``, which passed at both depths when started
  by hand at commit 327937f.
* Reads of a line while its fill is pending during traffic, other than through
  a reset.
* Whether a core reset during a memory test drops the activation beats kept
  for its end. Every line is undefined after such a reset, so part 7 of
  ``bist_owed_beat`` checks the registers only, and part 8 that the port
  keeps two new beats under the next request.
* Credit loops longer than 12 cycles, except the recorded 64-channel figure,
  and credits returned at random long delays.
* Random descriptors. Every run is directed.
* The cycle-level timing of the directed cases in ``tests/cases/protocol``,
  which the ports do not show.
* The register value after a write that reached the core before a core
  reset, which may be carried out again, and register requests that break the
  four-phase protocol.
* The exact ``WINDOW_HITS`` when a write of ``WINDOW_CONTROL`` lands among
  grants that hit (section 9.5).
* Whether a request withdrawn by a register-port reset shortly before the core
  leaves reset is carried out. The outcome turns on the phase of the two
  resets to within one core cycle, which the interface does not fix.
* Timing: every run is zero-delay.

8 Mutants
=========

The mutant check of sign-off runs the twelve runs on each mutant in
Verilator, from a start of all ones (``+verilator+rand+reset+1``) where a run
passes from it and from zeros otherwise. It simulates the RTL as Yosys reads
it, with ``SYNTHESIS`` defined, so the assertions of section 9.3 take no
part.
The default draw and a second draw (``--seed 2``) are judged. The draw
follows the RTL, so a mutant's number names a different change in each
release. The table below gives both draws on the RTL of Release 1.5 and on
the RTL of this release.

==================  ======================  ======================  ===========================
Draw                Release 1.5             This release            Survivors, this release
==================  ======================  ======================  ===========================
Default             29 of 30, 20 of 20      30 of 30, 20 of 20      none
``--seed 2``        29 of 30, 20 of 20      29 of 30, 20 of 20      6 (section 8.2)
==================  ======================  ======================  ===========================

The second figure of each cell counts the control mutants. Mutant 26 of
Release 1.5's default draw (section 8.1) and mutant 6 of the second draw
(section 8.2) change nothing that a legal sequence at the ports can tell
from the design.

8.1 Mutant 26 of Release 1.5's default draw
-------------------------------------------

The survivor is ``access_valid`` of ``register_bridge`` without its reset
(``rst_n`` stuck at 1 in the logic of ``u_register_bridge.access_valid``). No
legal sequence at the ports tells it from the design as the specifications
define the behaviour, so it stays a survivor, and the RTL is not changed for
it.

The bridge starts an access when it is idle and sees the synchronized request,
and a core reset holds it idle. In the mutant ``access_valid`` follows that
start through the reset, so a request that the core sees in the last cycle of
a reset is carried out in the first cycle after it, and again in the next
cycle, where the design carries it out once. The register file is in reset
in every other cycle in which the two differ. The sequences in the table below
were run on the design and on a copy of the RTL with the mutant put in by
hand, in Verilator and, for ``register_reset``, ``core_reset`` and
``registers``, in the four-state simulator.

===================================  ==========================================
Sequence                             Outcome and reason
===================================  ==========================================
Power-up from all ones and from      Every run passes on both. The register-port
random states                        reset clears the request before the core
(``+verilator+rand+reset+2``, seeds  leaves reset, so no request is up at the
1 to 5), all twelve runs             exit.
Core reset asserted at 30 offsets    ``CONTROL`` reads the same on both at every
around a ``CONTROL`` write           offset. A request up at the exit is carried
                                     out by both, and a second write of the same
                                     value changes nothing.
``CONTROL`` with ``count_clear``, a  Same reads and memory-test times. The extra
memory-test start and a read,        access comes one cycle before the design's,
raised at 16 offsets after a core    while no traffic is counted and the ports
reset                                are still closed.
``CONTROL`` write withdrawn by a     The outcome differs at exactly one offset,
register-port reset at 24 offsets    where the withdrawn request is last seen by
from the end of a core reset         the core in the final cycle of the reset.
                                     The design drops it and the mutant carries
                                     it out.
===================================  ==========================================

Only the last sequence separates the two, and at a point that section 7
leaves open. The request crosses from ``reg_clk`` through a synchronizer, so
the interface fixes the core cycle in which a withdrawal takes effect only to
within one cycle, and either outcome at that offset is legal. A bench that
expected the design's outcome there would test the synchronizer's latency in
a zero-delay simulation rather than the specification.

``register_reset`` keeps two of these sequences because they reach phases of
9.1 and 9.2 that no run reached before. They are the core reset at 16
offsets around a write, with the value checked whenever the write was
acknowledged after the reset, and a write and a memory-test start withdrawn
well inside a core reset.

A ``WINDOW_CONTROL`` write adds no way to tell the two apart. Carried out
twice it is a second write of the same value, and carried out one cycle
early it acts while the windows are still empty from the reset and before
the first descriptor can be taken. ``window_reset`` resets the core at 30
points of such writes and passes on the mutant.

8.2 Mutants 6 and 7 of the second draw
--------------------------------------

Mutant 7 inverts bit 1 of the constant 6 in the comparison ``width ==
4'(n)`` of ``tap_column`` for slot 4 of the step walker, so that the
comparison matches a kernel width of 4 instead of 6. Slot 4 then starts at
column 4 for a width of 4, where the design starts it at column 0, and a
width of 6 no longer selects its column. No packed layer of another run has
either width. ``kernel_widths`` (section 4) stops it at its first layer,
whose width is 4: lane 4 of the second vector reads zeros where line 6 is
expected.

Mutant 6 holds ``!port_age[1]`` at 1 in the enable of the descriptor
queue's decode clock gate, so both decode stages load in every cycle in
which the port register holds a descriptor, where the design loads them in
the first two. It changes no output under any legal input, for these
reasons:

* The port register loads only when a descriptor is taken, and a take needs
  ``desc_ready_q``, which is 1 only if the port register was to be empty
  after the edge before. The port register therefore holds its descriptor
  unchanged for as long as ``port_valid`` is 1.
* The first stage is a function of the port register alone, and the second
  of the port register and the first stage. Both designs load them in the
  two cycles after a take, which leaves both stages at their final values,
  so every later load of the mutant writes the value that is already held.
* An entry is written only from ``port_age`` 2 on, after both loads. While
  ``port_valid`` is 0 neither design loads the stages, and a core reset
  clears ``port_valid`` and ``desc_ready_q`` together.

Only the clock gate's activity differs. The sign-off's proof of the mutant
ended at its time limit without a verdict, since the equality rests on the
invariant of the first point, which a proof from a start of zeros must find
by induction.

9 Window disable
================

``WINDOW_CONTROL`` at address 0x11 came with Release 1.4 as a metal-only
change, whose RTL, bench, model and cases stood as patches in ``eco/`` until
they were folded into the sources. Its bit 0, ``window_disable``, clears
every window tag one cycle after the register takes the write and keeps
reads from entering new tags, so that every lane is served by a read and
``WINDOW_HITS`` stands still. ``ID`` reads 0x50410101. The table below gives
what tests each rule of section 8.4 of the interface specification.

===================================  ==========================================
Rule                                 Tested by
===================================  ==========================================
Register, reset value, decode and    ``window_control`` (section 9.2)
read-back
The same vectors in both states      Every vector of every window case
The cycle of the clear and of the    Assertions in the RTL, in every run
last hit, tags after a write of 0,   (section 9.3)
the bit after a core reset
Core reset during a write of the     ``window_reset`` (section 9.4)
bit
Exact ``WINDOW_HITS`` across a set   ``window_counts`` (section 9.5)
and a clear during traffic
===================================  ==========================================

9.1 Runs and model
------------------

The sign-off allows twelve runs, so the window cases run in the simulations
of other runs, as do the cases of section 10. With ``+then=NAME`` the bench starts a second case once the
first has ended, on the core as the first left it. ``design.json`` and
``design_1g2.json`` give ``+test=registers +then=window_control``,
``+test=register_reset +then=window_reset`` and ``+test=broadcast
+then=window_counts``. ``window_reset`` and ``window_counts`` start with a
core reset, which empties the windows and the filter rows, and
``window_control`` resets the core after its first reads. Each case also
runs alone. ``tb/Makefile`` runs the first cases alone.

In the model a set bit empties every way, and a read then moves the pointer
without entering its tag. A write of the bit during traffic, or one that the
program does not wait for, lands at a point that the model cannot place
against the steps. ``WINDOW_HITS`` is then printed unchecked until the next
``count_clear``, and after a write of 0 the windows are not predicted until
the next write of 1, reset or memory test. A write that lands among the
steps of a descriptor that cannot hit is the exception (section 9.5). A
write of 1 still in flight when a core reset is asserted leaves the bit
open after the reset, and the windows are not predicted until the bit is
written again.

9.2 Content of window_control
-----------------------------

The table below lists the parts of the case. Every vector of every part is
checked against the model as in every other run.

==============================  ===============================================
Part                            Content and check
==============================  ===============================================
Register                        0 after power-up and after a core reset.
                                Writes of 1, 0, 0xFFFFFFFF and 0xFFFFFFFE read
                                back 1, 0, 1 and 0. The addresses one bit away
                                from 0x11 read 0 after a write of all ones.
Set during traffic              Six descriptors of an 8-channel 3x3 layer on a
                                12x12 tile with a row pitch of 19. The bit is
                                set after 200 vectors.
                                Two reads of ``WINDOW_HITS`` 100 cycles apart
                                must be equal while ``ACT_VECTORS`` grows, and
                                a read after the bit is cleared must be larger.
Windows disabled                The layer of ``conv3x3_c8_vectors_per_64``
                                with the gated array, which prints
                                ``conv3x3_c8_window_off_per_64``, then a
                                dilation-0 layer whose lanes merge on reads,
                                a stride-0 pixel read in 16 steps and a single
                                pixel. ``WINDOW_HITS`` stays 0 and every other
                                counter equals the model's.
Windows enabled again           The single pixel twice, then the stride-0
                                pixel. The first read after the clear must
                                miss, and ``WINDOW_HITS`` equals the model's
                                count at each depth (136 at depth 3).
Writes on hit grants            24 passes of an 8-channel 3x3 layer on an 8x8
                                tile with a row pitch of 8, whose steps take
                                three cycles with hits and reads in one bank.
                                The write reaches the core about one cycle
                                earlier in the layer on each pass. Counts are
                                checked again after the last pass.
Core reset with the bit set     The write is acknowledged before ``rst_n``
                                falls, so it is not carried out again. The
                                bit then reads 0, and two layers count the
                                model's hits.
==============================  ===============================================

The bench cannot see a grant at the ports. For Release 1.4 a separate build
of the bench with a monitor on the conflict unit's grant signals gave the
landing of the 24 writes in the table below. C is the cycle in which the
register file takes the write. That build is not committed, so these figures
cannot be rebuilt from the repository. The assertions of section 9.3 now
hold the same rules in every run.

================================================  ========  ========
Outcome of the 24 passes                          1.15 GHz  1.2 GHz
================================================  ========  ========
C, cycles after the layer's descriptor is taken   25 to 50  28 to 52
Hit granted in C                                  23        24
Hit granted in C+1                                23        24
Lane with a valid tag in C+1, read in C+2         17        15
Hit granted while the bit is set, from C+2 on     0         0
================================================  ========  ========

9.3 Cycle rules in the RTL
--------------------------

``register_file.sv`` and ``conflict_unit.sv`` end with immediate assertions
on the rules of section 8.4, in a block that ```ifndef SYNTHESIS`` keeps
from synthesis. Every rule is judged at a rising edge of ``clk`` against the
cycle before it, and the assertions start at the first core reset, so that
neither an unknown start in the four-state simulator nor a random one in
Verilator is judged. A failed assertion calls ``$error`` with a message that
begins ``window check:``. Verilator stops the run there, and the four-state
simulator ends it with exit code 1. C is the core cycle in which the write
reaches the register file. The table below lists the assertions.

========================  ==============  ======================================
Assertion                 Module          Rule
========================  ==============  ======================================
``a_window_write``        register file   After a write in cycle C the bit holds
                                          bit 0 of the written data in C+1
``a_window_hold``         register file   Without a write the bit keeps its
                                          value
``a_window_reset``        register file   The bit is 0 after a cycle in core
                                          reset
``a_disable_clears_tag``  conflict unit   Every tag is invalid after a cycle in
                                          which the bit was 1, so the tags are
                                          clear at the end of C+1 and no read
                                          makes one valid
``a_no_hit_disabled``     conflict unit   No grant hits after a cycle in which
                                          the bit was 1, so none from C+2 on
``a_tag_kept``            conflict unit   A valid tag stays valid after a cycle
                                          in which the bit was 0 unless a fill
                                          of its line, a memory test or a reset
                                          clears it, so the bit clears nothing
                                          before the end of C+1
``a_read_writes_tag``     conflict unit   A read granted while the bit is 0
                                          enters its line in the way that the
                                          pointer names, so after a write of 0
                                          in C a read from C+1 on can be hit
                                          from the next cycle
``a_reset_clears_tag``    conflict unit   Every tag is invalid after a cycle in
                                          core reset
========================  ==============  ======================================

A grant in cycle C+1 may still hit, so no assertion forbids it. The
assertions held in every run of the sign-off's bench at both grades, at
window depths 1 and 2 and in the four-state simulator.

``make window-check-bad`` copies the RTL twice, applies one patch of
``tests/cases/window_check`` to each copy and runs ``registers`` with
``window_control`` on each in the four-state simulator. With
``late_clear.patch`` the tag reset takes a copy of the bit delayed by one
cycle, and the run stops with ``bank 0 way 0 tag valid after a cycle with
window_disable 1`` from the conflict unit. With ``late_register.patch`` the
register takes the write one cycle late, and the run stops with
``window_disable 0 in the cycle after a write of 1`` from the register file.
The RTL as it stands passes the same run without a message, and the target
passes only when all three outcomes hold. The bench alone passes both
copies, since the ports show neither. Built by hand in Verilator, both
copies stop on the same assertions.

The fill port asserts ``a_no_overwrite``: a beat is taken only into a port
register that is empty or emptied in the same cycle. ``make
fill-check-bad`` applies ``tests/cases/fill_check/no_push.patch``, which
keeps the activation beat in the port register when ``fill_ready`` opens
for a missing filter row, and runs ``back_to_back`` with
``bist_owed_beat`` in the four-state simulator. The assertion fails at the
first owed row taken in part 3, and the bench then reads ``FILL_BEATS``
one short and zeros from the lost beat's lines. The RTL as it stands passes the same run with no
assertion failure.

Synthesis does not see the assertions. The RTL with them and without them,
each synthesized in a folder of its own with the same settings,
constraints and script, gave netlists that are identical byte for byte. The
coverage check counts the assertions' blocks as four more lines, all
reached, and no branch, and the mutant draw is unchanged (section 8).

9.4 Core reset during a write
-----------------------------

Sections 8.4 and 9.1 of the interface specification fix what follows a core
reset during a ``WINDOW_CONTROL`` write only in part. A write that reached
the core before the reset may be carried out again after it, so the bit
after the reset is open. A write that was still waiting when the core
entered the reset is carried out after it. The bench takes a write
acknowledged only after the core left the reset as carried out after it
(section 6), so it checks the bit at 1 then and prints it otherwise. The
counters read 0 after the reset, no tag from before the reset may be hit
after it, and a read-back after a later write is exact in every case.
``window_reset`` tests these rules with a stride-0 pixel of 64 channels,
whose four steps read eight lines once and then hit 24 times from empty
windows. A tag left by the reset would add 8 hits. The table below lists its
parts.

===============================  ==============================================
Part                             Content and check
===============================  ==============================================
Write of 1 across a reset        20 resets, ``rst_n`` falling 0 to 38 cycles
                                 after the write is queued, with the pixel's
                                 tags valid. The bit reads 1 when the write
                                 was acknowledged after the reset, and
                                 ``WINDOW_HITS`` reads 0. The pixel then hits
                                 24 times if the bit read 0 and never if it
                                 read 1. A write of 0 reads back 0.
Write of 0 across a reset        8 resets at 0 to 35 cycles, half with the bit
                                 set before the write and half with the
                                 pixel's tags valid. The bit reads 0 and the
                                 pixel hits 24 times.
Write of 1 raised in reset       2 writes raised 0 and 12 cycles after the core
                                 entered the reset. The bit reads 1 and the
                                 pixel never hits.
===============================  ==============================================

A read of ``WINDOW_HITS`` flagged in the program expects 0 instead of its
value whenever the last read of ``WINDOW_CONTROL`` returned 1. In the
sign-off's runs the bit was checked at 5 of the 20 resets of the first part
at both grades, those at which the write was acknowledged only after the
core left the reset. At the other 15 the write was acknowledged earlier and
the bit read 0, which is printed. The bit after such a write stays open, as the
specification leaves it. With the tag reset taken out of a copy of the RTL,
and the assertions of section 9.3 left out by defining ``SYNTHESIS``, the
second part fails with 32 hits where 24 are expected.

9.5 WINDOW_HITS across a change of the bit
------------------------------------------

The count before a write lands depends on how many hits are granted before
cycle C+2. The interface fixes the rules from cycle C on, but not C itself
against the ports, since the request crosses into the core clock through a
synchronizer, and the bench cannot place a grant in time from the ports
either. Where the write lands among grants that hit, as in the parts "Set
during traffic" and "Writes on hit grants" of ``window_control``, the count
is therefore open, and the bench checks that it stands still while the bit
is 1 and grows after a clear. The assertions of section 9.3 hold the cycle
rules at every such landing.

Where the write lands among the steps of a descriptor that cannot hit, the
count is exact. Such a descriptor reads each of its lines once, and none of
them is in a window when it starts, so none of its lanes hits in either
state of the bit. After a set the windows are empty wherever the write
landed, and after a clear they hold only lines of that descriptor, which no
later descriptor may read. The model checks both conditions, applies the
write after the descriptor, and asks for at least 128 steps. The bench raises
the write once every earlier vector has arrived, so every earlier grant has
been made, and the write reaches the core within about 20 cycles.

``window_counts`` runs, after a core reset, a packed 3x3 layer that hits its
windows (8 channels on a 12x12 tile with a row pitch of 19), a one-lane layer
of 256 steps during which the bit is set, the 3x3 layer on another tile
region, which must not hit, a second one-lane layer during which the bit is
cleared, and the 3x3 layer on a third region. ``WINDOW_HITS`` is read after
each write while the traffic goes on, and must equal the first layer's count
at each depth (674 at depth 3, 627 at depths 1 and 2). After the last layer
it must equal twice that, and every other counter is checked.

9.6 Results
-----------

The table below gives the sign-off's function checks on the sources as they
stood at Release 1.5 (``signoff run signoff/platte_agu.toml --only lock,design,bench``, the
same under ``platte_agu_1g2.toml``, and ``--only coverage`` and ``--only
mutants``), against the same checks before the cases and assertions of
sections 8 and 9 were added.

==============================  ======================  ======================
Figure                          Before                  After
==============================  ======================  ======================
Runs passed, 1.15 / 1.2 GHz     12 / 12                 12 / 12
Longest run, cycles at 1.15     27,765 (``registers``)  27,765 (``registers``)
GHz
Run time, 1.15 / 1.2 GHz        2.5 / 2.2 s             3.3 / 3.2 s
Lines covered                   743 of 743              747 of 747
Branches covered                224 of 225              224 of 225
Mutants caught, default draw    29 of 30, 20 of 20      29 of 30, 20 of 20
Mutants caught, ``--seed 2``    28 of 30, 20 of 20      29 of 30, 20 of 20
==============================  ======================  ======================

The run time is the sum of the twelve runs' wall times in the sign-off's
logs. ``register_reset`` with ``window_reset`` takes 24,656 cycles,
``packed_layers`` with ``kernel_widths`` 18,443 and ``broadcast`` with
``window_counts`` 9,064. The branch not reached is line 22 of
``reset_sync.sv``, the test-mode bypass. Every run also passed at window
depths 1 and 2 and in the four-state simulator. With the bit set the 3x3
layer of ``window_control`` gives ``conv3x3_c8_window_off_per_64`` at 64.00
(432 vectors in 432 cycles) at both grades, the same as
``conv3x3_c8_vectors_per_64``, because a hit takes its bank for a cycle as a
read does.

For Release 1.4, nine variants of the new logic in a copy of the RTL failed
``registers`` with ``window_control``: the tag reset without the bit, the bit
below a tag write, the bit without reset, its write decoded at 0x10 or on
reads, its read-back held at 0 or inverted, the bit taken from write-data bit
1, and the bit cleared in the cycle after its write. The reset check passed
on the RTL and on a netlist synthesized from it. It failed with ``act_last``
unknown with ``tests/cases/reset_x/act_last_unreset.patch``, with
``WINDOW_CONTROL`` reading 0x0000000X on RTL whose bit has no reset, and with
``ID`` reading 0x50410100 on the RTL of Release 1.3.

10 Port cases
=============

Five cases check the ports at a BIST request under traffic, a core reset
during a register access and a filter clear while descriptors still read
(interface specification, sections 5, 6, 8.1 to 8.3 and 9.1). The table
below lists them. Run record port_faults gives the first failure of each on
the RTL before the mends.

======================  ====================  ==========================================
Case                    Runs after            Content and check
======================  ====================  ==========================================
``bist_filter_rows``    ``bist``              A 64-channel 3x3 layer on an 8x8 tile with
                                              ``flt_keep`` 0, whose nine blocks pass 576
                                              filter rows through the ring, offered in
                                              ring order. A memory test is requested
                                              after 100 activation vectors. The layer
                                              must finish with the DMA's weights, the
                                              test must run and ``BIST_STATUS`` must end
                                              at 0x00010000. In a second part the request
                                              follows ``desc_done`` and the last 320 rows
                                              are offered only after its acknowledge.
``reset_handshake``     ``core_reset``        48 accesses with ``reg_clk`` at 4.96 ns, a
                                              ``WINDOW_CONTROL`` write of 1 or a
                                              ``FILTER_ROWS`` read, each with ``rst_n``
                                              low for 3 cycles from 0 to 30 cycles after
                                              ``reg_req`` rises (12 trials at 10 to 15).
                                              The rising-edge register master raises an
                                              ``ID`` read as soon as ``reg_ack`` falls,
                                              which must return 0x50410101. The read
                                              returns its value before the reset or 0,
                                              and the bit after the write is printed.
``deferred_clear``      ``fill_order``        Layer A (256 channels, 1x1, 2x2, four
                                              blocks of four pixels, ``flt_keep`` 1) on
                                              the gated array with credits after one to
                                              four cycles. ``filter_clear`` is written
                                              at its ``desc_done``, then layer B's 256
                                              rows and layer B. Every filter vector of A
                                              must carry A's weights, and
                                              ``FILTER_ROWS`` must read 256 and
                                              ``STATUS`` bit 24 must be 1 while A reads.
                                              In a second part a streamed layer taken
                                              before the clear still needs its second
                                              block. Beats to rows empty at the write
                                              must keep their weights through the clear.
                                              Two more parts follow for the filter-path
                                              mutants (table further below).
``bist_owed_beat``      ``back_to_back``      The layer of ``bist_filter_rows`` after a
                                              core reset and a fill of the whole tile,
                                              with each credit returned one cycle after
                                              its vector. After 100 activation vectors a
                                              memory test is requested, and once it is
                                              acknowledged the DMA puts one activation
                                              beat to the other half of the tile (beat
                                              300) behind the filter row on offer. The
                                              layer must finish, the test must run,
                                              ``BIST_STATUS`` must end at 0x00010000 and
                                              ``FILL_BEATS`` must count every beat. After
                                              the test beat 301 is sent again, and one
                                              vector reads lines 1,200 to 1,207, of
                                              which 1,200 to 1,203 must hold beat 300.
                                              In a second part the request follows
                                              ``desc_done`` with all 576 rows owed, the
                                              beat (450) is offered before them and is
                                              read back in the same way. In a third
                                              part the DMA puts beats 320 and 400
                                              behind the row on offer, and the next
                                              owed row pushes beat 320 out. In a fourth
                                              part only the first 320 rows are queued
                                              before the request. After its
                                              acknowledge the DMA sends beat 288, four
                                              rows, beat 352, four rows, beat 480 and
                                              the last 248 rows, and the rows after
                                              beats 352 and 480 push out beats 288 and
                                              352. Both parts check the layer, the test
                                              and ``FILL_BEATS`` as the first does, and
                                              ``FILTER_ROWS`` must read 0. The last beat
                                              (400 or 480) is read back in the same way.
                                              In a fifth part lines 1,152 to 1,159 and
                                              1,408 to 1,415 are filled, the fourth
                                              part's layer starts with its first 320
                                              rows, and after the acknowledge the DMA
                                              sends beats 288 and 352 and no row. Once
                                              the layer finds row 320 unwritten the port
                                              must push beat 288 out with no beat taken,
                                              and a core reset follows before the test.
                                              ``BIST_STATUS``, ``FILTER_ROWS`` and every
                                              counter must then read 0 and ``STATUS``
                                              must show an idle engine. Lines 1,152 to
                                              1,155 must hold beat 288, and the other
                                              twelve lines their data from before the
                                              request, since beat 352 is dropped. In a
                                              sixth part a 2x2 layer on the whole ring
                                              waits for credits while the DMA sends
                                              beats 400 and 401 after the acknowledge,
                                              which must both be taken. A descriptor
                                              offered during the test is taken on the
                                              first edge with ``desc_ready`` at 1, and
                                              its one vector must read both beats from
                                              lines 1,600 to 1,607. Its filter rows are
                                              sent after the test. In a seventh part the
                                              2x2 layer keeps beats 416 and 417, and a
                                              core reset comes 600 cycles after its last
                                              vector, while the test runs. The registers
                                              are read as in the fifth part, and an
                                              eighth part repeats the sixth with beats
                                              440 and 441.
``bist_request_edge``   ``wide_layers``       Ten trials with no descriptor in flight.
                                              Each offers 400 activation beats, back to
                                              back in eight trials and with random gaps
                                              of up to two cycles in two, and requests a
                                              memory test 0 to 157 cycles after the
                                              first beat. ``FILL_BEATS``, cleared before
                                              each trial and read after the test and the
                                              last beat, must be exactly 400.
======================  ====================  ==========================================

Parts 3 to 8 of ``bist_owed_beat`` pass on the RTL as it stands, in
Verilator at both periods and in the four-state simulator at 1.15 GHz,
where ``back_to_back`` with ``bist_owed_beat`` takes 33,231 cycles. In parts
6 and 8 the bench reports the descriptor taken 0 cycles after the ports
reopen. A reset during the test leaves every line unknown, so whether it
dropped the kept beats cannot be seen at the ports. Part 7 therefore checks
the registers after the reset, and part 8 the port's room for two new beats
under the next request. Parts 3 and 4 fail on an RTL whose port closes on
the second kept beat, and parts 5, 6 and 8 each stop first a copy of the RTL
with one fault, while no copy stops first in part 7; run record
port_faults_2 gives these runs and their first failures. The reads of ``BIST_STATUS``, ``FILTER_ROWS`` and ``STATUS`` after
the two resets did not fail on any of these copies.

The sign-off's mutant check catches 30 of 30 mutants of the default draw and
20 of 20 control mutants. ``bist_owed_beat`` catches mutant 9, which holds
``act_leaving & bist_hold`` at 0 in ``held_valid_next`` of the fill port, so
the beat is never held or written. ``FILL_BEATS`` then reads 0x00000440 and
the vector after the test reads 0. The last two parts of ``deferred_clear``
(table below) catch two filter-path mutants. Mutant 20 holds bit 2
of ``~clear_mask`` at 1 in ``g_flags[0]``, so a read of row 2 no longer
removes the row's mark for a waiting clear, and a beat written to the row
after that read is wiped when the clear takes effect. Mutant 109 inverts
``read_row_q == row_q`` in ``flag_at_row``, so a row whose flag a read clears
in that cycle still counts as full, and a descriptor that starts on the row
that the one before it read last reads that row again at once.

==============================  ==========================================  ==========================
Part                            Content and check                           Mutant's first failure
==============================  ==========================================  ==========================
Rows refilled under a clear     Layer E (two blocks on rows 192 to 255      20: layer F stops at row
                                and 0 to 63, ``flt_keep`` 0) is held by     2, and the wait for idle
                                the array after 16 filter vectors, and      times out with
                                ``filter_clear`` is written. Layer F's      ``FILTER_ROWS`` at 62
                                beats to rows 0 to 63 are written as E
                                reads the rows, nearly all before the
                                clear takes effect. F is taken after the
                                clear and must read them.
Layer on the row read last      Layer G reads rows 0 to 63 and layer H      109: H's first filter
                                starts at row 63, both taken while the      vector carries G's
                                array holds their vectors. H's beat to      weights of row 63
                                row 63 is offered 20 cycles after G's
                                last filter vector, and H must send it.
==============================  ==========================================  ==========================
