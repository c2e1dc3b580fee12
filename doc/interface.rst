=====================================
Platte-AGU interface specification
=====================================

Platte-AGU turns tile descriptors into the operand streams of a 64x32 BF16
matrix array. It reads activation lines from eight SRAM banks and filter rows
from four, and sends one 1,024-bit activation vector and one 512-bit filter
vector per cycle at most, each under credit from the array. This document
gives everything that is seen at the ports and registers. The internal
structure and the derivations are in the Platte-AGU specification.

1 Ports
=======

All ports except the register port are synchronous to ``clk``. Every input
is captured in a register at the port and every output leaves a register,
except that the five handshake outputs named in section 9.1 are ANDed with the
core's synchronized reset after their registers. The table below lists the
ports.

=================  =====  =====  ========  =======================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  =======================================
``clk``            in     1                core clock, 1.15 or 1.2 GHz
``rst_n``          in     1                core reset, active low
``desc_valid``     in     1      clk       descriptor offered
``desc_ready``     out    1      clk       descriptor can be taken
``desc_data``      in     256    clk       tile descriptor (section 3)
``desc_done``      out    1      clk       last activation vector of a descriptor
``fill_valid``     in     1      clk       fill beat offered
``fill_ready``     out    1      clk       fill beat can be taken
``fill_addr``      in     10     clk       beat address (section 6)
``fill_data``      in     512    clk       four 128-bit lines
``act_valid``      out    1      clk       activation vector valid
``act_data``       out    1024   clk       eight lanes of 128 bits
``act_last``       out    1      clk       last vector of a weight block
``act_credit``     in     1      clk       one activation credit returned
``flt_valid``      out    1      clk       filter vector valid
``flt_data``       out    512    clk       32 BF16 weights
``flt_last``       out    1      clk       last filter vector of a weight block
``flt_credit``     in     1      clk       one filter credit returned
``reg_clk``        in     1                register port clock, 200 MHz
``reg_rst_n``      in     1                register port reset, active low
``reg_req``        in     1      reg_clk   request, four-phase
``reg_write``      in     1      reg_clk   1 for a write
``reg_addr``       in     8      reg_clk   register word address
``reg_wdata``      in     32     reg_clk   write data
``reg_ack``        out    1      reg_clk   acknowledge, four-phase
``reg_rdata``      out    32     reg_clk   read data, valid while ``reg_ack``
``scan_en``        in     1                scan shift enable
``test_mode``      in     1                test mode, static
``scan_in``        in     16               scan chain inputs
``scan_out``       out    16               scan chain outputs
=================  =====  =====  ========  =======================================

``desc`` and ``fill`` transfers complete on a rising edge of ``clk`` where
valid and ready are both 1. Valid must not depend on ready. An offer may be
withdrawn or changed before the edge that takes it. ``act_valid`` and
``flt_valid`` have no ready: the array must accept every vector, and the
engine sends a vector only while it holds a credit for it.

In functional operation ``scan_en`` and ``test_mode`` must be 0. ``test_mode``
may change only while both ``rst_n`` and ``reg_rst_n`` are asserted.

2 Activation tile
=================

The activation banks hold 2,048 lines of 128 bits (32 KB). A line holds eight
BF16 channels of one pixel, which is one channel group. Logical line ``n``
lies in bank ``n mod 8`` at bank address ``n div 8``. A tile is stored pixel
by pixel with the channel groups innermost, so channel group ``g`` of input
pixel ``(y, x)`` is at logical line::

    line(y, x, g) = (act_base + (y * row_pitch + x) * groups + g) mod 2048

``groups`` is the number of channel groups (channels / 8). ``row_pitch`` is
the number of pixels from one stored row to the next, at least the input
width. A pitch of 3 modulo 8 pixels puts the taps of a packed 3x3 step in
different banks (section 4.3). Software may use the 2,048 lines as one tile or
as two halves chosen by ``act_base``.

3 Descriptor
============

A descriptor describes one convolution of a resident activation tile with one
output-channel block of weights. The table below gives its fields. Bits that
it does not name are ignored.

==============  =========  ==========  ===========================================
Field           Bits       Range       Meaning
==============  =========  ==========  ===========================================
``act_base``    [10:0]     0-2047      line of pixel (0, 0), group 0
``flt_base``    [23:16]    0-255       filter row of block 0, row 0
``flt_keep``    [24]       0-1         1: filter rows stay full after reading
``groups``      [37:32]    1, 2, 4,    channel groups per pixel
                           8-63
