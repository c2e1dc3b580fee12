==========================
Platte-AGU specification
==========================

1 Design
========

Platte-AGU is the implicit-GEMM address engine and operand buffer of one
matrix core in a training accelerator. It takes 256-bit tile descriptors,
walks output pixels, filter taps and channel groups, and feeds the core's
64x32 BF16 matrix array without expanding convolutions into matrices in
memory. In each cycle it can send one 1,024-bit activation vector and one
512-bit filter vector, each under credit from the array. Addresses are formed
from the descriptor as the walk proceeds. Padded positions are sent as zeros
without a read, and lines read a few cycles earlier are served again from a
reuse window in front of each activation bank.

The block is one flat level, ``platte_agu``, built in ASAP7 for two speed
grades on one layout: 1.15 GHz (869.565 ps) and 1.2 GHz (833.333 ps), an
eighth of the memory fabric's 9.2 and 9.6 Gb/s pin rates. It contains twelve ``fakeram_256x128`` macros and about 50,000
standard cells. Eight macros are the activation banks, which hold a 32 KB
tile, and four are the filter banks, which hold 16 KB of weights. A flat level
has one clock tree, one IR budget and one sign-off run. The die carries 128
matrix cores with one engine each, and the power grid is sized for all of them
running the power-virus load at once.

What is seen at the ports and registers is given in the Platte-AGU interface
specification and is not repeated here.

The table below gives the only parameter of the design.

================  =======  =======  ==============================================
Parameter         Range    Default  Meaning
================  =======  =======  ==============================================
``WINDOW_DEPTH``  1 to 3   3        lines kept in the reuse window of each
                                    activation bank
================  =======  =======  ==============================================

The window depth moves the cell count more than any other choice, and
throughput does not depend on it. The built value was set after the first
synthesis of the whole design to the depth whose cell count comes nearest
50,000. The table below gives that synthesis at the slow corner, with every
register kept, before scan, clock tree and repair.

================  ===========  ==========  ==================
``WINDOW_DEPTH``  Cells        Flip-flops  Cell area (um2)
================  ===========  ==========  ==================
1                 32,217       9,411       5,067.3
2                 34,687       10,507      5,513.3
3 (built)         37,704       11,635      6,071.8
================  ===========  ==========  ==================

No depth reaches the planned 50,000 cells, so the planned size is corrected
to the figures of depth 3. Placement with scan cells, taps and port buffers
brings the block to about 45,000 cells, and the clock tree and hold buffers
add to that (section 13).

2 Units
=======

Each unit is one module in its own file. Kit cells and macros appear only
inside the wrappers. The table below lists the units.

====================  ====================  ====================================================
Unit                  Module                Function
====================  ====================  ====================================================
Descriptor queue      ``descriptor_queue``  Holds the descriptor port register and two decoded
                                            descriptors, and passes the filter fields of each to
                                            the filter path.
Step walker           ``step_walker``       Walks weight blocks outer and output pixels inner,
                                            one step per cycle, and changes loops without a
                                            bubble. Takes an activation credit for each step.
Address lane (x8)     ``address_lane``      Eight instances inside the step walker. Lane k forms
                                            the line of its tap and channel group by addition,
                                            masks padding and unused lanes, and splits the line
                                            into bank and bank address.
Conflict unit         ``conflict_unit``     Holds the window tags and the held-step register.
                                            Compares tags and lines of all lanes and grants one
                                            source per bank in one cycle.
Activation bank (x8)  ``activation_bank``   One SRAM with its read register, the data ways of
                                            its reuse window and the source select.
Crossbar              ``crossbar``          Routes eight 128-bit bank sources to eight lanes
                                            with the zero mask, and holds the lane assembly and
                                            ``act_data`` port registers.
Filter path           ``filter_path``       Contains the four filter banks and their full flags,
                                            and walks the filter ring under the filter credit.
Fill port             ``fill_port``         Decodes each beat. Writes an activation beat as four
                                            lines in one cycle and holds a filter beat until its
                                            row has been read.
Credit counter (x2)   ``credit_counter``    Activation and filter credits.
Register file         ``register_file``     Registers and counters of the interface
                                            specification, section 8.2.
Register bridge       ``register_bridge``   Four-phase transfer between ``reg_clk`` and ``clk``.
Memory BIST           ``memory_bist``       March C- on all twelve macros in parallel.
Top                   ``platte_agu``        Ports, the two reset synchronizers and the reset
                                            gating of the handshake outputs.
Wrappers              ``sram_256x128``,     SRAM macro, ICG cell, two-flop synchronizer and
                      ``clock_gate``,       reset synchronizer.
                      ``sync_cell``,
                      ``reset_sync``
====================  ====================  ====================================================

3 Pipeline
==========

The activation path is a fixed pipeline from the lane request register to the
``act_data`` port register. The table below gives its stages, numbered by the
cycle that ends in each register.

=====  ============  ==================================  ==============================
Cycle  Stage         Work                                Register at the end
=====  ============  ==================================  ==============================
0      Lane request  walker and lanes form the step      lane request register,
                                                         held-step register
1      Grant         tag compare, duplicate compare,     grant register
                     bank grant
2      Bank input    grant passes the BIST and fill      macro input capture
                     selects to the macro pins
3      Read          SRAM access                         bank read register, window way
4      Source        fresh line or one window way, per   crossbar input register
                     bank
5      Crossbar      8:1 select per lane, zero mask      lane assembly register
6      Port          wire to the north edge              ``act_data`` port register
=====  ============  ==================================  ==============================

Without conflicts a step reaches the port 6 cycles after its lane request.
The array limits this latency to 9 cycles, counting the SRAM read and the
registered ports. Tag compare, duplicate compare and bank grant share cycle 1
because the next grant depends on all three. The SRAM access of cycle 3 is
218 ps in the Liberty of the kit. That view is typical only. The access is
therefore derated by 10% to 240 ps and remains an estimate.

A step whose lanes cannot all be served in its grant cycle stays in the
held-step register of the conflict unit and is granted again from there in the
next cycle. ``step_ready`` is a register, and the walker sees the hold one
cycle later. The lane request register keeps the following step in the
meantime. The held-step register is thus a one-entry skid, and the hold does
not fan out to the walker and the lanes within the grant cycle.

Up to three wire stages may be added where placement needs them, in the paths
of cycles 1, 2, 5 and 6. Three stages bring the latency to the limit of 9 and
the credit round trip to 15 cycles. A stage between the bank read register and
the source stage is not allowed. With it, a hit granted one cycle before a
read that replaces its window way would reach its source stage after the way
had been overwritten.

4 Data layout and traffic
=========================

4.1 Activation tile
-------------------

The activation tile is stored in channel-interleaved layout. A line holds
eight BF16 channels of one pixel (a channel group), the tile is stored pixel by
pixel with the channel groups innermost, and logical line n lies in bank
n mod 8. The exact formula is in the Platte-AGU interface specification,
section 2. With 64 or more channels the eight lanes of a step carry eight
consecutive channel groups of one pixel and tap. These are eight consecutive
lines in eight banks, at any channel count that is a multiple of 8. Software
can use the 2,048 lines as one 32 KB tile or as two 16 KB halves chosen by
``act_base``.

