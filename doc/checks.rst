==========================
Platte-AGU project checks
==========================

1 Checks
========

Sign-off covers the testbench on RTL and netlists, equivalence of the final
netlist, timing, crossings, the layout and IR drop. The project adds five
checks of its own, which sign-off does not make. Each is a make target that
prints one ``PASS`` or ``FAIL`` line and exits non-zero on failure, and each
has a second target that runs it on a bad input and passes only when the
check fails there. A check that cannot run (missing tool, missing file, parse
error) fails. Scratch output goes to ``build/checks/``. The tool of each step
is given in ``tools/README.rst``.

The table below lists the checks.

==============  ========================================  ======================  ================================================
Check           What it checks                            Command                 Bad input it fails on
==============  ========================================  ======================  ================================================
Equivalence     The stitched, placed netlist equals the   ``make equivalence``    A copy with the data and scan inputs of one
                RTL in functional mode                                            credit counter flop swapped
                                                                                  (``make equivalence-bad``)
Scan shift      A pattern shifts through all 16 chains    ``make scan-shift``     A copy in which two chains exchange their tails,
                with each chain's length and inversion                            and a copy with one scan input left open
                                                                                  (``make scan-shift-bad``)
Reset X         No control output is unknown after        ``make reset-x``        The RTL without the reset of the ``act_last``
                reset, on the RTL and on a netlist                                port register (``make reset-x-bad``)
SLVT share      SLVT cells are at most 25% of the cells   ``make slvt-share``     A generated fragment of 100 cells with 26 SLVT
                                                                                  cells (``make slvt-share-bad``)
Hand-off views  The LEF abstract against the GDS, the     ``make views-check``    A copy of the LEF with one pin moved, one
                DEF, both Liberty views and the                                   signal pin on M8 and the SIZE one site wider, a
                netlist: outline, pins and their shapes,                          copy of the FF Liberty without ``reg_req`` and
                layers, directions and bus widths                                 one of the netlist with ``reg_addr`` one bit
                                                                                  narrower (``make views-check-bad``)
==============  ========================================  ======================  ================================================

The netlist of each check is a make variable. The table below gives the
variables and their defaults.

=================  ================================  ==============================================
Variable           Default                           Use
=================  ================================  ==============================================
``EQUIV_NETLIST``  ``build/flow/global_place.v``     netlist proved against the RTL
``SCAN_NETLIST``   ``build/flow/global_place.v``     netlist of the shift simulation
``SCAN_REPORT``    ``build/flow/scan_chains.rpt``    chain lengths as stitched
``RESET_NETLIST``  ``build/flow/global_place.v``     netlist of the reset simulation
``SLVT_NETLIST``   ``build/flow/global_place.v``     netlist counted by flavour
``VIEWS_DIR``      ``build/route/views``             hand-off views read by the views check
``VIEWS_DEF``      ``build/route/final.def``         routed DEF of the views check
=================  ================================  ==============================================

For sign-off the three simulations and the count are run on
``build/route/final.v``, which must descend from the placement that wrote
``SCAN_REPORT``.

2 Equivalence
=============

CI proves the last netlist of its flow, the stitched netlist after global
placement, equal to the RTL of ``rtl/files.f``. The reference is written from
the RTL as one flat module with the macros as black boxes. The netlist copy
has its tap, fill and decap cells removed, because they have no function and
no Liberty view. ``scan_out`` is taken off both designs, because the RTL ties
it to zero and the stitched netlist drives it from the chains. ``scan_en`` and
``test_mode`` are held at 0, so the proof covers functional mode alone.

Registers are compared free, not one to one, and the netlist must act as the
RTL from any power-up state. Both clocks are listed. The checker's guards
against pulses on clocks and resets are off, because they refuse two
asynchronous clocks, and the crossings are left to the crossing check of
sign-off. The search is guided by the stages of synthesis and stops after 600
seconds, and only a proof passes. A run that ends without an answer fails.

3 Scan shift
============

The shift runs on a gate-level netlist with the kit's cell models and the
project's SRAM model. The kit ships RVT models alone, and a copy with LVT and
SLVT names is written under ``build/checks/`` at run time. In that copy every
flop and latch output has a delay of 10 ps, so that a zero-delay clock tree or
clock gate never lets a bit race through two flops on one edge.

