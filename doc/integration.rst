==============================
Platte-AGU integration notes
==============================

Platte-AGU (``platte_agu``) is the implicit-GEMM address engine and operand
buffer of one matrix core. It takes tile descriptors and fill beats from the
DMA on its south edge and sends activation and filter vectors, under credit,
to the 64x32 BF16 array on its north edge. Its registers are reached through
a four-phase port on the west edge. The block is one flat hard macro in ASAP7
with twelve ``fakeram_256x128`` macros in a row across its middle, and the
chip places it 128 times. One layout is signed off at two speed grades, with
``clk`` at 1.15 GHz or at 1.2 GHz. Where a figure differs between them, both
are given. The ports and registers are specified in the
Platte-AGU interface specification and the internals in the Platte-AGU
specification.

Each figure below names the run that gave it. The run records hold the
reports behind them.

1 Views
=======

The block is handed off as the files in the table below. ``make views``
takes the placed database through the clock tree, routing, ECO and GDS merge
and writes the views to ``build/route/views/``. ``make ir-map`` runs the
static IR drop at the four bump phases of section 6.3 and adds the drop map of
the worst phase under ``build/route/views/ir_map/`` (``ir_map_1g2/`` for the
1.2 GHz grade, ``make ir-map-all`` for both). ``make handoff`` collects
both sets into ``build/handoff/`` and reads them back with
``checks/check_views.py``. The script compares the abstract with the DEF, the
GDS, both Liberty views and the netlist (outline, pins, pin and obstruction
layers, and the M7 stripes), prints one line for each comparison and ends with
``PASS  views-check``. The SPEF, the SDC files and the drop files are copied
as the flow wrote them and are not compared.

============================  ==============================================  =================  =====  ================
File                          Contents                                        Corner             Mode   Built by
============================  ==============================================  =================  =====  ================
``platte_agu.gds``            Routed layout with the kit's cell layouts       -                  -      ``make views``
                              merged in. The twelve macros are black boxes
                              that hold only the shapes of their LEF.
``platte_agu.lef``            Abstract with the outline, 2,438 signal pins,   -                  -      ``make views``
                              the VDD and VSS pins on the M9 straps and the
                              obstructions, with the M7 stripes of section
                              2.4 left free
``platte_agu_SS.lib``         Timing model, library ``platte_agu_SS``         SS, 0.63 V, 100 C  func   ``make views``
``platte_agu_FF.lib``         Timing model, library ``platte_agu_FF``         FF, 0.77 V, 0 C    func   ``make views``
``platte_agu.v``              Routed netlist, flat, without fill and tap      -                  -      ``make views``
                              cells
``platte_agu.spef``           Parasitics of the routed layout. The kit has    SS and FF          -      ``make views``
                              one set of extraction rules, so one file
                              serves both corners.
``platte_agu_func.sdc``       Functional constraints of the 1.15 GHz grade    -                  func   ``make views``
                              as timed at sign-off
``platte_agu_func_1g2.sdc``   Functional constraints of the 1.2 GHz grade     -                  func   ``make views``
                              as timed at sign-off
``platte_agu_shift.sdc``      Scan shift constraints as timed at sign-off     -                  shift  ``make views``
``ir_map/drop.png``           Worst drop of both rails per 1 um bin, blue     TT, virus load     func   ``make ir-map``
                              at no drop to red at the 2.4% limit, macro
                              row black
``ir_map/VDD.voltage.csv``    Voltage and location of each instance on VDD    TT, virus load     func   ``make ir-map``
``ir_map/VSS.voltage.csv``    Voltage and location of each instance on VSS    TT, virus load     func   ``make ir-map``
``ir_map_1g2/...``            The same three files at the 1.2 GHz grade       TT, virus load     func   ``make ir-map``
``platte_agu_spares.csv``     Every spare cell with its cell, function,       -                  -      ``make handoff``
                              group and place (section 7.4)
============================  ==============================================  =================  =====  ================

The layout, netlist, parasitics, timing views and constraints come from
runs signoff_9 and signoff_1g2_7, whose layout was built from a clean
checkout of commit c672917 and is the same under both grades'
configurations. The drop maps and the voltage files come from runs
ir_phases_9 and ir_phases_1g2_7 on that layout at bump phase x0_y0. The
Liberty views hold the block's arcs,
which do not depend on the period, so they serve both grades. Both use the
macro's typical Liberty view (section 8).

2 Placement and pins
====================

2.1 Outline and orientation
---------------------------

The block is a rectangle of 270.864 x 169.290 um (45,854.6 um2, aspect ratio
1.600), with its origin at the lower left corner and the core equal to the
die. The outline was frozen with the RTL (runs synth_depth and place_1). The
macros stand in one row across the full width, from y = 39.960 um to
123.960 um.

Only R0 is signed off, and the block must be placed in R0. The array ports
face north and the descriptor and fill ports south, so MX and R180 turn them
away from the array and the DMA. R90, R270 and their mirrors turn the M9
straps and the M3 and M4 pins across their layers' routing directions. MY
keeps the layers but moves the register and scan pins to the east edge, swaps
the two ``flt_data`` halves and moves the M7 stripes of section 2.4 by
1.328 um. With the kit's track offsets on the chip, no x origin would then put
both the M3 pins and the M7 stripes on the chip's tracks. MY also gives the M9
straps a phase against the bumps that the IR drop runs did not cover.

In R0 an origin at a multiple of 2.88 um in x and 0.24 um in y puts every pin,
M7 track and power strap of the block on the chip's tracks, when the chip uses
the kit's track offsets. These steps are the least common multiples of the
M3, M5, M7 and M9 pitches in x (36, 48, 64 and 80 nm) and of the M4 and M8
pitches in y (48 and 80 nm).

2.2 Pins
--------