Below 64 channels a step packs 8, 4 or 2 taps (at 8, 16 or 32 channels), and
its lanes read different pixels. For a 3x3 kernel with a dilation of 1, tap
(ky, kx) lies ky * row_pitch + kx pixels after the first tap of the step. The
descriptor therefore carries ``row_pitch`` separately from ``in_width``. At 8
channels and a row pitch of 3 mod 8, the eight taps of the first block fall at
pixel offsets 0 to 7 modulo 8, which are eight different banks. No other
residue does this. The same pitch also keeps the packed steps of 16 and 32
channels free of conflicts. Software sets ``row_pitch`` to 3 mod 8 for packed
3x3 layers, at a cost of at most seven unused pixels per stored row.

The table below counts vectors per 64 cycles from the bank pattern alone, for
3x3, stride-1 layers stored 16 pixels wide, with one source per bank per cycle
and no other losses. A pitch of 16 equals the width, and a pitch of 19 is
3 mod 8.

========  =============  ========  ========
Channels  Taps per step  Pitch 16  Pitch 19
========  =============  ========  ========
8         8              32.0      64
16        4              38.4      64
32        2              53.3      64
64        1              64        64
========  =============  ========  ========

4.2 Weight blocks
-----------------

The array is weight-stationary. It holds a block of 64 reduction values by 32
output channels, loaded as 64 filter vectors of 32 weights. Each activation
vector carries the 64 reduction values of one output pixel for that block.
Lanes are mapped to taps and channel groups as the Platte-AGU interface
specification, section 4.1, gives, and ``act_last`` and ``flt_last`` mark the
last vector of each block.

A block is partly filled when the channel groups do not fill its lanes (96
channels, where the second block of each tap uses lanes 0 to 3) or when the
taps run out (8 channels at 3x3, where the second block holds tap 8 alone).
The unused lanes carry zeros without a read, and the conflict unit serves them
at once. Every block still has 64 filter rows. Software writes the rows of
unused lanes as zeros, and the array needs no mask.

4.3 Credits
-----------

Each stream has a credit counter that starts at 16, the depth of the input
buffer of the array. An activation credit is taken when a step is issued and a
filter credit when a filter row is read. The array may return a credit in
any cycle after it has received the vector. Returned four cycles after it,
the credit comes back 12 cycles after the step's issue, or 15 with three wire
stages. Sixteen credits therefore keep
one vector per cycle flowing with 4 cycles to spare, and 1 with three wire
stages. The filter stream runs at most one block ahead of the activation
stream (Platte-AGU interface specification, section 5). The array takes its
reset from ``rst_n`` through a two-stage synchronizer like the one in the
engine, so that both sides restart with 16 credits.

4.4 Throughput
--------------

On a 3x3, stride-1 layer with 64 channels, the engine sends at least 58
activation vectors per 64 cycles over back-to-back descriptors on a resident
tile. The figure is defined on a resident tile because one tile serves all
output-channel blocks of a layer. Filling a 32 KB tile and then computing on it
would give only 49.5 to 52.4 vectors per 64 cycles. The same figure is
measured at 8, 16 and 32 channels with a row pitch of 3 mod 8.

Filter rows are refilled in the filter-bank cycles that reads leave free. When
weights are streamed, a block takes 64 filter reads and 64 fill beats, and
each beat takes the four filter banks for one cycle. The refill keeps pace
only with blocks of at least 128 output pixels. A block of P output pixels
with P below 128 limits the activation stream to P/128 vectors per cycle, and
to P/64 with resident weights, because the array loads 64 filter vectors per
block. A throughput test with streamed weights needs at least 116 output
pixels per block to reach 58 vectors per 64 cycles.

5 Conflict unit and reuse window
================================

5.1 Grant
---------

In each cycle the conflict unit grants one step, taken from the lane request
register or from its held-step register. For each bank, the lowest-numbered
pending lane of that bank chooses the single source of the bank for the
cycle. The source is the window way that holds the line of that lane if there
is one, and a read of the line otherwise. Any other pending lane that asks for
the same line is served from that source (merged), and the remaining lanes of
the bank are held. Masked lanes are served at once with zeros. A step leaves
when all its lanes have been served, and steps leave in order. A fill beat
takes its four banks in the grant cycle, and those banks grant nothing in that
cycle. A held cycle counts once in ``CONFLICT_CYCLES`` however many lanes are
held.

5.2 Reuse window
----------------

Each activation bank keeps the last ``WINDOW_DEPTH`` lines read from it and
replaces them in FIFO order. The tag of a line enters the window when its read
is granted in cycle 1. Its data land in the way at the end of cycle 3, two
cycles later and before any later hit reaches its source stage. A bank feeds
the crossbar from one source per cycle, so a hit and a new read in one bank in
one cycle are a conflict. A way that is being replaced therefore stays
readable for every hit granted before the read that replaces it. Held lanes
look the tags up again in each cycle, because a way that they hit may have
been replaced while they waited.

The tags stand beside the conflict unit in the south band, which keeps the
one-cycle grant loop off the macro row. The data ways stand with the bank read
registers in the north band. A fill clears every tag that matches a line it
writes, in its grant cycle. The BIST and a core reset empty all windows.

6 Fills, filter ring and BIST
=============================

6.1 Fills
---------

The inputs of each macro pass a select in the bank input stage, in which the
BIST has priority over fills and fills over reads. An activation beat writes
logical lines 4a to 4a+3 in one cycle, and these lie in banks 0 to 3 or in
banks 4 to 7. Lanes that want those banks in the grant cycle of the beat are
held as conflicts. The outcomes where a fill meets reads are those of the
Platte-AGU interface specification, section 6. Software fills only lines that
no taken descriptor still reads.

6.2 Filter ring
---------------

Block b of a descriptor uses filter rows (flt_base + 64b + r) mod 256, so the
256 rows form a ring of four blocks. A 3x3 layer with 64 channels passes 576
rows through this ring in one descriptor. Each row has a full flag in the
filter path, which paces fills against reads. A fill beat sets the flag of its
row. The filter path reads a row only when its flag is set, and clears the
flag after the read unless the descriptor has ``flt_keep`` set. A filter beat
to a row whose flag is set waits in the fill port with ``fill_ready`` at 0
until the row has been read. ``filter_clear`` clears the flags of the rows
full at its write once the descriptors taken before it have read their last
row. The rules as seen at the ports are in the Platte-AGU interface
specification, sections 5 and 8.2.

6.3 Memory BIST
---------------

The BIST runs March C- on all twelve macros in parallel at the core clock. The
algorithm makes 10 accesses per line, and a run takes 2,560 cycles plus the
pipeline, about 2,600 cycles. It starts only when the engine is idle. The
descriptor port is closed from the request on, and the fill port once no
taken descriptor has filter rows to read. A hold register in the fill port
keeps one activation beat taken under the request, which filter rows pass,
and the port register a second, and both are written after the test. With
both full the port opens only while the active descriptor waits for a filter
row that is not written, and in each such cycle pushes the held beat out to
its lines before the test to make room (Platte-AGU interface specification, section 8.3). The
BIST drives the macro pins through the bank
input select and compares ``rd_out`` one cycle after it presents a read.