``in_height``   [58:48]    1-2047      stored input rows
``in_width``    [74:64]    1-2047      stored input columns
``row_pitch``   [90:80]    1-2047      pixels from one row to the next
``out_height``  [106:96]   1-2047      output rows
``out_width``   [122:112]  1-2047      output columns
``kernel_h``    [131:128]  1-15        filter taps per column
``kernel_w``    [135:132]  1-15        filter taps per row
``stride_y``    [139:136]  0-15        input rows per output row
``stride_x``    [143:140]  0-15        input columns per output column
``dilation_y``  [147:144]  0-15        input rows between taps
``dilation_x``  [151:148]  0-15        input columns between taps
``pad_top``     [155:152]  0-15        padding rows above the input
``pad_left``    [159:156]  0-15        padding columns left of the input
==============  =========  ==========  ===========================================

A stride or dilation of 0 is legal and reads one input position many times.
Padding below and to the right follows from the output size: any position
outside the stored input is padding. A descriptor with a field outside its
range (``groups`` of 3, 5, 6 or 7, for example) gives undefined vectors but
never stops the engine.

4 Activation stream
===================

4.1 Weight blocks
-----------------

The array is weight-stationary. It holds a block of 64 reduction values by 32
output channels, and each activation vector carries the 64 reduction values of
one output pixel for that block, as eight lanes of one channel group each.
Taps are numbered ``t = ky * kernel_w + kx`` in row-major order. A descriptor
has ``B`` weight blocks, mapped to lanes as the table below shows.

===============  ==============================  =================================
``groups``       Block ``b``, lane ``k``          Blocks ``B``
===============  ==============================  =================================
8 or more        tap ``b div Q``,                 ``kernel_h * kernel_w * Q``,
                 group ``8 * (b mod Q) + k``      with ``Q = ceil(groups / 8)``
1, 2 or 4        tap ``b * P + k div groups``,    ``ceil(kernel_h * kernel_w / P)``,
                 group ``k mod groups``           with ``P = 8 / groups``
===============  ==============================  =================================

A lane whose group is not below ``groups``, or whose tap is not below
``kernel_h * kernel_w``, is unused and carries zeros without a read.

4.2 Vector contents and order
-----------------------------

The activation vectors of a descriptor are sent block by block, and within a
block output pixel by output pixel, rows outer and columns inner::

    for b in 0 .. B-1
      for oy in 0 .. out_height-1
        for ox in 0 .. out_width-1
          send one vector

For lane ``k`` with tap ``(ky, kx)`` and group ``g``, the input position is::

    iy = oy * stride_y + ky * dilation_y - pad_top
    ix = ox * stride_x + kx * dilation_x - pad_left

``act_data[128*k+127 : 128*k]`` is ``line(iy, ix, g)`` of section 2 when
``0 <= iy < in_height`` and ``0 <= ix < in_width``, and zero otherwise
(padding) or when the lane is unused. ``act_last`` is 1 on the vector with
``oy = out_height-1`` and ``ox = out_width-1`` of every block. ``desc_done``
is 1 for exactly one cycle per descriptor, in the cycle that carries its last
activation vector (``act_last`` of block ``B-1``).

Descriptors are processed in the order in which they were taken, and their
streams follow one another without overlap.

4.3 Throughput and latency
--------------------------

The engine issues one output pixel per cycle while it holds credits. Lanes
that ask for the same line are served by one read. A lane whose line is in the
reuse window of its bank is served without a read. Two lanes that need
different lines of one bank, or a window line and a new read of one bank, take
two cycles. The reuse window keeps the last ``WINDOW_DEPTH`` lines read from
each bank (1, 2 or 3; the built value is given in the Platte-AGU
specification). A fill beat takes its four banks for one cycle.