Pins stand on the north, south and west edges, and the east edge has none.
North and south pins are on M3 (0.018 x 0.037 um) and west pins on M4
(0.084 x 0.024 um), because the M5 and M6 power straps reach the edges. The
table below gives each group with the span that the floorplan allows it. The
spans are computed from the floorplan script and its settings, with the edge
middle at 135.432 um, the macro pair width of 2 x 16.720 + 11.704 = 45.144 um
and the top of the west span at 39.960 - 2.000 - 1.000 = 36.960 um (macro row,
halo and 1 um clearance).

==============================================  =====  =====  =====  =====================
Pins                                            Count  Edge   Layer  Span (um)
==============================================  =====  =====  =====  =====================
``flt_data[255:0]``, ``flt_valid``,             259    north  M3     x 1.000 to 45.144
``flt_last``, ``flt_credit``
``act_valid``, ``act_data``, ``act_last``,      1,027  north  M3     x 45.144 to 225.720
``act_credit``
``flt_data[511:256]``                           256    north  M3     x 225.720 to 269.864
``desc_valid``, ``desc_ready``,                 259    south  M3     x 73.432 to 133.432
``desc_data``, ``desc_done``
``clk``, ``rst_n``                              2      south  M3     x 133.932 to 136.932
``fill_valid``, ``fill_ready``,                 524    south  M3     x 137.432 to 237.432
``fill_addr``, ``fill_data``
``reg_clk``, ``reg_rst_n``, ``reg_req``,        111    west   M4     y 1.000 to 36.960
``reg_write``, ``reg_addr``, ``reg_wdata``,
``reg_ack``, ``reg_rdata``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``
==============================================  =====  =====  =====  =====================

Within its span the pin placer sets each pin for wire length, so the buses are
not in bit order. Only the scan pins are kept in order, as one group
(``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to
``scan_out[15]``). The LEF abstract holds the position of every pin.
``flt_data[128i+127:128i]`` carries filter bank i, so the west half stands
over filter banks 0 and 1 and the east half over banks 2 and 3.

2.3 Blockages and keep-outs
---------------------------

On the north and south edges no pin stands in x = 0.100 + 5.4n to 0.812 +
5.4n um (n = 0 to 50). These ranges enclose the M5 strap pairs (0.240 +
5.4n to 0.552 + 5.4n um, section 6.2), where the grid drops via stacks onto
the edge rails. No pin stands within 1 um of a corner.

Inside the block a placement blockage covers the macro row and its 2 um halo
(y = 37.960 to 125.960 um, full width), and the rows under it are removed. The
channels between the macros therefore hold no cells and are left to routing.

The M1 and M2 rails along the north and south edges are centred on the
edges, VDD on the north edge and VSS on the south edge, and the grid's via
stacks on them reach further out. In the GDS of run release_1 shapes stand
up to 0.023 um past the north and south edges (M5) and none past the east
and west edges, and the abstract's supply pins reach 0.009 um past its
outline. Two copies placed one above the other must therefore never abut,
since the lower copy's VDD rail would touch the upper copy's VSS rail.
Leave a gap of at least one row (0.27 um) between them, in which the top's
own rows or a routing channel may stand. East to west the rails of two
copies meet on the same nets, but no run has checked an abutted pair, so a
DRC run of two copies must decide whether they may touch there.

Over the block, M1 to M6 belong to the block, M7 is free to the top only in
the stripes of section 2.4, and M8 and M9 carry the block's power grid. Top
level signals must cross the block in the M7 stripes alone.

2.4 M7 tracks left to the top
-----------------------------

One third of the M7 tracks is left to the top, in nine vertical stripes over
the full height. The positions follow from the kit's M7 tracks, at x = 0.016 +
0.064i um, 4,232 of them across the width. The floorplan divides them into
nine periods of 3 x floor(4,232 / 27) = 468 tracks (29.952 um) and blocks the
middle 156 tracks of each period for the block's router, 4 nm past the outer
tracks. The last 20 tracks, east of x = 269.52 um, lie in no period and stay
with the block. The table below gives the stripes, which the LEF abstract
shows free.

======  ===================  ================  ===============
Stripe  Free region x (um)   First track (um)  Last track (um)
======  ===================  ================  ===============
0       9.996 to 19.924      10.000            19.920
1       39.948 to 49.876     39.952            49.872
2       69.900 to 79.828     69.904            79.824
3       99.852 to 109.780    99.856            109.776
4       129.804 to 139.732   129.808           139.728
5       159.756 to 169.684   159.760           169.680
6       189.708 to 199.636   189.712           199.632
7       219.660 to 229.588   219.664           229.584
8       249.612 to 259.540   249.616           259.536
======  ===================  ================  ===============

Each stripe is 9.928 um wide and holds 156 tracks at a pitch of 0.064 um. The
nine stripes hold 1,404 of the 4,232 tracks, which is the 33.2% reserved by
the floorplan, and the floorplan check finds no wire in them on the final
DEF of run signoff_9. The block's M7 power straps stand in the other two thirds of
each period (section 6.2).

3 Clocks and timing
===================

3.1 Clocks
----------

The table below gives the two clocks by their constraint names.

============  ===========  =======================  ======================  ===============================
Clock         Port         ``func``                 ``shift``               Driven by
============  ===========  =======================  ======================  ===============================
``core_clk``  ``clk``      869.565 ps (1.15 GHz)    10 ns, in phase with    the matrix core's clock, shared
                           or 833.333 ps (1.2       ``reg_clk``             with the array (the tester in
                           GHz)                                             shift)
``reg_clk``   ``reg_clk``  5 ns (200 MHz),          10 ns, in phase with    a 200 MHz clock of the
                           asynchronous to          ``core_clk``            chip, not related to
                           ``core_clk``                                     ``clk`` (the tester in
                                                                            shift)
============  ===========  =======================  ======================  ===============================

Sign-off used 26 ps of setup and 8 ps of hold uncertainty on both clocks in
both modes, derates of 5% on all delays and 10% on the macros' cell delays.
Inside the block the ``reg_clk`` tree is delayed at its root to within 10 ps
of the core tree's mean register arrival, so both clock pins have about the
same insertion delay. In shift the block is timed with ``clk`` and
``reg_clk`` in phase at its pins and no skew between them beyond the
uncertainty. Chains pass from ``reg_clk`` flops to ``core_clk`` flops only
through lockup latches, so skew between the two pins at the top adds to
those three crossings alone, and the top must time them with this block's
shift view.