The project has its own SRAM simulation model, which writes whole lines and
holds its output when it is not read. The model shipped with the kit ORs a
write into the old line and drives X while ``ce_in`` is 0, and is not used.

7 Clocks and modes
==================

7.1 Clocks
----------

The table below lists the clocks by their constraint names, which the sign-off
limits use as well.

============  ===========  ==============  =========  ========================================
Clock         Port         ``func``        ``shift``  Relation
============  ===========  ==============  =========  ========================================
``core_clk``  ``clk``      869.565 ps or   10 ns      main clock, 1.15 or 1.2 GHz grade
                           833.333 ps
``reg_clk``   ``reg_clk``  5 ns            10 ns      asynchronous to ``core_clk`` in
                                                      ``func``, in phase with it in ``shift``
============  ===========  ==============  =========  ========================================

Each grade has a functional SDC of its own. They differ only in the
``core_clk`` period and in the bounds that are one core period long
(section 7.3). The port budgets of section 7.4 are the same in ps for both,
so a layout that meets setup at 833.333 ps meets it at 869.565 ps. The flow
is driven by the 1.2 GHz constraints from synthesis to the routed ECO.

In ``shift`` both clocks are driven from the tester at 10 ns in phase and are
timed together. Uncertainty is 26 ps for setup and 8 ps for hold on both
clocks in both modes.

7.2 Modes
---------

The table below gives the two modes.

=========  ==================================  ========================================
Mode       Case analysis                       Timed inputs
=========  ==================================  ========================================
``func``   ``scan_en`` = 0, ``test_mode`` = 0  all functional ports, with the budgets
                                               of section 7.4
``shift``  ``test_mode`` = 1                   ``scan_en`` and all other ports, 4 ns
                                               each way
=========  ==================================  ========================================

Because ``scan_en`` is timed in ``shift``, its fan-out to the scan
multiplexers and clock gates is timed too.

7.3 Clock domain crossings
--------------------------

The only crossings are the register bridge and the two reset synchronizers.
The bridge passes the request and the acknowledge through ``sync_cell``. The
address, write data and write flag are held by the requester and sampled in
the core domain only after the synchronized request. The read data are held
while the acknowledge is up. These data paths are bounded by a maximum delay
of one ``core_clk`` period in both directions, with clock latency ignored and
no hold check, because their qualifier passes two synchronizer stages. The
request and the acknowledge take the same bound into their first synchronizer
stage. ``rst_n`` and ``reg_rst_n`` enter the design only through
``reset_sync``.

7.4 Port budgets
----------------

Each input is captured in a register at the port and each output leaves
one, except for the five handshake outputs gated by the core reset
(section 8). Budgets count from the mean clock arrival at the port registers,
and minimum delays are 0 in both directions. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs are loaded with 5 fF. The array launches its
credit returns from its edge registers, and they take the same budget as its
inputs. The table below gives the budget of each interface, which is the same
for inputs and outputs, and the time left inside the block after 26 ps of
uncertainty.

=============================  ======  ============  =======  ===========
Interface                      Edge    Clock         Budget   Left inside
=============================  ======  ============  =======  ===========
Array (``act_``, ``flt_``)     north   ``core_clk``  305 ps   538.6 ps
Descriptor (``desc_``)         south   ``core_clk``  390 ps   453.6 ps
Fill (``fill_``)               south   ``core_clk``  480 ps   363.6 ps
Register (``reg_``)            west    ``reg_clk``   2.5 ns   2,474 ps
Scan and test in ``func``      west    ``core_clk``  305 ps   538.6 ps
All ports in ``shift``                 both          4 ns     5,974 ps
=============================  ======  ============  =======  ===========

7.5 Clock tree
--------------

Skew is held within 80 ps over all register and macro clock pins. The twelve
SRAM clock pins load 25 fF each and get separate clock buffers to meet the
60 ps clock slew of sign-off. They arrive at the mean arrival of the
registers or slightly early, but not late, because a late macro clock adds to
the 50 ps input hold of the macro. Cycle 2 can afford the early arrival. The
1,656 macro inputs (138 on each macro) still need two to five hold buffers
each, 3,300 to 8,300 in all, which are placed at the channel mouths.

The clock group of the power report is held to Release 1.1's 4.627 mW at
1.15 GHz and 4.811 mW at 1.2 GHz. Three settings lower it. The tree builder
aims at a fixed 60 ps slew at the registers, the limit of sign-off at the
typical corner, rather than at an aim of its own, which followed the
placement and with it the size of the leaf buffers. Placement prices the
registers' clock pins by their clock, so that the flops of one clock gate
stand together and the gates' output wire is short. Every clock net is
routed at twice the spacing, which lowers the coupling of the leaves that
the clock group pays for in every cycle. The tree builder still adds
buffers of fan-out 1 or 2 above the clock gates so that each gate's branch
ends level with the rest, and their number follows the placement (35 to 150
in the trials of runs tree_2 and route_13). Release 1.5's layout, whose pins
are fixed at Release 1.4's places, drew 150 of them and misses the bound,
which stands as a listed miss of the release.

Hold is repaired to 12 ps after the clock tree and at global routing, and
the routed block keeps at least +14.1 ps at SS and FF, since hold inside a
block reads a few ps worse in the chip's flat timing. Routed wires put the macros' clock stubs
later and the fill clock gate's branch earlier than the estimates do. The
routed ECO therefore works on parasitics extracted as the sign-off extracts
them, with the kit's via resistances, retunes every SRAM clock that has left
its window on the late side, and repairs hold to 15.0 ps.

8 Resets
========

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each passes a
``reset_sync`` of two flops on the clock of its domain, which synchronizes
assertion as well as release. ASAP7 scan flip-flops have no reset pin, so all
registers reset synchronously and the design has no asynchronous reset.
``desc_ready``, ``fill_ready``, ``act_valid``, ``flt_valid`` and ``desc_done``
are ANDed with the synchronized core reset after their port registers. They
are 0 throughout a core reset and change only just after a clock edge, and no
port accepts or sends a transfer while the logic behind it is in reset.
``reg_ack`` is gated in the same way by the synchronized register-port reset.

A core reset alone empties the descriptor queue, the pipeline, the fill port
and the windows, clears the filter flags, sets both credit counters to 16 and
stops the BIST. The bank contents and the register port are kept. A
register-port reset alone resets only the ``reg_clk`` side of the bridge, and
the core goes on. The outcomes at the ports, including a request that is
waiting across either reset, are in the Platte-AGU interface specification,
sections 9.1 and 9.2. The read-data register of the bridge has no reset.

With ``test_mode`` at 1 the synchronizers are bypassed and the reset pins act
directly. ``test_mode`` changes only while both resets are asserted.

9 Clock gating
==============

Each register group of four or more bits that has a load enable is clocked
through a ``clock_gate``, whose test enable is ``scan_en``, so that all flops
shift in ``shift``. A group with a reset value is gated by its enable OR the
reset of its domain, so that the synchronous reset reaches it. Without this, a
credit counter whose enable is 0 in reset would start at 0 or at a random
count. Narrower groups use plain enables, and pipeline registers that load in
each cycle are not gated.