The chains are first traced through the netlist from ``scan_in[i]`` to
``scan_out[i]``, through buffers, inverters and lockup latches. The trace
gives the inversion count of each chain, one for every scan flop and every
inverter, and fails when a chain breaks, forks, ends at another scan output,
misses a flop or differs in length from the scan report. The simulation then
uses the lengths of the scan report and the parities of the trace.

Test mode is entered as the Platte-AGU interface specification, sections 1 and
9.3, requires. Both resets are asserted, ``test_mode`` and ``scan_en`` rise,
four clock cycles pass, and both resets are released, so that only ``scan_en``
holds the clock gates open. ``clk`` and ``reg_clk`` are one 10 ns clock in
phase. Each chain shifts a different pseudo-random sequence, so that a chain
carrying another chain's bits fails. Bit n enters at rising edge n and must
appear at ``scan_out[i]`` before edge n plus the chain length, inverted as the
chain's parity says. 128 bits are checked on each chain.

The four-state simulator runs this check and the reset check, because an open
or undriven scan input then shows as unknown rather than as a random value.
Verilator was not tried on these netlists.

4 Reset X
=========

The reset check starts the RTL and a netlist with every register and memory
unknown, in functional mode with ``scan_en``, ``test_mode`` and ``scan_in`` at
0. The sequence below follows the Platte-AGU interface specification, section
9.

#. ``rst_n`` and ``reg_rst_n`` are low from time 0 for four ``reg_clk``
   cycles (23 ``clk`` cycles).
#. ``rst_n`` is released between clock edges, and ``reg_rst_n`` 2.1 ``clk``
   cycles later.
#. The ``ID`` register is read, 64 filter rows are filled, and one descriptor
   is sent whose only input position is padding. It yields one zero
   activation vector and 64 filter vectors, whose credits are returned 12
   cycles later.

The outputs are sampled at every falling edge of ``clk``. The table below
gives the rules.

===============================================  ===========================================
Outputs                                          Rule
===============================================  ===========================================
``desc_ready``, ``fill_ready``, ``act_valid``,   never unknown from the release of
``act_last``, ``flt_valid``, ``flt_last``,       ``rst_n`` on
``desc_done``, ``reg_ack``, ``scan_out``
``desc_ready``, ``fill_ready``, ``act_valid``,   0 from the third ``clk`` edge of the core
``flt_valid``, ``desc_done``                     reset until its release
``reg_ack``                                      0 from the third ``reg_clk`` edge of the
                                                 register port reset until its release
``act_data``, ``flt_data``                       unknown allowed until the first vector of
                                                 the stream
``reg_rdata``                                    unknown allowed until the first read is
                                                 acknowledged
===============================================  ===========================================

The run also fails if the ``ID`` register does not read 0x50410100 or the
vector counts differ from one activation and 64 filter vectors.

5 SLVT share
============

The SLVT share counts every ASAP7 standard cell of a netlist by the suffix of
its name (``_SL``, ``_L`` or ``_R``). Tap, fill and decap cells are left out,
because they would dilute the share. Macros are not counted. The limit is
read from ``slvt_share_max`` in ``flow/settings.tcl`` and is inclusive, so 25
SLVT cells of 100 pass and 26 fail.

6 Hand-off views
================

The views check reads the hand-off views in ``build/route/views/`` as a chip
top reads them, and takes the LEF abstract as the reference for the others.
It runs in the Python of ``PYTHON_EXE``, which has the KLayout module, because
the GDS is read and shapes are compared with KLayout's regions. Shapes are
merged on each layer and compared on a grid fine enough for both files (1/4000
um against the GDS), so a pin drawn as two rectangles in one view and one in
another still matches. Coordinates of the DEF and the GDS are moved by the
offset of ``FOREIGN`` before they are compared with the LEF.

The table below gives the comparisons.

=======================  ==========================================================
Comparison               Rule
=======================  ==========================================================
``lef-gds outline``      ``SIZE`` and ``ORIGIN`` give the outline drawn on the GDS
                         top cell's ``DIEAREA`` layer (235/0), and the top cell is
                         named as the macro