The top must balance its clock at the array's and the DMA's registers to the
block's mean register arrival. On the layout of run signoff_9 the mean
``core_clk`` arrival at the registers was 250.6 ps after ``clk`` at SS and
154.1 ps at FF, and the latest clock pin was reached at 265.0 and 169.1 ps.
The ``reg_clk`` registers' mean was 241.2 and 126.6 ps. The arrivals are the
same at both grades. The Liberty
views carry the arrival in their arcs. A clock tree built at the top must be
given it as the insertion delay of the ``clk`` pin.

3.2 Port budgets
----------------

Each input is captured in a register at the port and each output leaves one,
except the five handshake outputs that are gated by the core reset after
their registers (section 4). Budgets count from the mean clock arrival at the
port registers. In the constraints the reference is the register whose
arrival lies nearest the mean of all registers at SS and FF, and the port
registers arrive within 12.0 ps of the mean at SS and 15.0 ps at FF in
``func`` by the skew script, and within 15.0 ps over every mode and corner
by the sign-off (runs signoff_9 and signoff_1g2_7), against a limit of 5% of
the period, 43.5 ps at 1.15 GHz and 41.7 ps at 1.2 GHz.
An input budget runs from the reference edge to the input's arrival at the
pin, and an output budget from the pin to the capturing edge at the top. The
table below gives the budgets, which are the same for inputs and outputs and
the same in ps at both grades, and the time left inside after 26 ps of
uncertainty at each grade.

=============================  ============================  ===========  ============  ========  ===================
Interface                      Ports                         Edge         Clock         Budget    Left inside,
                                                                                                  1.15 / 1.2 GHz
=============================  ============================  ===========  ============  ========  ===================
Array                          ``act_*``, ``flt_*``          north        ``core_clk``  305 ps    538.6 / 502.3 ps
Descriptor                     ``desc_*``                    south        ``core_clk``  390 ps    453.6 / 417.3 ps
Fill                           ``fill_*``                    south        ``core_clk``  480 ps    363.6 / 327.3 ps
Register                       ``reg_*`` but ``reg_clk``     west         ``reg_clk``   2,500 ps  2,474 ps
Scan, test and core reset      ``scan_*``, ``test_mode``,    west, south  ``core_clk``  305 ps    538.6 / 502.3 ps
in ``func``                    ``rst_n``
All ports in ``shift``         all                           all          both          4,000 ps  5,974 ps
=============================  ============================  ===========  ============  ========  ===================

Minimum delays are 0 in both directions. At sign-off the inputs were driven by
``BUFx4_ASAP7_75t_R`` and the outputs loaded with 5 fF. ``rst_n`` is also
bounded at one core period (869 ps, or 833 ps at 1.2 GHz) and ``reg_rst_n`` at
5,000 ps to the first stage of their
synchronizers, with clock latency ignored and no hold check. The paths between
``core_clk`` and ``reg_clk`` lie inside the register bridge and need nothing
from the top.

3.3 Timing views
----------------

Each Liberty view is a timing model of the routed block, written from the
final database and SPEF with the clock tree propagated, in the ``func`` mode.
Each corner's view is written in a session of its own that loads only that
corner's cell libraries and the macro's typical view. With both corners loaded
the model would take the slow corner's clock-to-output into the fast view and
hide hold at the top. The constraints read for the model are those of
``func`` at 1.2 GHz without ``set_driving_cell``, which the model would count into every
arc of the clock port. The top's own drivers are therefore timed against the
view.

The views leave out the ``shift`` mode and the TT corner. For shift timing and
for flat timing at the top, the netlist, SPEF and SDC views of section 1 are
used.

3.4 Results and hold margin
---------------------------

The table below gives the timing of the signed-off layout at each grade.

==============================  ==================  ==================  ===============  ======================
Figure                          1.15 GHz            1.2 GHz             Limit            Runs
==============================  ==================  ==================  ===============  ======================
Setup slack, SS, ``func``       +67.2 ps            +31.0 ps            0                signoff_9,
                                                                                         signoff_1g2_7
Setup slack, SS, ``shift``      +1,568 ps           +1,568 ps           0                both
Hold slack, FF, both modes      +15.1 ps            +15.1 ps            0                both
Hold slack, SS, both modes      +23.4 ps            +23.4 ps            0                both
Clock skew                      31.2 ps             31.2 ps             80 ps            both
Skew with the SRAM clock pins   28.9 ps at SS,      same                80 ps, no        own script, signoff_9
                                40.0 ps at FF                           SRAM late
SRAM clocks before the mean     4.7 to 11.0 ps at   same                none after the   own script, signoff_9
                                SS, 19.8 to 25.1                        mean
                                ps at FF
Port register skew              11.9 ps at SS in    same                43.5 / 41.7 ps   both
                                ``func``, 15.0 ps
                                in every mode
Clock slew at TT                40.7 ps             40.7 ps             60 ps            both
==============================  ==================  ==================  ===============  ======================

Hold inside the block is repaired to 12 ps of margin after the clock tree
and on global routes, and the routed ECO repairs it to 15.0 ps on the
flow's own extraction of the routed layout. Each repair mends only
the ends under its margin. The worst hold slack at sign-off is +15.1 ps at
FF in both modes, beyond the 8 ps of hold uncertainty, on a scan path from
an activation window register into a crossbar input register
(``g_act_bank[4].u_bank.g_way[1].line[47]`` to
``u_crossbar.g_input[4].line[117]``), and it is the same at both grades. A
flat timing run at the top may use 14.1 ps of it inside the block before
hold fails, as in Release 1.1; the block keeps the other 1.0 ps. The worst path into a macro, the fill data into the write-data
pins, rests on the macro's typical view.