Data-driven self-gating is not used. It raises the scan pattern count (J. Kim,
S. Lee and S. Kang, "Test-Friendly Data-Selectable Self-Gating (DSSG)", IEEE
Transactions on VLSI Systems, vol. 27, no. 8, 2019), and the load enables of
this design already stop the clock of registers that hold.

10 Test
=======

Full scan uses ``SDFHx1`` cells, which replace the flip-flops after the
floorplan with the same threshold voltage. The flops are stitched by location
after global placement into 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
of equal length within one flop. With about 11,300 flip-flops (section 13) a
chain holds about 706. The cell has only an inverted output, and the scan
report gives how many times each chain inverts.

The ``reg_clk`` tree is much shorter than the ``core_clk`` tree. A chain that
passes from ``reg_clk`` flops to ``core_clk`` flops does so through a lockup
latch, transparent while ``reg_clk`` is low, to hold against the difference in
clock latency. No chain ends on the first stage of a synchronizer, so that
this stage drives only the second stage and keeps its full settling time. Scan
shift runs at 100 MHz. The scan shift simulation through all chains and the
BIST run both pass on the final netlist.

11 Floorplan
============

11.1 Outline
------------

The outline is a rectangle with an aspect ratio of 1.6:1 at 50% starting
utilization, counting standard cells and macros over the core. The twelve
macros take 12 x 16.72 x 84 = 16,853.76 um2. The cell area counted is that of
the synthesized netlist that the floorplan reads, before scan cells, taps and
hold buffers. For a cell area A the core is given by::

    core area = (A + 16,853.76 um2) / 0.5
    width     = sqrt(1.6 * core area)
    height    = width / 1.6

The first synthesis at ``WINDOW_DEPTH`` = 3 gave 6,071.8 um2 of cells. With
the core snapped to whole placement sites (0.054 um) and rows (0.270 um), the
outline is frozen at the figures below. RTL freeze is declared at the RTL of
commit a2f0a87, which the first passing sign-off ran on, and the outline
joins the sign-off limits with it. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

=====================  ===============
Quantity               Frozen value
=====================  ===============
Cell area              6,071.8 um2
Core width             270.864 um
Core height            169.290 um
Core area              45,855 um2
Aspect ratio           1.600
Starting utilization   49.99%
Channel width          11.704 um
South band             39.96 um
North band             45.33 um
=====================  ===============

The table below applies the same formulas to the plan's estimate of 5,000 to
7,500 um2 of cells, from which the floorplan was planned.

============================================  =============  =============  =============
Quantity                                      Low            Middle         High
============================================  =============  =============  =============
Cell area (um2)                               5,000          6,250          7,500
Core area (um2)                               43,708         46,208         48,708
Core width (um)                               264.4          271.9          279.2
Core height (um)                              165.3          169.9          174.5
Channel width (um)                            10.6           11.9           13.1
Height left for the bands (um)                81.3           85.9           90.5
North band height (um)                        41.3           45.9           50.5
Cell density in the bands                     23%            27%            30%
Placed utilization after scan, taps and hold  52.7 to 53.5%  52.6 to 53.4%  52.4 to 53.2%
============================================  =============  =============  =============

Two rows of macros would need 168 um of height, which the core does not have,
and the macros stand in one row. The scan swap adds about 820 um2 (11,300
flops at 0.073 um2 each), the taps about 120 um2, and the hold buffers of
section 7.5 240 to 600 um2. The placed utilization therefore ends near 53%, as
the last row of the table shows.

11.2 Macro row
--------------

The macros stand in one row across the core, as six pairs. A
``fakeram_256x128`` has its pins on M4 along one long edge, with ``rd_out``
over the lowest 37 um, ``wd_in`` above it and the address and control pins at
the top. In each pair the west macro is placed R180 and the east one MX. Their
pins then face a shared channel, ``rd_out`` leaves the channel at its north
end, and address and write data enter at its south end. The table below gives
the order from west to east and the instances, which the floorplan finds by
query.

====  =================  ============================================  ===========
Slot  Macro              Instance                                      Orientation
====  =================  ============================================  ===========
1     filter bank 0      ``u_filter_path.g_bank[0].u_sram.u_macro``    R180
2     filter bank 1      ``u_filter_path.g_bank[1].u_sram.u_macro``    MX
3     activation bank 0  ``g_act_bank[0].u_bank.u_sram.u_macro``       R180
4     activation bank 1  ``g_act_bank[1].u_bank.u_sram.u_macro``       MX
5     activation bank 2  ``g_act_bank[2].u_bank.u_sram.u_macro``       R180
6     activation bank 3  ``g_act_bank[3].u_bank.u_sram.u_macro``       MX
7     activation bank 4  ``g_act_bank[4].u_bank.u_sram.u_macro``       R180
8     activation bank 5  ``g_act_bank[5].u_bank.u_sram.u_macro``       MX
9     activation bank 6  ``g_act_bank[6].u_bank.u_sram.u_macro``       R180
10    activation bank 7  ``g_act_bank[7].u_bank.u_sram.u_macro``       MX
11    filter bank 2      ``u_filter_path.g_bank[2].u_sram.u_macro``    R180
12    filter bank 3      ``u_filter_path.g_bank[3].u_sram.u_macro``    MX
====  =================  ============================================  ===========

The pairs abut back to back and the end macros are flush with the core edges,
which leaves the rest of the width to the six channels. Each channel is
(width - 200.64 um) / 6 wide, 10.6 to 13.1 um over the estimate. The macro row
starts about 40 um above the south edge, on a row boundary. Rows are cut over
the channels and along the whole macro row, because ASAP7 rows shorter than
14 um get no tap cell. The channels therefore hold no cells and are left to
routing. They stay narrower than 14 um while the cell area is below about
8,460 um2.

A channel carries at most 278 wires across any cut, which are the inputs and
clocks of its two macros at the south mouth and their 256 read-data wires at
the north end. The narrowest channel offers 295 M3 tracks and 221 M5 tracks
before power straps.

11.3 Bands
----------

The height left over the macro row is split into a south band of about 40 um
and a north band, which takes the rest (41 to 51 um over the estimate) because
it carries the crossbar. The south band holds the descriptor queue, the walker
and lanes, the conflict unit with its tags, the fill staging and the control
and flags of the filter path, with the register file, bridge and BIST at its
west end. The hold buffers of the macro inputs stand at the channel mouths
along its north side. The north band holds the bank read registers above each
channel, the window data ways, the crossbar at the centre and the port
registers along the north edge. The read and port registers of the filter path
stand above the filter pairs.

11.4 Pins
---------

The array ports are on the north edge. The descriptor and fill ports are on
the south edge with ``clk`` and ``rst_n`` in its middle, and the register port
and scan are on the west edge. The ``act_`` pins span the middle of the north
edge over the activation pairs. The ``flt_data`` pins stand above the filter
pairs, bits 0 to 255 in the west and 256 to 511 in the east. The table below
gives the pin counts against the edges at the plan's middle estimate.