On a 3x3, stride-1 layer with 64 channels and on a resident tile, the engine
sends at least 58 activation vectors per 64 cycles over back-to-back
descriptors, while the array returns each credit at most four cycles after it
receives the vector (a loop of 12 cycles from the step's issue) and filter
rows are being refilled. Refilled weights cost the filter banks 64 fill beats
and 64 reads per block, so this holds for blocks of at least 128 output pixels
(116 for exactly 58), and for blocks of at least 64 output pixels when the
weights are resident (``flt_keep`` set). Smaller blocks of P pixels get P
vectors per 64 cycles, since every block takes 64 filter vectors. With 8, 16 or 32 channels the same holds when
``row_pitch`` is 3 modulo 8 and the stride is 1. A descriptor may have to wait
up to 8 cycles for its weight-block table at a change of descriptor, and
blocks shorter than 4 output pixels can lose a cycle at each block change.

Into an idle engine, the first activation vector of a descriptor leaves at
most 16 cycles after the descriptor was taken, when credits are free, no
fill or BIST runs and its first step needs at most one line of each bank.
Every further line that one bank must supply for that step adds a cycle.

5 Filter stream
===============

The four filter banks hold 256 rows of 512 bits, 32 BF16 weights per row, one
row per filter vector. Every weight block has 64 filter rows, one for each of
its 64 reduction values in lane order (lane ``k`` holds reduction values
``8k`` to ``8k+7``). Rows of unused lanes must be written as zeros by
software. Block ``b`` of a descriptor uses rows::

    row(b, r) = (flt_base + 64 * b + r) mod 256,    r = 0 .. 63

The rows form a ring of four blocks. Each row has a full flag. A fill beat to
a row sets its flag. The filter path sends a row only when its flag is set,
and clears the flag after reading the row unless the descriptor's
``flt_keep`` is 1. A fill beat to a row whose flag is set waits in the fill
port until the row has been read (section 6). Descriptors with ``flt_keep``
set reuse resident weights. Streamed weights are refilled by the DMA in ring
order, which is never blocked for good, because a row waits only for the read
of the block four blocks earlier.

Filter vectors are sent in the order ``b``, then ``r``. ``flt_data[128*i+127 :
128*i]`` is filter bank ``i`` at the row, and ``flt_last`` is 1 on ``r = 63``.
A descriptor reads filter rows until it has sent the filter vector with
``flt_last`` of its last block, which can be well after its ``desc_done``.
Counting blocks over all descriptors in order, the first filter vector of
block ``n`` is never sent before the first activation vector of block ``n-1``
has been issued. The filter stream therefore runs at most one block ahead of
the activation stream, which lets the array load one block while it uses the
previous one. The two streams are otherwise independent.

6 Fill port
===========

The DMA writes the banks through 512-bit beats. The table below gives the
meaning of ``fill_addr``.

===============  ================================================================
``fill_addr``    Beat
===============  ================================================================
``0aaaaaaaaa``   activation beat ``a`` (0-511): ``fill_data[128*i+127 : 128*i]``
                 goes to logical line ``4a + i``, for ``i`` = 0 to 3
``1xrrrrrrrr``   filter row ``r`` (0-255): ``fill_data[128*i+127 : 128*i]`` goes to
                 filter bank ``i``; bit 8 is ignored
===============  ================================================================

Every beat writes whole lines. A taken activation beat is written within two
cycles, except under a BIST request, when it is written after the test, or at
once when the port pushes it out, and the test then overwrites it (section
8.3). A taken filter beat is written within two cycles of its row being empty
(section 5), and while it waits ``fill_ready`` is 0. A descriptor taken after
the last beat of its data has been taken reads the new data, unless a BIST has
overwritten it since (section 8.3).

The following outcomes hold where a fill meets other traffic:

* A fill and activation reads of other lines may take place in any order
  relative to each other. The beat takes its four banks for one cycle and the
  reads wait.
* A read of a line whose fill is pending, or a window line whose line is
  being filled, returns the old or the new data. Software must fill only
  lines that no taken descriptor still reads. ``desc_done`` tells when a
  descriptor has sent its last activation vector.
* Filter rows are paced by their full flags, so a filter read always returns
  the data of the last beat written to that row.

7 Credits
=========

Each stream has a credit counter that starts at 16, the depth of the array's
input buffer, after every core reset. Sending a vector takes a credit, and a
cycle with ``act_credit`` (or ``flt_credit``) at 1 returns one. The array must
never return more credits than it was sent vectors. The engine holds credits
for vectors in flight, so it sends nothing while the count is 0.

8 Register port
===============

8.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester
sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and
holds them all until ``reg_ack`` rises. For a read, ``reg_rdata`` is valid
from the rising edge of ``reg_ack`` until ``reg_req`` falls. The requester
then lowers ``reg_req``, and may start the next request once ``reg_ack`` has
fallen. Every request gets exactly one acknowledge, and ``reg_ack`` stays 1
until ``reg_req`` falls. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack``
are both 0 and ``reg_rst_n`` is 1. Every access is carried out in the core clock domain, so its order
against the core's traffic is that of the cycle in which it reaches the core.

8.2 Register map
----------------

``reg_addr`` is a word address. Addresses not listed read 0 and ignore
writes. The table below gives the registers.

=======  ===================  ======  ============================================
Address  Register             Access  Contents
=======  ===================  ======  ============================================
0x00     ``ID``               RO      0x50410101 (0x50410100 before Release 1.4)
0x01     ``CONTROL``          RW      [0] ``count_enable`` (reset 1), [1]
                                      ``filter_clear`` (write 1, reads 0), [2]
                                      ``count_clear`` (write 1, reads 0)
0x02     ``STATUS``           RO      [0] ``idle``, [2:1] descriptors taken and
                                      not done, [3] ``bist_busy``, [12:8]
                                      activation credits, [20:16] filter
                                      credits, [24] fill beat waiting for its row
0x03     ``BIST_CONTROL``     WO      [0] ``start`` (write 1)
0x04     ``BIST_STATUS``      RO      [11:0] fail flags, [16] ``done``, [17]
                                      ``busy``
0x05     ``FILTER_ROWS``      RO      [8:0] rows whose full flag is set
0x08     ``DESC_COUNT``       RO      descriptors done
0x09     ``ACT_VECTORS``      RO      activation vectors sent
0x0A     ``FLT_VECTORS``      RO      filter vectors sent
0x0B     ``BUSY_CYCLES``      RO      cycles in which ``idle`` is 0
0x0C     ``CONFLICT_CYCLES``  RO      cycles in which a step was held
0x0D     ``WINDOW_HITS``      RO      lanes served from a reuse window
0x0E     ``MERGED_LANES``     RO      lanes served by another lane's read or hit
0x0F     ``FILL_BEATS``       RO      fill beats written
0x11     ``WINDOW_CONTROL``   RW      [0] ``window_disable`` (reset 0), from
                                      Release 1.4
=======  ===================  ======  ============================================

The counters at 0x08 to 0x0F are 32 bits wide and wrap. They count while
``count_enable`` is 1 and are cleared by a core reset and by ``count_clear``.
Bits that a register does not name read 0, and ``BIST_CONTROL`` reads 0.
``idle`` is 1 when no descriptor is taken and not done, no taken descriptor
still has filter vectors to send, no vector is in flight, the fill port holds
no beat, no ``filter_clear`` waits and the BIST is not busy. The descriptor
count in ``STATUS`` saturates at 3.

``filter_clear`` clears the full flag of every row that is full when the
write reaches the core. The clear takes effect once every descriptor taken
before the write has sent its last filter vector (section 5), and these
descriptors read the rows as they were. Until then a fill beat to a row that
was full at the write waits in the fill port until that row has been read or
the clear has taken effect, while a beat to an empty row is written and keeps
its flag. Descriptors taken after the write has been
acknowledged read only the rows filled after the clear. ``FILTER_ROWS`` counts
the rows that wait for the clear as full. A conflict cycle counts once
however many lanes were held. The low byte of ``ID`` counts the revisions
of the block's function and register map, which began as metal-only
changes. Its value 0x01 stands for the function and register map of Release
1.4 (the window disable). Releases 1.5 to 1.7 keep it, since they
add no register or field. Software therefore finds one block in all four
releases.

8.3 Memory BIST
---------------

Writing 1 to ``BIST_CONTROL.start`` requests a March C- test of all twelve
macros in parallel. The request is ignored while ``bist_busy`` is 1. It takes
effect in a cycle between the write's ``reg_req`` and its ``reg_ack``. From
then on ``bist_busy`` is 1 and ``desc_ready`` is 0. ``fill_ready`` goes on as
usual while a taken descriptor still has filter rows to read, so that the DMA
can bring them, and is 0 from then until the test ends. The test begins once
the engine is otherwise idle (descriptors already taken finish first, and
their vectors still need credits).

The fill port keeps the activation beats taken under the request for the
test's end, the first in a hold register of its own, which filter rows pass,
and the next in the port register. It writes them once the test has ended,
in the order taken. While the port keeps two activation beats, ``fill_ready``
is 1 only after a taken descriptor has found the next filter row that it
reads unwritten, so that the DMA can bring it. In each cycle in which
``fill_ready`` is then 1, whether a beat is taken or not, the port pushes
the older activation beat out of the hold register to make room. The pushed
beat is written at once, before the test, and the test overwrites its
lines. A DMA
that sends at most one activation beat after the write's ``reg_ack`` while a
taken descriptor still has filter rows to read therefore loses none. An
activation beat taken before the request takes effect is written at once,
and the test overwrites it.

The test writes and reads every line of every macro with all-zero and all-one
lines and takes about 2,600 cycles. At its end ``done`` is set, ``busy`` is
cleared, and fail flag ``k`` is 1 when macro ``k`` read a wrong value
(activation banks 0 to 7 are flags 0 to 7, filter banks 0 to 3 are flags 8 to
11). ``done`` and the flags are cleared by the next start and by a core reset.
After the test the lines of the beats written then hold their data, the
rest of every bank is undefined, every window is empty and every filter
row's full flag is clear.

8.4 Window disable
------------------

While ``WINDOW_CONTROL.window_disable`` is 1, no lane is served from a reuse
window. Every tag of every window is invalid, as after a core reset, and no
read makes one valid. Lanes are then served by reads, merged as before, and
``WINDOW_HITS`` does not count. Writing 0 lets the windows fill again from the
next read. The data at the ports are the same in both states, and throughput
may fall while the bit is 1.

The bit acts at a fixed cycle. Let cycle C be the core cycle in which the
write reaches the register file. The register holds the new value from cycle
C+1. A set bit clears every tag at the end of cycle C+1, so no grant from cycle
C+2 on is a hit. A grant in cycle C+1 may still be a hit and is served from
its window, whose line is still held. A step that is held across cycle C+2
gets every lane that it had not been served by C+1 from a read. After a write
of 0 in cycle C, a read granted in cycle C+1 or later writes its tag, and a
hit on it can be granted from the next cycle on. A core reset clears the bit.
A write that reaches the core before a core reset may be carried out again
after it (section 8.1), so software that sets the bit and then resets the core
must wait for the write's ``reg_ack`` first.

9 Resets
========

9.1 Core reset
--------------

``rst_n`` is synchronized to ``clk`` in both directions. The core enters reset
on the second rising edge of ``clk`` after ``rst_n`` falls and leaves it on the
second rising edge after ``rst_n`` rises, so ``rst_n`` must stay low for at
least two cycles. While the core is in reset, ``desc_ready``, ``fill_ready``,
``act_valid``, ``flt_valid`` and ``desc_done`` are 0, and they change only
just after a rising edge of ``clk``. A descriptor taken on the first or
second rising edge after ``rst_n`` falls is discarded by the reset. A fill
beat taken on those edges may or may not be written, and must be sent again.

A core reset empties the descriptor queue, the pipeline, the fill port and
every reuse window, clears every filter row's full flag, sets both credit
counters to 16, stops a BIST run and clears its status, drops the
activation beats kept for the test's end, and returns every register to its
reset value. The contents of the banks are kept. ``desc_ready``
and ``fill_ready`` rise on the second rising edge after the core leaves reset,
and a transfer on the first edge at which they are 1 is taken.

The array must take its own reset from ``rst_n`` through a two-stage
synchronizer on ``clk``, so that both sides start again with 16 credits and an
empty buffer. The engine sends no vector in the first four cycles after it
leaves reset, which covers a difference of one cycle between the two
synchronizers.

A core reset does not touch the register port. A request that is waiting
when the core enters reset is not acknowledged until the core has left reset,
and it is then carried out on the registers as they are after the reset. A
write that reached the core before the reset may be carried out again after
it. An acknowledge already raised stays 1 through a core reset until
``reg_req`` falls, so a core reset can delay an acknowledge but never cuts
one short or raises a second one. At power-up the register port must be in
reset before the core leaves reset.

9.2 Register port reset
-----------------------

``reg_rst_n`` is synchronized to ``reg_clk`` in the same way and resets only
the register port. While it is in reset ``reg_ack`` is 0. An access that had
reached the core before the reset is carried out in full on the core side and
its acknowledge is dropped. ``reg_rdata`` has no reset and is undefined until
the next read. A request may be started once the register port has left reset
and ``reg_ack`` is 0. The core's traffic, registers and counters are not
affected.

9.3 Test mode
-------------

With ``test_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n`` and
``reg_rst_n`` act directly, and every clock gate is enabled by ``scan_en``. The
flip-flops form 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. The
scan cells have only an inverted output, so each chain inverts a number of
times given in the scan report. Outside test mode ``scan_out`` shows the last
cell of each chain, which may hold any value, and has no meaning.