The sign-off's clock skew of 31.2 ps is the spread of the register clock
pins. The SRAM clocks have a branch of their own from the root (a trunk
buffer, a buffer for each group of six channels and one for each pair of
macros), which the register tree sees only as two pins near its root, and
they come 4.7 to 11.0 ps before the register mean at SS and 19.8 to 25.1 ps
at FF. The scan chains are ordered by clock leaf, which the top need not
know: their ends and lengths are those of section 7.

4 Resets
========

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each passes a
two-flop synchronizer on its own clock that synchronizes assertion as well as
release, and every register resets synchronously. Both clocks must therefore
run while their resets are low, and each reset must stay low for at least two
cycles of its clock. The table below gives what each reset does alone and the
first access it allows (Platte-AGU interface specification, sections 9.1 and
9.2).

=============  ==========================================  ==================  ==========================================
Reset          Clears                                      Keeps               First legal access after release
=============  ==========================================  ==================  ==========================================
``rst_n``      Descriptor queue, pipeline, fill port,      Bank contents and   The core leaves reset on the second
               reuse windows, every filter row's full      the register port   rising edge of ``clk`` after ``rst_n``
               flag, registers and counters. A BIST run                        rises. ``desc_ready`` and ``fill_ready``
               stops, its status clears and the                                rise on the second edge after that, and
               activation beats kept for its end are                           a transfer on the first edge at which
               dropped. Both credit counters are set to                        they are 1 is taken. No vector is sent
               16.                                                             in the first four cycles out of reset.
                                                                               A register request that waited across
                                                                               the reset is acknowledged after it.
``reg_rst_n``  The ``reg_clk`` side of the register        The core, its       A request may start once the port has
               bridge. ``reg_ack`` is 0 in reset and       traffic, registers  left reset (second rising edge of
               ``reg_rdata`` is undefined until the next   and counters        ``reg_clk`` after ``reg_rst_n`` rises)
               read.                                                           and ``reg_ack`` is 0.
=============  ==========================================  ==================  ==========================================

While the core is in reset, ``desc_ready``, ``fill_ready``, ``act_valid``,
``flt_valid`` and ``desc_done`` are 0 and change only just after a rising edge
of ``clk``. A descriptor taken on the first or second rising edge after
``rst_n`` falls is discarded. A fill beat taken on those edges may or may not
be written, and the DMA must send either again.

The array must take its reset from ``rst_n`` through a two-stage synchronizer
on ``clk`` of the same kind, with assertion synchronized too, so that both
sides restart with 16 credits and an empty buffer. The engine sends no vector
in its first four cycles out of reset, which covers one cycle of difference
between the two synchronizers. The array's copy of ``rst_n`` should therefore
meet the same bound as the engine's, one core period (869 ps at 1.15 GHz,
833 ps at 1.2 GHz).

``test_mode`` must be 0 in operation and may change only while both resets
are asserted, because it bypasses both synchronizers.

5 Array, DMA and register port
==============================

5.1 Credits and throughput
--------------------------

Each stream starts with 16 credits after a core reset, the depth of the
array's input buffer, and the engine sends a vector only while it holds a
credit (Platte-AGU interface specification, section 7). The throughput target
of 58 activation vectors per 64 cycles, on a 3x3, stride-1 layer over a
resident tile, holds while the whole credit loop takes at most 12 cycles, from
the issue of a step to the return of its credit. In the testbench the array
returned each credit four cycles after it consumed the vector, which closes
that 12-cycle loop. The array and any register stage that the chip puts on
the vector or credit wires must fit within those four cycles. Sixteen credits
leave four more cycles of loop in hand (Platte-AGU specification, section
4.3), but loops of 13 to 16 cycles were not simulated.

The table below gives the throughput that the testbench measured in run
signoff_9. The bench counts cycles, and run signoff_1g2_7 gave the same
figures at 833.333 ps.

=========================================  =======================================  ===========
Figure                                     Conditions                               Vectors/64
=========================================  =======================================  ===========
``conv3x3_vectors_per_64``                 64 channels, 12-cycle credit loop,       64.0
                                           filter rows refilled during the run
``conv3x3_c8``, ``_c16``, ``_c32``         8, 16 and 32 channels, row pitch 19      64.0 each
``conv3x3_credit12_vectors_per_64``        64 channels, each credit returned 12     48.92
                                           cycles after its vector (recorded, not
                                           checked)
``fill_order_refill_vectors_per_64``       activation refill during traffic         51.3
=========================================  =======================================  ===========

The credit12 figure shows what a slow array costs. With credits returned 12
cycles after each vector, 16 credits no longer cover the loop and the engine
falls below the target.

5.2 Filter-ring refill
----------------------

The 256 filter rows form a ring of four weight blocks, and each row has a
full flag (Platte-AGU interface specification, sections 5 and 8.2). The DMA
follows these rules when it refills weights.

* Rows are refilled in ring order, row (``flt_base`` + 64b + r) mod 256 for
  block b. A filter beat to a full row waits in the fill port with
  ``fill_ready`` at 0 until that row has been read, and every beat behind it
  waits too.
* Streamed weights keep pace only with blocks of at least 128 output pixels
  (116 for exactly 58 vectors per 64 cycles). Smaller blocks should use
  resident weights (``flt_keep`` set).
* Rows of unused lanes are written as zeros.
* A row read by a descriptor with ``flt_keep`` set stays full. To replace
  resident weights, software writes ``CONTROL.filter_clear`` first, or the
  first beat to such a row waits until the next clear. ``filter_clear`` also
  releases a waiting beat. The clear takes effect once every descriptor taken
  before it has sent its last filter vector, which can come after its
  ``desc_done``, so software may write it at ``desc_done`` and let the DMA
  send the next layer's rows at once. Descriptors that are to use the new
  rows are sent after the write has been acknowledged.
* After a memory test every flag is clear and the rows are undefined.

5.3 Fill ordering
-----------------

The fill rules are given in the Platte-AGU interface specification, section
6. Those that the DMA's sequencing must follow are these.