======  ====================================  ======  ==========  ================
Edge    Interfaces                            Pins    Span (um)   Mean pitch (um)
======  ====================================  ======  ==========  ================
North   ``act_`` over the activation pairs    1,027   181         0.18
North   ``flt_`` over the two filter pairs    515     91          0.18
South   ``desc_``, ``fill_``, ``clk``,        785     272         0.35
        ``rst_n``
West    ``reg_``, ``scan_``, ``test_mode``,   111     170         1.5
        ``reg_clk``, ``reg_rst_n``
======  ====================================  ======  ==========  ================

The north edge has the densest pins, 0.18 um apart on average. Pins are
placed on M3 on the north and south edges and on M4 on the west edge, because
the M5 and M6 power straps reach the edges. M3 offers a track every 36 nm,
about five for each pin on the north edge.

11.5 Routing layers
-------------------

Signals route on M1 to M7, and M8 and M9 carry power only. One third of the M7
tracks is left free for the network wires of the core by M7 routing blockages
in evenly spaced vertical stripes. The width is divided into nine equal
periods, and the middle third of each is blocked, which gives the top level
bundles about 10 um wide. The LEF abstract shows these stripes as free. Across
the width of 271.9 um of the middle estimate, M7 has 4,248 tracks, and 1,416
of them are left to the top level.

Each of the eight 128-bit bank lines runs the span of the crossbar at the
centre of the north band, so 1,024 horizontal wires cross the middle of the
block. They use M4 and M6 in the north band and M6 over the macro row, where
the macro obstructions cover only M1 to M4. The table below checks the tracks
against the M4 pitch of 48 nm and the M6 pitch of 64 nm in the technology LEF.
An M6 power strap of 0.288 um removes 6.25 tracks with its spacing, and the
two straps in each 5.4 um take 14.8% of M6. About half the wires are planned
for each route. The last row is the case of the first plan, with all the wires
in the north band.

==========================  =======  =======  ===============  ======  =====
Route                       Layers   Tracks   After M6 straps  Wires   Use
==========================  =======  =======  ===============  ======  =====
North band, 45.9 um         M4, M6   1,675    1,569            512     33%
Over the macro row, 84 um   M6       1,312    1,118            512     46%
North band alone            M4, M6   1,675    1,569            1,024   65%
==========================  =======  =======  ===============  ======  =====

The global-route overflow and congestion map of the first placement confirm
the split.

12 Power and IR drop
====================

12.1 Limit
----------

The IR limit of the specification is 3% static drop per rail at 1.25 times the
power-virus power. Static drop is linear in the load current, and the limit is
checked as 2.4% at the virus power itself, which is 16.8 mV of 0.7 V. The
block is fed straight from the bumps and takes the whole limit.

12.2 Virus load and power estimate
----------------------------------

The power virus is a testbench run (power_virus) that reads all banks in each
cycle, misses the window on each access and sends random data through the
crossbar. It uses 64-channel layers with blocks of 64 output pixels and
resident weights, so that the filter banks are read in each cycle as well.
Its activity drives the power and IR analysis. The table below gives the
plan's first estimate beside the power that the sign-off measured on the
routed layout with this run's activity (run ir_phases, corner TT). All the
figures are estimates, because the SRAM views are typical only and the SRAMs'
power is the customer's figure.

==============  ==========  ==========  ==========================================
Item            Estimate    Measured    Basis of the estimate
==============  ==========  ==========  ==========================================
Logic           40 mW       19.9 mW     plan's estimate at the virus load
SRAMs           42 mW       42.2 mW     12 macros at 3.5 mW, the customer's figure
Total           82 mW       62.1 mW     89 mA per rail at 0.7 V, measured
Power density   1.8 W/mm2   1.35 W/mm2  over the frozen outline
==============  ==========  ==========  ==========================================

Each SRAM counts 3.5 mW at full read rate. The Liberty of the kit gives part
of that, and ``power.macro_mw`` in the sign-off configuration adds only the
remainder, derived as the table below shows. The same addition applies to all
twelve instances, and it is taken from the instance with the smallest Liberty
power so that none counts less than 3.5 mW.

==========================================  ========  ==============================================
Item                                        Value     Source
==========================================  ========  ==============================================
SRAM power at full read rate                3.5 mW    customer's estimate, per macro
Liberty power of one SRAM instance, P_lib   3.312 to  instance powers of the virus run on the
                                            3.336 mW  routed layout (3.095 mW internal, 0.129 mW
                                                      leakage, the rest switching)
``power.macro_mw`` for ``fakeram_256x128``  0.19 mW   3.5 mW minus the smallest P_lib, rounded up
==========================================  ========  ==============================================

12.3 Bumps
----------

The bumps sit on a 50 um grid with VDD and VSS alternating, and the nearest
bumps of one rail are 70.7 um apart on the diagonal. The phase of this grid
against the block is not known before chip floorplanning. IR sign-off
therefore takes the worst of four offsets, 0 or 25 um in x and in y, found by
a run of each, and each run checks both rails. Each bump feeds the M9 straps
under its landing pad. The table below counts the bumps over the core at the
plan's middle estimate, with a VDD bump at the lower left corner in the first
phase.

================  =========  =========  ====================
Offset x, y (um)  VDD bumps  VSS bumps  Current per VDD bump
================  =========  =========  ====================
0, 0              12         12         9.8 mA
0, 25             9          9          13.0 mA
25, 0             10         10         11.7 mA
25, 25            8          7          14.6 mA
================  =========  =========  ====================

12.4 Grid
---------

The table below gives the power grid by layer.

=======  ==========  ============================================================
Layer    Direction   Use
=======  ==========  ============================================================
M1, M2   horizontal  followpins on each row
M5       vertical    straps at 5.4 um, and at 2.16 um over the macros, where they
                     take the current of the M4 stripes in each macro
M6       horizontal  straps at 5.4 um, over the macro row as well
M7       vertical    strap pairs in the two thirds of each M7 period left to the
                     block
M8       horizontal  straps 1.6 um wide, a strap of each rail every 10 um
M9       vertical    straps 1.6 um wide, a strap of each rail every 10 um, under
                     the bumps
=======  ==========  ============================================================

The M8 and M9 straps run at half the 20 um pitch of a plain mesh, so that a
16 um bump pad covers an M9 strap of its own rail at each of the four phases.
The drop map of all instances is part of the hand-off.

13 Cell budget
==============

The table below gives the plan's estimate of synthesized cells by unit at
``WINDOW_DEPTH`` = 2, before scan, clock tree and repair. The first synthesis
reports its cells by unit against this table.

================================================  =======  ==========
Unit                                              Cells    Flip-flops
================================================  =======  ==========
Descriptor queue and step walker                  4,000    1,000
Address lanes                                     3,000    300
Conflict unit with tags                           3,500    200
Activation banks, without windows                 4,400    1,100
Reuse windows                                     2,400    2,100
Crossbar with input, assembly and port registers  8,500    3,100
Filter path                                       3,000    1,600
Fill port                                         2,600    1,000
Register file, bridge and credit counters         1,700    800
Memory BIST                                       2,500    100
Total                                             35,600   11,300
================================================  =======  ==========