``lef-def outline``      The same outline is the ``DIEAREA`` of the DEF
``lef-def pins``         Every pin has the DEF's name, ``DIRECTION``, ``USE`` and
                         shapes on each layer, after placement and orientation
                         in the DEF's units
``lef-gds pins``         Every pin has the shapes of the GDS pin layers (datatype
                         251) that carry its name, and every label (datatype 2)
                         lies on a shape of its own pin
``lef layers``           Signal pins lie on M1 to M7 and supply pins on M1 to M9.
                         Obstructions lie on routing layers up to M9, or on cut,
                         implant or well layers of the technology LEF
``lef-def M7 stripes``   No obstruction or pin of the LEF covers the M7 routing
                         blockages of the DEF, which are the stripes left to the
                         top
``lef-liberty SS``,      One cell, named as the macro, with the LEF's signal
``lef-liberty FF``       pins, directions and bus widths. Each ``pg_pin`` has the
                         ``pg_type`` of its pin's ``USE``
``lef-netlist ports``    The top module's ports, directions and widths are the
                         LEF's signal pins
=======================  ==========================================================

The netlist has no supply ports, so ``VDD`` and ``VSS`` are compared in the
DEF, the GDS and the Liberty views only, and the output says so. The GDS
holds no pin direction and no obstructions, because the stream-out writes
neither. The SRAM macros are black boxes in the GDS, drawn from their LEF.
Shapes that stand out of the outline are reported and do not fail the
check. On the current views, cells of the kit reach 0.063 um past the outline
in the GDS, and the LEF's shapes 0.023 um.

The bad input is written by ``tests/cases/views_check/make_bad_views.py``
from the views under test. ``tests/cases/views_check/expected_verdicts.txt``
lists the verdict of each comparison on it and a word that each failing line
must name. ``views-check-bad`` passes only when the check exits non-zero with
these verdicts, so the M7 stripes and the SS Liberty, which are left intact,
must still pass.

7 Results
=========

The table below gives the results on the netlists of the current flow, with
``build/flow/global_place.v`` at 44,891 logic cells and 11,635 scan flops.

==================  ======  ========  =====================================================
Target              Result  Time (s)  Figure
==================  ======  ========  =====================================================
equivalence         PASS    21        3,694 compare points proved
equivalence-bad     PASS    78        not equivalent, ``act_valid`` differs
scan-shift          PASS    3         16 chains of 727 and 728 flops, 128 bits each
scan-shift-bad      PASS    10        swapped tails fail on chains 3 and 12, the open
                                      scan input on chain 5
reset-x, RTL        PASS    1         no unknown output
reset-x, netlist    FAIL    1         ``scan_out`` bits 3 and 6 to 15 unknown after reset
reset-x-bad         PASS    0.2       ``act_last`` unknown for three samples after release
slvt-share          PASS    0.5       SLVT 2.4% (1,098 cells)
slvt-share-bad      PASS    1         26 of 100 fails, 25 of 100 passes
views-check         PASS    11        9 comparisons, 2,440 pins, 3,896 pin shapes
views-check-bad     PASS    12        7 comparisons fail, the M7 stripes and the SS
                                      Liberty pass
==================  ======  ========  =====================================================

The views check ran on a copy of the routed views and ``final.def``.

The netlist fails the reset check on ``scan_out``. Eleven chains end on
flops without a reset (window data ways, filter port lines and the bridge's
read data), and in functional mode ``scan_out`` shows their unknown content.
The RTL ties ``scan_out`` to 0, so the RTL run passes. The failure stands
until each chain ends on a flop with a reset value, or ``scan_out`` is
gated in functional mode.

8 Limits of the checks
======================

The following is not covered by these checks:

* Equivalence holds in functional mode only. Scan mode is covered by the
  shift simulation, which does not check the capture cycle.
* Glitches on clocks and resets are not looked for by the equivalence run.
* The shift simulation has no wire or cell delays. Hold in shift, and the
  phase of the lockup latches, are left to timing in the ``shift`` mode.
* The reset check runs one sequence. Resets in mid-traffic are tested by the
  testbench, not here.
* The views check compares the views with each other. Timing arcs, the SPEF
  and the SDC files are not compared, as sign-off times the block.
* ``build/route/final.v`` has not been checked yet, because the routed
  netlist in the build folder predates the current placement.