* Activation lines are filled only when no taken descriptor still reads them.
  ``desc_done`` marks the last vector of each descriptor. The two 16 KB halves
  selected by ``act_base`` let one half be filled while the other is read.
* A descriptor taken after the last beat of its data has been taken reads the
  new data, unless a BIST has overwritten it since (section 7.3), so it may
  follow that beat at once.
* An activation beat takes four banks for one cycle. The throughput target is
  defined on a resident tile, and a refill during traffic costs vectors
  (section 5.1).
* From a BIST request until the test ends, the fill port keeps two
  activation beats for the test's end and never stops a filter row that a
  taken descriptor waits for. To take that row it pushes the older kept beat
  out before the test, which then overwrites its lines, so at most one
  activation beat is sent while filter rows are still owed (section 7.3).

5.4 Register access
-------------------

The register port is a four-phase handshake on ``reg_clk`` with one access at
a time (Platte-AGU interface specification, section 8.1). The requester holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` until
``reg_ack`` rises, takes ``reg_rdata`` while ``reg_ack`` is high, and starts
the next request once ``reg_ack`` has fallen. Each access is carried out in
the core clock domain. Unlisted addresses read 0 and ignore writes, and the
``ID`` register reads 0x50410101, which makes it a simple first access after
reset. The register map is in section 8.2 of the same specification.

6 Power
=======

6.1 Load
--------

The power-virus run of the testbench reads every bank in every cycle, misses
the windows and sends random data through the crossbar. The table below gives
its power at TT on the routed layout at each grade. Each SRAM counts 3.5 mW
at 1.15 GHz and 3.65 mW at 1.2 GHz (section 8).

==================  ===========================  ===========================  ========================
Item                1.15 GHz                     1.2 GHz                      Runs
==================  ===========================  ===========================  ========================
Logic               20.0 mW                      20.8 mW                      signoff_9,
                                                                                  signoff_1g2_7
Clock network       4.48 mW of the logic         4.66 mW of the logic         both
SRAMs               42.2 mW (12 x 3.52 mW)       44.1 mW (12 x 3.68 mW)       both
Total               62.2 mW                      64.9 mW                      both
Current per rail    88.9 mA at 0.7 V             92.7 mA at 0.7 V             both
128 instances       7.97 W, 11.4 A per rail      8.31 W, 11.9 A per rail      both
==================  ===========================  ===========================  ========================

The clock network is the clock group of the timer's power report: tree
buffers, the SRAM clock buffers and the clock gates, without the
flip-flops' and SRAMs' clock pins (``make clock-power``). The IR runs of
each phase gave the same power. The SRAM share is an estimate (section 8).

6.2 Grid
--------

The table below gives the block's power grid, from the grid script and its
settings. Positions are strap centres from the block's origin, and each pitch
is that of one rail.

==========  ==========  =========  ===========  ===================  ====================
Layer       Direction   Width      Pitch        VSS at               VDD at
==========  ==========  =========  ===========  ===================  ====================
M1, M2      horizontal  0.018 um   0.54 um      on the cell rows     on the cell rows
M5          vertical    0.120 um   5.4 um       x 0.300              x 0.492
M5, macros  vertical    0.120 um   2.16 um      macro x + 0.540      macro x + 0.732
M6          horizontal  0.288 um   5.4 um       y 0.513              y 0.897
M7          vertical    0.544 um   29.952 um,   x 4.208 and 24.176   x 5.232 and 25.200
                                   two pairs
M8          horizontal  1.600 um   10 um        y 2.000              y 7.000
M9          vertical    1.600 um   10 um        x 2.000              x 7.000
==========  ==========  =========  ===========  ===================  ====================

The M9 straps run the full height and are the block's power pins. Each rail
repeats every 10 um, so a 16 um bump pad covers an M9 strap of its own rail
at any phase.

6.3 Bump phases
---------------

The bumps sit on a 50 um grid with VDD and VSS alternating. Their phase
against the block is set only at chip floorplanning, so the static drop was
run with a VDD bump at each of four offsets from the block's origin, each
feeding the M9 straps under its pad. The table below gives the drop at the
virus load at TT. The bump counts are those that feed the block in the
sign-off's bump files.

=========  ==========  =========  =================  =================  =================  =================
Phase      VDD bump    Bumps,     VDD drop,          VSS drop,          VDD drop,          VSS drop,
           at (um)     VDD / VSS  1.15 GHz           1.15 GHz           1.2 GHz            1.2 GHz
=========  ==========  =========  =================  =================  =================  =================
x0_y0      0, 0        12 / 12    1.122% (7.85 mV)   1.444% (10.1 mV)   1.166% (8.16 mV)   1.501% (10.5 mV)
x25_y0     25, 0       12 / 10    1.300% (9.10 mV)   1.255% (8.78 mV)   1.351% (9.45 mV)   1.304% (9.13 mV)
x0_y25     0, 25       12 / 12    1.250% (8.75 mV)   1.384% (9.69 mV)   1.301% (9.11 mV)   1.439% (10.1 mV)
x25_y25    25, 25      12 / 10    1.279% (8.95 mV)   1.294% (9.05 mV)   1.330% (9.31 mV)   1.345% (9.41 mV)
=========  ==========  =========  =================  =================  =================  =================

Every phase passes at both grades (runs ir_phases_9 and ir_phases_1g2_7).
The worst instance at both grades is the root buffer of a gated branch,
``clkbuf_0__13988_``, in the north band at (137.214, 158.76) um, with
10.5 mV on VSS at phase x0_y0 at 1.2 GHz. The figure below shows the drop
of every instance at that phase and grade.

.. figure:: ir_map.png

   Static drop per 1 um bin under the virus load at 1.2 GHz, worst of both
   rails, phase x0_y0, blue at no drop to red at 2.4%, macro row black (run
   ir_phases_1g2_7).

Only these four offsets were run. The chip floorplan must place every
instance so that its bumps fall at one of them, or run the drop again at the
offset that it uses.

6.4 IR budget at the top
------------------------

The limit is 3% static drop per rail at 1.25 times the virus power. Static
drop scales with current, so it is checked as 2.4% (16.8 mV) at the virus
power. The analysis feeds ideal sources straight onto the block's M9 straps
under each pad, so the block takes the whole limit. Anything that the chip
puts between a bump and those straps (the pad and its vias, a redistribution
layer or a chip-level grid) adds its drop to the block's and must fit in the
margin that is left.

At the worst phase of each rail the block uses, at 1.15 GHz, 10.1 mV of VSS
(x0_y0) and 9.10 mV of VDD (x25_y0) (run ir_phases_9). That leaves 6.7 mV on
VSS and 7.7 mV on VDD at the virus power, or 8.4 mV and 9.6 mV of the 21 mV
that 3% allows at 1.25 times that power. At 1.2 GHz it uses 10.5 mV of VSS
(x0_y0) and 9.45 mV of VDD (x25_y0) (run ir_phases_1g2_7), which leaves
6.3 mV and 7.3 mV at the virus power, or 7.9 mV and 9.2 mV at 1.25
times it. Once the instances' phases are known, the
row of each phase in section 6.3 gives its own margin.

7 Test
======

7.1 Scan chains
---------------

Every flip-flop is an ``SDFHx1`` scan cell of the same threshold voltage,
swapped in after the floorplan and stitched by location after global
placement. After the clock tree each chain is ordered again leaf by leaf,
keeping its flops, its ends, its lockup latch and its synchronizer pairs, so
that most hops join two flops of one clock leaf. The table below gives the
chains.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Chains                 16, from ``scan_in[i]`` to ``scan_out[i]``
Scan cells             12,569, of which 122 are spare flops and 16 the spare
                       clock gates' enable registers (run signoff_9 netlist)
Lengths                786 flops on chains 0, 1 and 8 to 14, 785 on chains 2 to 7
                       and 15 (run signoff_9 netlist)
Inversions             Each scan cell has only an inverted output. Chains 0, 1
                       and 8 to 14 pass data to ``scan_out`` uninverted and
                       chains 2 to 7 and 15 inverted (run signoff_9 netlist)
Lockup latches         ``DLLx1_ASAP7_75t_R``, named ``scan_lockup_<chain>``,
                       transparent while ``reg_clk`` is low, where a chain passes
                       from ``reg_clk`` flops to ``core_clk`` flops: one each on
                       chains 3, 4 and 5 (run signoff_9 netlist)
Order in a chain       ``reg_clk`` flops first, then ``core_clk`` flops. A
                       synchronizer's first stage shifts straight into its
                       second stage, and no chain ends on a first stage.
Shift                  100 MHz, ``clk`` and ``reg_clk`` in phase from the tester,
                       port budgets 4 ns each way
Shift time             786 cycles (7.86 us) per load
Port buffers           ``BUFx2_ASAP7_75t_R`` on every ``scan_in`` and
                       ``scan_out``
=====================  ==========================================================

Test mode is entered with both resets asserted. ``test_mode`` and ``scan_en``
rise, four clock cycles pass and the resets are released. With ``test_mode``
at 1 the reset synchronizers are bypassed and ``rst_n`` and ``reg_rst_n`` act
directly. ``scan_en`` selects the scan input of every flop and is timed in
``shift``, fan-out included. In ``func`` both pins are held at 0.

The scan shift simulation passes on the final netlist, 128 bits through each
chain (runs signoff_9 and signoff_1g2_7). It does not check the capture
cycle, and the sign-off has no fault-coverage item (run signoff_9 lists it as
not applicable). Outside
test mode ``scan_out`` shows the last cell of each chain and has no meaning
(Platte-AGU interface specification, section 9.3). It is unknown after reset
in a gate-level simulation.

7.2 Clock gates
---------------

Every clock gate is an ``ICGx1_ASAP7_75t_R`` whose test enable is
``scan_en``. With ``scan_en`` at 1 every gate is open, so every flop shifts.
With ``scan_en`` at 0 the gates follow their functional enables, in ``func``
and in the capture cycles of a test.

7.3 Memory BIST
---------------

The BIST runs March C- on all twelve macros in parallel at the core clock,
with all-zero and all-one lines (Platte-AGU interface specification, section
8.3). It is run through the registers as follows.

#. Write 1 to ``BIST_CONTROL.start`` (0x03, bit 0). A start while
   ``bist_busy`` is 1 is ignored.
#. From the request on, ``bist_busy`` is 1 and ``desc_ready`` is 0.
   Descriptors already taken finish first, so the array must keep returning
   credits and the DMA must keep sending their filter rows. ``fill_ready``
   stays as usual until no taken descriptor has filter rows to read, and is
   0 from then until the test ends. The port keeps the first activation
   beat taken under the request in a hold register, which filter rows pass,
   and the second in the port register, and writes both after the test.
   With two kept, ``fill_ready`` is 1 only after a taken descriptor has
   found its next filter row unwritten, and in each such cycle the port
   pushes the older kept beat out to its lines before the test, which
   overwrites them. Only one activation beat is therefore sent while filter
   rows are still owed. A filter
   row for a descriptor not yet taken must not be sent before the test ends,
   because the test overwrites it.
#. Poll ``BIST_STATUS`` (0x04) until ``done`` is 1.
#. Read the fail flags. A flag at 1 marks a macro that read a wrong value.
#. Fill the tile and the filter rows again before the next descriptor. Only
   the lines of activation beats sent after the write's ``reg_ack`` and not
   pushed out hold their data. A beat sent between ``reg_req`` and
   ``reg_ack`` may have been written before the test, so it is sent again,
   as is a pushed beat. Every window is empty and
   every filter row's flag is clear.

The test takes about 2,600 cycles once the engine is idle, 2.3 us at
1.15 GHz and 2.2 us at 1.2 GHz. The testbench accepts 2,400 to 3,400 cycles,
and its bist run passes on the RTL and on the final netlist at both periods
(runs signoff_9 and signoff_1g2_7). ``done`` and the flags are cleared by the next start and by a
core reset. The table below gives the result bits.

=====================  ==========================================================
Bits                   Meaning
=====================  ==========================================================
``BIST_STATUS[7:0]``   Fail flags of activation banks 0 to 7
                       (``g_act_bank[k].u_bank.u_sram.u_macro``)
``BIST_STATUS[11:8]``  Fail flags of filter banks 0 to 3
                       (``u_filter_path.g_bank[k].u_sram.u_macro``)
``BIST_STATUS[16]``    ``done``
``BIST_STATUS[17]``    ``busy``
``STATUS[3]``          ``bist_busy``, the same state as ``busy``
=====================  ==========================================================

The testbench has seen every fail flag only at 0, since it cannot corrupt a
macro from the ports.

7.4 Spare cells
---------------

The layout carries 61 groups of spare cells for metal-only fixes (Platte-AGU
specification, section 15). Every functional cell has a complete group within
20 um, measured from the cell's centre to the centre of the group's farthest
cell. The groups stand on a lattice over both row bands, 29 south and 32 north
of the macro row, and are fixed in place. The table below gives one group.

==============  ===================  =====  ======================================
Spare           Cell                 Count  Inputs
==============  ===================  =====  ======================================
Scan flip-flop  SDFHx1_ASAP7_75t_R   2      D on the low tie, CLK on the core tree
Inverter        INVx1, INVx2 (RVT)   2      low tie
Buffer          BUFx2, BUFx4 (RVT)   2      low tie
NAND2           NAND2x1_ASAP7_75t_R  1      low tie
NOR2            NOR2x1_ASAP7_75t_R   1      high tie
AND-OR          AO21x1_ASAP7_75t_R   1      low tie
OR-AND          OA21x2_ASAP7_75t_R   1      high tie
2:1 select      AO22x1_ASAP7_75t_R   1      low tie
XNOR2           XNOR2x2_ASAP7_75t_R  1      low tie
Ties            TIELOx1, TIEHIx1     2      -
==============  ===================  =====  ======================================

Instances are named ``spare_gNN_<role>`` (``spare_g07_ao22``), and the tie
nets ``spare_gNN_lo`` and ``spare_gNN_hi``. Every combinational output is
open. The spare flip-flops hang on the core clock tree, with ``scan_en`` on
SE, and are stitched into the chains among the other flops. In ``func`` they
load 0 in every cycle. ``make handoff`` writes ``platte_agu_spares.csv`` with
every spare's cell, function, group and place.

A metal-only fix that needs a register takes a spare flip-flop as follows.

#. Move D from the tie net to the new next-state logic.
#. Take the register's value from QN, which keeps driving the next flop of
   its chain, through a spare inverter where the polarity matters.
#. Leave CLK, SI and SE as they are, so the register is clocked and scanned
   with no change to the tree or to a chain.

Gates are used by moving their inputs from the tie nets to the new logic. The
timing of every fix must be signed off again.

8 Caveats
=========

The twelve macros are the kit's ``fakeram_256x128``, which stands in for the
real memories. Its Liberty view is typical only (0.7 V, 25 C) and serves both
SS and FF, so its delays carry a 10% derate instead of 5%. Its access of
218 ps was planned as 240 ps (Platte-AGU specification, section 3). The kit
has no layout of it, so the GDS holds each macro as a black box. Its power is
taken as 3.5 mW per macro at full read rate at 1.15 GHz, the estimate given
in the requirements, and as 3.65 mW at 1.2 GHz, scaled with the clock. Under
the virus load the Liberty gives 3.311 to 3.333 mW per instance at 1.15 GHz
and 3.448 to 3.471 mW at 1.2 GHz, and the sign-off adds 0.19 and 0.21 mW to each
(runs ir_phases_4 and ir_phases_1g2, on the Release 1.1 layout, whose SRAM
activity is the same). The
simulations use the project's own model of the macro, which writes whole
lines and holds its output when not read.

The table below gives the figures that rest on the fakeram views.

==========================  ==========================  ==========================  ============================================
Figure                      1.15 GHz                    1.2 GHz                     What it rests on
==========================  ==========================  ==========================  ============================================
Setup slack, SS             +67.2 ps                    +31.0 ps                    the SRAM-bound paths, on the typical view
Hold slack, FF              +15.1 ps                    +15.1 ps                    the macro's 50 ps input hold at ``wd_in``
Skew, SRAM clock offsets    28.9 ps at SS and 40.0 ps   same                        the 25 fF macro clock pin
                            at FF with the SRAM pins,
                            4.7 to 25.1 ps early
Liberty views               SS and FF                   same                        typical macro view at both corners
Virus power and current     62.2 mW, 88.9 mA per rail   64.9 mW, 92.7 mA per rail   44.1 mW of estimated SRAM power at
                                                                                    1.2 GHz, 42.2 mW at 1.15 GHz
IR drop, four phases        1.444% worst                1.501% worst                the SRAM currents
DRC and LVS                 0 and 0                     0 and 0                     macros as black boxes
BIST and gate-level runs    pass                        pass                        the project's model of the macro
==========================  ==========================  ==========================  ============================================

Runs signoff_9, signoff_1g2_7, ir_phases_9 and ir_phases_1g2_7 gave these
figures.

When the real memories replace the fakeram, the following must be signed off
again.

* The floorplan, if the macro's size or pin edge differs, since the channels
  and the pin spans of section 2.2 follow from the macro width.
* Timing at SS and FF in both modes, the SRAM clock buffers' window and the
  hold at the macro inputs.
* Power with the real memories' figures in place of ``power.macro_mw``, and
  the IR drop at all four bump phases.
* The GDS merge with the real layout, DRC and LVS.
* The SRAM simulation model, the BIST run and the gate-level checks, against
  the real memory's write and output behaviour.
* Every view of section 1, and the figures of these notes.

Runs signoff_9 and signoff_1g2_7 also left some sign-off items partly judged.
The DRC deck ran on 96 of the die's 476 windows in each run, and 69,699
markers in the rules that stock blocks break too were counted and not
judged. LVS on ASAP7 traces metal to the cells' pins
without device extraction.

9 Release 1.4: a metal-only change
==================================

Release 1.4 adds the window-disable bit and ``ID`` 0x50410101 (Platte-AGU
interface specification, sections 8.2 and 8.4) by a change of the metal
layers of Release 1.3. The base layers, that is the cells, their places and
the fill, are those of Release 1.3, and so are the outline, the pins, the
abstract and the clock tree. The change uses 18 of the 854 spare cells
(Platte-AGU specification, section 16) and adds no cell.

9.1 Mask layers
---------------

The chip team orders the masks of the layers below again, and only those.
Every other layer of the GDS equals Release 1.3's, as the sign-off's frozen
check confirms for V6, M7, V7, M8, V8 and M9.

=====  =========================================================
Layer  Change
=====  =========================================================
M1     via enclosures of new pin connections, removed ones
V1     new and removed pin vias
M2     new wires, wires cut back or routed again
V2     new and removed vias
M3     new wires, wires cut back or routed again
V3     new and removed vias
M4     new wires, wires cut back or routed again
V4     new and removed vias
M5     new wires, wires removed from nets routed again
V5     vias removed from nets routed again
M6     wires removed from nets routed again
=====  =========================================================

The front-end layers and the cells' own layers are unchanged. So are the nine
M7 stripes left to the top level and the supply grid on M7 to M9.

9.2 How the change was proved
-----------------------------

The patched RTL was synthesized by the frozen synthesis script in a copy of
its own, and that netlist is the reference of the sign-off's equivalence
check, which proved the changed netlist equal to it with no point undecided.
The sign-off's RTL check compared the changed netlist with the patched RTL.
The frozen check confirmed that no cell was added, removed, resized or moved,
that ports, pins, pin order, outline, clock tree and base layers are
Release 1.3's, and that the layers of section 9.1 alone changed. The patched
testbench ran on the RTL, on the resynthesized netlist and on the changed
netlist, and checks the new register, the new ``ID`` and the window-disable
rules against the model (Platte-AGU verification plan, section 9). The
project's own scripts passed on the changed netlist and DEF: the scan shift
through the 16 chains, which keep their order and length, the four-state
reset check with the new bit, the SLVT share and the spare check, which lists
the spares in use.

9.3 Views
---------

``make handoff`` builds Release 1.4's views from the changed layout into
``build/handoff/``. The abstract, the pins and the constraints are Release
1.3's. The GDS, the netlist, the SPEF and both timing views are the changed
layout's, and the spare list marks the spares in use with their new function.

In the clean checkout of run release_5 (commit ab0f5bc), ``make -j2
handoff`` wrote the 16 files of the table in section 1 and their manifest.
It drew the drop maps from the phases of run ir_phases_eco without running
them again (worst drop 1.397% at 1.15 GHz and 1.452% at 1.2 GHz, phase
x0_y0, on VSS). The read-back check passed its 9 comparisons, and the spare
check marked 18 of the 854 spares in use, in groups 16, 17, 18 and 20,
with every other spare tied and fixed. Each timing view was written in a
session of its own with one corner loaded, from a functional SDC without
its ``set_driving_cell`` lines, as for Release 1.3.

10 Release 1.7: a full mask set
===============================

Release 1.7 is a new layout of the block, so the chip team orders every mask
again. Its RTL carries Release 1.6's mends of four faults at the ports (the
fill port under a BIST request, the filter clear, the register acknowledge
at a core reset and a beat taken on the edge that registers a BIST
request), and with two activation beats kept under a BIST request the fill
port opens for a filter row that a taken descriptor needs and pushes the
older beat out before the test (section 7.3). The register map and ``ID`` 0x50410101 are those of
Releases 1.4 to 1.6 (Platte-AGU interface specification, section 8.2).

10.1 What the chip top keeps
----------------------------

The abstract's outline, its 2,438 signal pins with their layers and order,
and the nine free M7 stripes are those of Releases 1.4 to 1.6. The pins are
placed from the same list, taken from Release 1.4's layout, which the
floorplan reads instead of placing pins for the netlist, and the floorplan
check finds all 2,440 ports on their edges and the nine stripes free on the
final DEF. The obstructions below M7 follow the new wiring. The supply grid, the bump phases and the
macro row are unchanged, so the top's grid and macro keep-outs stand as
they were. The mean clock arrival moved from 228.2 to 250.6 ps at SS
(section 3.1), so a top that balances to it takes the new figure.

10.2 What changed
-----------------

The table below gives what changed against Release 1.6.

==========================  ====================================================
Item                        Change against Release 1.6
==========================  ====================================================
Masks                       all layers, from a new placement and routing
Function                    with two activation beats kept under a BIST
                            request the fill port opens for a missing filter
                            row and writes the older beat before the test
                            (section 7.3)
Netlist                     one more flip-flop, the filter path's record of a
                            missing row; 1,025 more hold-repair cells, most on
                            port paths
Spare cells                 854 in 61 groups and 16 spare clock gates, as
                            before
Scan chains                 16 chains of 785 and 786 flops, lockup latches on
                            chains 3 to 5 (section 7.1)
Clock tree                  new, mean arrival 250.6 ps at SS (section 3.1)
Timing views, SPEF, GDS     new, from the new layout (section 10.3)
==========================  ====================================================

A fix that uses a gated spare flip-flop must open its run's gate by tying
the enable register's D low, which costs the clock group 13 to 28 uW for one
gate (specification, section 15.3).

10.3 Views
----------

``make handoff`` builds the views of the final layout into
``build/handoff/``, as for Release 1.3 (section 7.4), and the spare list
gives the spare clock gates, enable registers and ties beside the groups.
Each timing view is written in a session of its own with one corner
loaded, from a functional SDC without its ``set_driving_cell`` lines.
For this layout ``make handoff`` wrote every view of section 1 and the
spare list to ``build/route/views/`` and the read-back check passed its 9
comparisons, but the spare check's rule on the design's size, which this
release misses, stopped it before the copy to ``build/handoff/`` and the
manifest.