ASAP7 mapping had given 1.3 to 1.7 times such counts elsewhere, which would
have put the block between 46,000 and 60,500 cells. The first synthesis gave
fewer (the table below, at ``WINDOW_DEPTH`` = 3), because the crossbar's
multiplexers and the window ways map to few wide cells per bit. No window
depth reaches 50,000, so the planned size is corrected to these figures
(section 1). The Vt mix is LVT and RVT, with SLVT at most 25% of cells; the
first synthesis used 3.7% SLVT.

================================================  =======  ==========
Unit (first synthesis, depth 3, flat netlist)     Cells    Flip-flops
================================================  =======  ==========
Crossbar registers                                3,256    3,239
Activation banks with windows (8)                 5,248    5,216
Conflict unit with tags                           1,049    1,023
Descriptor queue                                  586      582
Step walker with address lanes                    793      769
Filter path                                       882      857
Fill port                                         531      526
Register file, bridge and credit counters         457      440
Memory BIST                                       39       37
Reset synchronizers                               4        4
Shared combinational logic                        24,859   0
Total                                             37,704   11,635
================================================  =======  ==========

The flat netlist names every register after its unit, but most gates after
none, so the combinational logic is counted as one line.

14 Sign-off names
=================

The level is ``platte_agu``. Its modes are ``func`` and ``shift``, its clocks
``core_clk`` and ``reg_clk``, and its port prefixes ``act_``, ``flt_``,
``desc_``, ``fill_``, ``reg_`` and ``scan_``. The conv3x3 run of the testbench
prints the throughput as ``FIGURE conv3x3_vectors_per_64 N``, and N must be at
least 58.

15 Spare cells
==============

The block is placed 128 times on the die, so a logic fix found after the base
layers are made must be possible by a change of the metal layers alone. The
layout carries groups of spare cells spread over the logic for that purpose.
From Release 1.3 on the base layers (cells, their places and fill) are frozen
at the release's final database, and a fix may use only these spares and new
metal.

15.1 Mix of a group
-------------------

The mix follows from the cells that the design itself uses and from the fixes
that a metal-only change usually needs. The final netlist of Release 1.2 holds
47,389 cells, which the table below gives by function.

=====================  ======  ==========================================
Function               Cells   Most used
=====================  ======  ==========================================
Scan flip-flop         11,635  SDFHx1 (11,026)
Inverter               10,982  INVx1 (9,653), INVx2 (929)
OR-AND                 7,239   OA332x1, OA331x1, OA22x2, OA211x2
Buffer                 6,619   BUFx2 (4,685), BUFx3, BUFx4
AND-OR                 3,946   AO32x1, AO21x1 (1,331), AO33x2
AND                    1,750   AND2x2, AND3x1
OR                     1,584   OR2x2, OR5x1
NAND                   1,256   NAND2x1 (1,253)
Adder and majority     827     FAx1, MAJx2
XOR and XNOR           575     XNOR2x2 (287), XOR2x2 (273)
NOR                    379     NOR2x1 (373)
OR-AND-invert          277     OAI21x1, OAI22x1
Clock gate             150     ICGx8DC, ICGx4, ICGx3, ICGx2
AND-OR-invert          147     AOI211x1, AOI21x1
Tie, latch, other      23      TIELOx1, DLLx1, CKINVDCx16
=====================  ======  ==========================================

Of these cells 90.0% are RVT, 7.1% LVT and 2.9% SLVT. The typical fixes map
onto a group as follows.

=======================================  ===================================
Fix                                      Spares used
=======================================  ===================================
Register bit with its next-state logic   scan flip-flop, AO22 or AO21, INV
2:1 select                               AO22 with an inverter on the select
Gate on an enable                        NAND2, NOR2, AO21 or OA21
Inverted or buffered copy of a signal    INVx1, INVx2, BUFx2, BUFx4
Hold or slew repair                      BUFx2 (delay), BUFx4 (drive)
One bit of a compare                     XNOR2 into the NAND2 or NOR2 tree
=======================================  ===================================

Each group holds the cells below. A metal-only fix cannot change a cell's size
or threshold voltage, so both are chosen now. All are RVT, as nine tenths of
the design are, because spares idle for the life of most parts and RVT leaks
least of the flavours in use. Each gate has the smallest drive that the flow
allows (the fractional drives are barred for pin access). The second inverter
and buffer are stronger, for fixes that drive long wires or repair slew. The
scan flip-flop is the design's own SDFHx1, so that a spare register is scanned
like the others.

==============  ===================  =====  ==========  ===================
Spare           Cell                 Count  Area (um2)  Inputs tied
==============  ===================  =====  ==========  ===================
Scan flip-flop  SDFHx1_ASAP7_75t_R   2      0.729       D low
Inverter        INVx1_ASAP7_75t_R    1      0.044       low
Inverter        INVx2_ASAP7_75t_R    1      0.058       low
Buffer          BUFx2_ASAP7_75t_R    1      0.073       low
Buffer          BUFx4_ASAP7_75t_R    1      0.102       low
NAND2           NAND2x1_ASAP7_75t_R  1      0.087       low
NOR2            NOR2x1_ASAP7_75t_R   1      0.087       high
AND-OR          AO21x1_ASAP7_75t_R   1      0.087       low
OR-AND          OA21x2_ASAP7_75t_R   1      0.102       high
2:1 select      AO22x1_ASAP7_75t_R   1      0.131       low
XNOR2           XNOR2x2_ASAP7_75t_R  1      0.160       low
Tie low         TIELOx1_ASAP7_75t_R  1      0.044       -
Tie high        TIEHIx1_ASAP7_75t_R  1      0.044       -
Group                                14     1.750
==============  ===================  =====  ==========  ===================

OA21 has no drive below x2 that the flow allows, and XNOR2x2 is smaller than
XNOR2x1 in this library.

15.2 Number and places
----------------------

Every functional standard cell (taps, fill and tie cells aside) must have a
complete group within 20 um, so that a fix's nets stay short. The distance to
a group is the largest Manhattan distance from the cell's centre to the centre
of any of the group's cells. The rows lie in two bands, 0 to 37.80 um south of
the macro row and 126.09 to 169.29 um north of it, and cells can only stand
there. The groups are placed so that every point of both bands, not only the
cells of one layout, lies within 17 um of a group's centre. A group stands on
two rows and is 3.3 um wide, so its cells lie within 2 um of its centre, and a
shift past a tap cell costs at most another 1 um. That leaves every cell within
20 um of every member of some group.

A staggered lattice covers each band with the fewest centres: two rows of
centres 20 um apart in the south band and three rows 28 um apart in the north
band, 29 and 32 groups. The centres are written by a generator script from the
frozen outline and kept as a generated file of the flow.

The 61 groups take 106.7 um2, 1.38% of the design's standard-cell area of
7,731.5 um2 in Release 1.2, inside the band of 1% to 2% (77 to 155 um2). The spares are counted apart in every record and never toward
the design's size. The target for the design's own cells and their area,
spares apart, is to stay within 2% of Release 1.2's 47,389 cells and
7,731.5 um2. The spare check's size rule tests it; Releases 1.6 and 1.7
miss it, as the project's status and its pending list report.

15.3 Ties and clocks
--------------------

Every input of a combinational spare is tied to one of its group's two tie
cells, and every output is left open. The inputs of NOR2 and OR-AND go high,
all others low, so that each tie has loads and a fix finds both constants in
the group.

The spare flip-flops are the exception. A flip-flop whose clock is tied is an
unclocked register, which the timer's setup check reports and the placement
stages and the sign-off's constraint check fail on. Each spare flip-flop
therefore takes a clock, its scan enable is the design's, its D input is tied
low, and it is stitched into the 16 chains like every other flip-flop
(12,569 flops with the enable registers below, in chains of 785 and
786). A register added by a fix is thus
scanned with no change to a chain.

Each chain takes one run of spare flip-flops behind a spare clock gate of
its own. The chains are cut from the design's flip-flops by place as before
(section 10), and the 122 spare flip-flops are taken along the rows of the
lattice, east and west in turn, and cut into 16 runs of 7 or 8. The chains
that take the eighth flop are chosen so that a run ends where the path
crosses the macro row, and every run stands on one side of it. Each run
shifts from an enable register (``spare_clock_NN_enable``, SDFHx1 RVT) whose
D is tied high by a tie cell of its own, so that every chain holds 785 or
786 flip-flops. The run goes into its chain after the core flip-flop nearest
to its first spare, and the re-order of the chains after the clock tree
keeps it whole.

All spare flip-flops of a run but the last are clocked through the run's
gate (``spare_clock_NN_gate``, an ICG), 106 of the 122 in all. The gate's
ENA is the enable register's QN and its test enable is ``scan_en``. In
``func`` the register loads 1 in every cycle, so its QN holds the gate shut
and the gated spares draw no clock power. In ``shift`` the test enable opens
every gate, and the runs shift like the rest of their chain. Because the
enable comes from a register and not from a tie, both timers see a clock
through the gate in both modes, and the gated spares are timed like every
other register.

The last spare of each run stays on the core clock tree and loads its tied D
in every cycle, because its QN feeds a design flip-flop's scan input. A gated
spare holds its own state while its gate is shut, and the equivalence check
cannot decide a design flip-flop whose scan input such a register reaches.
The first spare of a run shifts from the enable register, and every other
gated spare from another spare.

The tree builder places and sizes the spare gates like the design's own and
balances their branches against the rest of the tree. It roots each gate's
branch with its root buffer cell, which drives the run alone, and in the
first layout one run came 27 ps before the register mean at FF. In ``shift``
every register lies on a scan chain from a scan input, so the sign-off
counts every register in the port skew, and that run set it. After the tree
is built, each branch's buffer therefore takes the cell that brings its
farthest flop nearest the register mean at SS and FF with the clock edge
within the tree's 60 ps aim, and a branch still more than 10 ps off tries
other taps for its gate. The routed ECO sizes again any branch that the
extracted wires leave more than 10 ps off (run route_14). The gates, their
enable registers and ties are marked against change and fixed, as the groups
are.

A metal-only fix brings a spare flip-flop into use by the following changes:

* D leaves the tie net and joins the new next-state logic.
* The functional load is added on QN, which keeps driving the next flop of
  its chain. A spare inverter restores the polarity where needed.
* CLK, SI and SE stay as they are, so the register is clocked and scanned
  with no change to the tree or to a chain.
* A gated spare needs its gate open. The fix moves the enable register's D
  from its tie-high net to the tie-low net of the nearest group, so that QN
  drives 0 and the gate passes the clock. The gate's ENA pin is never tied
  high, since the layout tool's timer then passes no edge through the gate.
  Opening a gate makes every spare of its run and the gate's branch toggle
  again. The last spare of each run needs no such change.

15.4 Names and stages
---------------------

Spare instances are named ``spare_gNN_`` with the group number and the cell's
role (for example ``spare_g07_flop0``, ``spare_g07_ao22``), and the tie nets
``spare_gNN_lo`` and ``spare_gNN_hi``.

The groups are placed after global placement and before the chains are
stitched, at their lattice centres and clear of the tap cells, and fixed. The
combinational spares, their ties and the tie nets are marked against change
when they are placed. The spare flip-flops are marked once the tree is built and
the chains are ordered again, before any repair, because the tree builder
connects their clock pins and the re-order connects their scan inputs. Every stage's log counts the spares, and
the final netlist and DEF hold all of them.

15.5 Reach of the lattice
-------------------------

The lattice of section 15.2 covers the whole of both bands, not only the
logic of one layout, so some groups stand in corners and channel ends. A
group is isolated when no functional cell (a standard cell of the design
netlist other than a spare, filler, tap, decap or tie cell) lies within
20 um of its centre. The centre is the mean place of the group's cells, and
the distance is the straight line to the cell's centre. These figures were
measured on the layout of Release 1.3 under the sign-off's virus activity
(run spare_reach, ``make spare-reach``), and they are the first that a
later release with new base layers would change.

No group is isolated. The farthest nearest cell is 15.02 um from group 02,
and the corner groups 00, 14, 29, 39, 50 and 60 have 4 to 395 functional
cells within 20 um. Near groups 13 and 14 every such cell exists for the
spares themselves (a tree buffer that clocks only spare flops, or a buffer
on a spare flop's scan path), and the nearest other cell lies 20.9 and
29.6 um away.

The spare flops' cost on the core clock is given below in uW, at 0.7 V,
the TT corner and 1.15 GHz. The wire is the clock net capacitance that
leads to the flops alone, and the tree buffers are the 13 that clock only
spare flops.

=======================  =====  ==============  ===========  =====  ============  =====
Flops                    Count  Clock pins,     Clock pins,  Wire   Tree buffers  Total
                                internal power  charge
=======================  =====  ==============  ===========  =====  ============  =====
Isolated groups          0      0               0            0      0             0
Groups 13 and 14         4      5.6             1.1          0.6    0             7.2
All spare flops          122    169.6           32.7         63.0   39.0          304.3
=======================  =====  ==============  ===========  =====  ============  =====

The estimate of section 15.3 holds for the pin charge alone. With the wire
and the tree buffers the spares take 134.7 uW of the clock group, and
their clock pins' internal power, 169.6 uW, counts in the sequential group.
The cost is spread over every group. The two flops of one group cost 3.3 to
5.8 uW of their own, and 21.6 uW of the wire is shared by several groups.

Release 1.5's gates (section 15.3) change these figures. On the third
layout of run route_13, which has Release 1.5's netlist and gates, under
its own sign-off run's virus activity, again no group
is isolated, groups 13 and 14 again stand only near cells that serve the
spares, and the 122 spare flops cost 106.5 uW. Their clock pins draw
22.3 uW of internal power and 4.3 uW of charge, the wire that leads to them
alone 42.7 uW, and the gates and tree buffers that clock them alone 37.2 uW.
The 106 gated flops draw nothing while their gates are shut. The rest is the
16 spares that stay on the tree and the gates' own clock pins.

16 Metal-only change of Release 1.4
===================================

This section describes Release 1.4 as it was made. Release 1.5 applied the
change's patches to the RTL, model, bench, cases and reset check, removed
them, and laid the block out again with the change in its base layers. The
change's scripts stay at commit fc3c71a for a later fix of the same kind,
which must keep the wires of the nets that gain pins and route only their
new branches (section 16.4).

Release 1.4 adds a window-disable bit and a new ``ID`` value (Platte-AGU
interface specification, sections 8.2 and 8.4) by a change of the metal
layers alone. The start is Release 1.3's final database, which the frozen
flow rebuilds byte for byte. Cells, their places and the fill stay as they
are, and the change uses spare cells of section 15 and new metal only.

16.1 RTL change
---------------

The frozen RTL, model, bench and cases stay as they are. The change lives as
patches in ``eco/``, which ``make eco-tree`` applies to a copy under
``build/eco/tree``. A patch that no longer applies stops the build. The RTL
patch makes three edits.

- The register file decodes address 0x11. Bit 0 of its write data loads
  ``window_disable``, which the core reset clears, and a read of 0x11
  returns it. ``ID`` becomes 0x50410101.
- Each window tag takes the bit as a reset of its own, ``if (!rst_n ||
  window_disable) tag_valid <= 0``. The tag write, the 24 tag clock gates and
  the way pointers are left as they are. A tag write outranks a clear in the
  frozen RTL, so the bit is not folded into the clear, where a way just
  written could serve a hit in the next cycle.
- The top connects the two.

The bit goes on a new address because the frozen netlist keeps only bits
2:0 of the write data. Bit 3 of ``CONTROL`` would need a new ``reg_clk``
register on both sides of the register bridge, and no spare flip-flop is on
that clock.

16.2 Gate-level change
----------------------

The patched RTL is synthesized by the frozen script in a copy of its own
(``make eco-synth``), and that netlist is the reference of the equivalence
check. Against the frozen netlist, with the new register given a stand-in,
26 compare points differ (``make eco-difference``): the next state of the new
register, of the 24 ``tag_valid`` registers and of ``access_rdata[0]``. The
change carries exactly those functions, as listed below.

- ``window_disable`` is held in a spare flip-flop, whose QN is NOT
  ``window_disable``. Its next state is the core reset AND (write ? write
  data bit 0 : ``window_disable``), where write is ``access_valid`` AND
  ``access_write`` AND an address of 0x11. The address decode reuses the
  frozen netlist's AND of NOT a[7], NOT a[6], NOT a[1] and a[0], and the
  register bridge's outputs.
- In the next-state gates of the 24 tags the core reset enters on 25 pins of
  their own: one on each tag's AND-OR gate, and the B input of the AND that
  joins the core reset with NOT ``bist_clear`` for all 24. These move to one
  new net, ``window_tag_reset_n``, the core reset AND NOT
  ``window_disable``. The new AND sits on the reset path, which had 226 ps
  of slack at 1.2 GHz, and stays off the one-cycle grant loop.
- Read data bit 0 becomes its frozen value OR (address 0x00) OR (address
  0x11 AND ``window_disable``). The frozen value at both addresses is 0.

``eco/plan.py`` finds every net that it taps by query: the register bridge's
outputs and the core reset synchronizer by instance name, the address
decodes by their function over the address bits, and the core reset tree by
tracing buffers and inverters from the synchronizer. It checks that the 25
reset pins reach no register but the 24 tags.

16.3 Spares in use
------------------

The spares were chosen by slack, then by distance. The tag reset's AND had to
leave at least 60 ps on the moved pins by an estimate of its gate and wire
delay, and took the nearest spare that did. Its core reset comes from the
nearest deasserted-high net of the reset tree with no less slack. Groups in
the densest logic (more than 600 cells within 6 um) and in empty channels
(fewer than 50) were left out, since the router could not reach their pins
with every other wire held, and eight spares at most were taken from one
group. The table below lists the 18 spares in use, with the distance from
each to the pins that it serves (``build/eco/plan.rpt``).

===============  =====  ===========================================  ========
Spare            Group  Use                                          Distance
===============  =====  ===========================================  ========
spare_g17_flop0  17     ``window_disable`` (QN is its complement)    4.5 um
spare_g16_nor2   16     ``access_valid`` AND ``access_write``        9.8 um
spare_g17_ao21   17     AND2: NOT a[3] AND NOT a[2]                  4.6 um
spare_g17_ao22   17     AND2: part of address 0x11                   5.9 um
spare_g17_nand2  17     NAND2: part of address 0x11                  0.8 um
spare_g17_nor2   17     NOR2: address 0x11                           2.1 um
spare_g16_nand2  16     NAND2: write to 0x11, inverted               6.0 um
spare_g16_xnor2  16     inverter: write to 0x11                      1.2 um
spare_g17_inv1   17     inverter: ``window_disable``                 1.2 um
spare_g16_ao22   16     select of the next state                     8.9 um
spare_g16_ao21   16     AND2: next state with the core reset         0.7 um
spare_g17_buf1   17     buffer of NOT ``window_disable``             0.5 um
spare_g20_ao21   20     AND2: core reset AND NOT ``window_disable``  21.4 um
spare_g20_buf1   20     buffer of ``window_tag_reset_n``, 25 pins    7.7 um
spare_g17_oa21   17     OR2: a[3] OR a[2]                            6.4 um
spare_g18_nor2   18     NOR2: address 0x00                           12.0 um
spare_g18_ao21   18     read data bit 0 of 0x00 and 0x11             10.4 um
spare_g18_oa21   18     OR2: read data bit 0                         11.5 um
===============  =====  ===========================================  ========

An AND2 is an AO21 with B on its group's tie low, or an AO22 with B1 and B2
there. An OR2 is an OA21 with B on its tie high, and an XNOR2 with B on its
tie low is an inverter. The flip-flop's D moved off its tie, and its QN
drives logic besides the next scan cell. Its CLK, SI and SE are unchanged, so
the scan chains keep their order and length.

16.4 Connections, routing and layers
------------------------------------

``eco/change.tcl`` makes 77 connections and breaks 60 on the routed
database, and 43 nets change. The 11 nets that only lost pins keep their
wires, and ``eco/prune.py`` cuts off the branches that led to the lost pins
and checks that the rest still joins every kept pin. The other 32 nets are
routed again below M6, and their new wires use M2 to M4. The router moves
the wires of neighbouring nets,
so ``eco/route.tcl`` routes in a scratch session in which every other net
is held as special wiring. A held net that the router finds in the way is
routed again in a further run, and ``eco/splice.py`` puts the new routes into
the DEF. Nine nets were moved so, and the run record names them.

The change touches M1 to M6 and V1 to V5 (new wires on M2 to M4, and the
wires that were cut back or removed up to M6). V6, M7, V7, M8, V8 and M9 are
unchanged, which keeps the nine M7 stripes of the top level and the supply
layers as they were.

The change is drawn over the whole block in ``doc/eco_change.png`` and over
the region of the spares in use in ``doc/eco_change_zoom.png`` (``make
eco-picture``). Nets routed again, the nine moved ones included, are cyan,
and nets cut back are magenta, with a magenta cross on every pin that a net
lost. A red dot marks the spare flip-flop in use, yellow dots the spare gates
in use and dim green dots the other spare groups.
