=========================
Platte-AGU design review
=========================

The plan was read against the requirements by reviewers who had no part in
it. They worked concrete cases through it, recomputed its budgets and reported
only the faults that they could show with a failing case, and the plan was
then fixed. Findings R1 to R14 and m1 to m11 come from the first review, and
S1 to S4 from a second review of the fixed plan. H1 to H5 come from the
review of the clock tree and hold plan of Release 1.2, J1 to J5 from the
review of the spare-cell plan, K1 to K5 from that of the metal-only change of
Release 1.4, and L1 to L5 from that of the base-layer release 1.5. The table
below gives each
finding with its fix and the test or run that covers it.

===  ======================================  =========  ======================================  ==================================
ID   Failing case                            Severity   Fix or reason for none                  Covered by
===  ======================================  =========  ======================================  ==================================
R1   Steps of eight output pixels at one     Serious    Weight-stationary contract. A vector    ``conv3x3`` and ``wide_layers``
     tap need 256 new weights each, but the             is one output pixel of a 64x32 weight   check every vector against the
     filter path delivers 32, so a 64x32                block, and filter vectors stream the    reference model at 64, 96 and 32
     array idles 7 cycles in 8.                         64 rows of each block under their own   channels.
                                                        credit.
R2   Groups of eight pixels that wrap an     Serious    Plain channel interleave with bank =    ``wide_layers`` at 14 and 16 wide
     output row (14 wide, stored 16 wide)               line mod 8, and the lanes on            with ``CONFLICT_CYCLES`` read
     conflict on 10 of 25 groups, 45.7                  consecutive channel groups of one       back, and ``conv3x3`` at 64
     vectors per 64 cycles, and no fixed                pixel.                                  channels.
     skew serves every channel count.
R3   Filling a 32 KB tile and then           Serious    Throughput is defined over              ``conv3x3`` with filter refills
     computing gives 49.5 to 52.4 vectors               back-to-back descriptors on a resident  running, and ``fill_order`` with
     per 64 cycles.                                     tile. Filter rows are refilled as a     activation fills during traffic.
                                                        ring, ``desc_done`` marks each
                                                        finished descriptor, and the tile can
                                                        be split into two halves.
R4   One idle cycle at each change of        Serious    The walker changes loops without a      The ``conv3x3`` figure.
     channel group gives 57.6 vectors per               bubble.
     64 cycles.
R5   At a window depth of 1, a held lane     Serious    Held lanes look the tags up again in    The pipeline model at depth 1,
     keeps a hit on a way that the read of              every cycle.                            whose variant that keeps the first
     a lower lane replaces, and receives                                                        lookup must fail, and
     the new line.                                                                              ``packed_layers``.
R6   With a distinct pixel in each lane, no  Serious    Dilation 0 and stride 0 are legal       ``broadcast``, with the mutants of
     legal descriptor asks two lanes for                broadcasts, which reach the merge and   the duplicate compare killed.
     one line, and the merge logic cannot               the window.
     be tested.
R7   With a registered ready, a third        Serious    ``desc_ready`` counts the descriptor    ``back_to_back`` with
     descriptor is taken into a full                    held in the port register.              ``desc_valid`` held high and no
     two-entry queue and lost.                                                                  descriptor lost.
R8   A March write meets a fill beat at the  Serious    The BIST starts only when the engine    ``bist``, started in mid-traffic
     bank select and corrupts the tile or               is idle, and ``desc_ready`` and         and with traffic offered during
     fails the BIST falsely.                            ``fill_ready`` are 0 from the request   the test.
                                                        on.
R9   A late macro clock adds to the 50 ps    Serious    Macro clocks on buffers of their own,   Sign-off setup/hold at SS and FF,
     input hold (-75 ps of slack at FF with             at the mean arrival or slightly early,  and the skew script with the macro
     50 ps of lateness) and to the skew.                and hold buffers at the channel         clock pins.
                                                        mouths.
R10  A registered ``desc_ready`` stays 1     Serious    The five handshake outputs are ANDed    ``core_reset`` at several phases,
     for up to a cycle after ``rst_n``                  with the synchronized core reset after  asserting that no handshake
     falls. A descriptor or fill beat is                their port registers.                   completes in reset.
     taken and lost, and ``act_valid`` can
     send a vector that no credit covers.
R11  A gated group whose enable is 0 in      Serious    Such a group is gated by its enable OR  The four-state reset check, and
     reset never resets, and a credit                   the reset.                              ``core_reset`` on the netlist.
     counter starts at 0 (a hang) or at a
     random count.
R12  At 50% utilization the core is about    Serious    Bands sized from the height left, and   Global-route overflow and
     170 um tall and leaves 86 um for the               about half the crossing wires routed    congestion map.
     bands, not 94, and the 1,024 crossing              on M6 over the macro row.
     wires need 95% of the horizontal
     tracks of the north band.
R13  In the alternating bump array the       Serious    Grid planned on the alternating array   Sign-off IR drop for each bump
     bumps of one rail are 70.7 um apart.               with M8 and M9 straps at half the       phase.
     That doubles the current per bump that             usual pitch, and the worst of four
     the plan assumed and gives 2.9 to 4.0%             grid phases signed off.
     drop against 2.4%.
R14  Rows under 14 um in the channels and    Serious    Rows cut over the channels and the      signoff --early in CI, and the
     end strips get no taps (89% of rows in             macro row, pairs back to back, and end  floorplan check.
     the early check).                                  macros flush with the core edges.
m1   The plan counted 8,000 flip-flops, but  Minor      Chains planned at about 706 flops.      Flip-flop count of the first
     its unit budgets give about 11,300, so                                                     synthesis, and the scan shift
     the chains are longer than planned.                                                        simulation.
m2   The credit round trip (12 cycles, 15    Minor      Both stated. The array takes its reset  ``conv3x3`` with a credit loop
     with wire stages) was not set against              from ``rst_n`` through a synchronizer.  of 12 cycles from issue to
     the buffer depth of 16 in the array,                                                       return.
     and nothing said that the array is
     reset with the engine.
m3   A wire stage between the bank read      Minor      Not allowed by the pipeline rules.      The pipeline model, whose variant
     register and the source stage lets a                                                       with that stage must fail.
     hit read a way that has been replaced.
m4   Window tags placed with the banks       Minor      Tags beside the conflict unit in the    Sign-off setup/hold at SS and FF.
     would put the one-cycle grant loop                 south band.
     across the macro row.
m5   The scan ports had no budget in         Minor      305 ps in ``func``, and ``scan_en`` a   signoff --early in CI, and
     ``func``, and ``scan_en`` was not                  timed input in ``shift``.               sign-off setup/hold at SS and FF
     timed in ``shift``.                                                                        in both modes.
m6   The SRAM clock pins load 25 fF each     Minor      Clock buffers of their own.             The skew script, and the clock
     and cannot meet the 60 ps clock slew                                                       checks of sign-off setup/hold at
     from shared buffers.                                                                       SS and FF.
m7   The read-data register of the bridge    Minor      Stated in the Platte-AGU interface      ``register_reset``, with a
     is not reset by ``rst_n``.                         specification, section 9.2.             register read and write across a
                                                                                                core reset.
m8   The SRAM model of the kit ORs a write   Minor      The project writes its own model.       ``bist``.
     into the old line and drives X when
     idle.
m9   A change of ``test_mode`` in operation  Minor      ``test_mode`` changes only while both   None, being a rule for the chip
     bypasses the reset synchronizers.                  resets are asserted.                    level, stated in the Platte-AGU
                                                                                                interface specification, section
                                                                                                1.
m10  The hold of the grant fans out to the   Minor      A held-step register in the conflict    The message model, and sign-off
     walker and all lanes within the grant              unit as a one-entry skid, with          setup/hold at SS and FF.
     cycle.                                             ``step_ready`` registered.
m11  Choosing ``WINDOW_DEPTH`` for size was  Not taken  The requirements accept one to three    ``packed_layers`` and
     called padding.                                    lines after trial synthesis, and the    ``broadcast`` at the built depth.
                                                        window serves hits at every depth.
S1   A 3x3, 64-channel layer streams 576     Serious    A full flag per row. A filter beat      ``conv3x3`` with rows refilled in
     filter rows through the 256-row ring               waits for its row, ``flt_keep`` keeps   ring order, ``fill_order`` with a
     in one descriptor. Nothing kept a fill             resident rows and ``filter_clear``      beat waiting for its row, and
     from overwriting a row before its                  clears the flags.                       ``registers`` with
     read, or a read from taking a row                                                          ``filter_clear``.
     before its fill.
S2   A packed 3x3, stride-1 layer below 64   Serious    A ``row_pitch`` field separate from     ``conv3x3`` figures at 8, 16 and
     channels with a row pitch equal to the             the width, which software sets to 3     32 channels, and ``packed_layers``
     width misses 58 vectors per 64 cycles.             mod 8 for packed 3x3 layers. These are  with the pitch equal to the width.
     At 8 channels the taps fall in banks               then free of conflicts at stride 1.
     0, 1, 2, 0, 1, 2, 0, 1, for about 32
     per 64.
S3   Partly filled weight blocks (the        Serious    Unused lanes carry zeros without a      ``wide_layers`` at 96 channels,
     second block of each tap at 96                     read. Every block has 64 filter rows,   and ``conv3x3`` at 8 channels.
     channels, the second block at 8                    and unused rows are written as zeros.
     channels) had no lane masking and no
     filter-row layout.
S4   The asynchronous assertion of           Serious    Both reset synchronizers synchronize    ``core_reset`` at several phases,
     ``rst_n`` reached ``desc_ready`` and               assertion as well as release, and the   the four-state reset check, and
     ``fill_ready`` through the reset                   array takes its reset through the same  sign-off setup/hold at SS and FF.
     gating on an untimed path.                         kind of synchronizer.
H1   A hold floor of +12 ps would let a      Serious    Hold at least +14.1 ps at SS and at FF  Sign-off hold at SS and FF in both
     layout give back 2.1 ps of the +14.1               in both modes. The routed ECO repairs   modes, runs signoff_5 and
     ps at FF that the integration notes                hold to 15.0 ps.                        signoff_1g2_3.
     give a flat timing run at the top.
H2   Two to five buffers on each of 1,656    Serious    A 70 ps bound over registers and SRAM   The skew script with the SRAM
     macro inputs, and a 50 ps bound with               pins, with an advance allowed in it,    pins, and hold cells by stage and
     the SRAM pins, left no room to advance             and 40% fewer hold-repair cells and     class (``make tree-study``), runs
     the SRAM clocks.                                   area. Run tree_1 found two SRAM-input   tree_1 and route_8.
                                                        cells, so the macros' hold was not the
                                                        cause.
H3   The latest register's move from 243 to  Serious    Correlation per register: its offset    ``make tree-study`` on the
     291 ps is mostly a common shift, and               from the register mean on the tree      sign-off parasitics, runs tree_1
     new wire values for the estimate would             stage's estimate against the sign-off   and signoff_5.
     hide it.                                           extraction, at most 15 ps at SS and
                                                        FF.
H4   A target on the ECO's cell count would  Serious    No target on the ECO's count.           ``make tree-study``, runs tree_1
     be met by a higher margin in the                   Hold-repair cells are counted by stage  and route_8.
     earlier stages, and the ECO adds setup             and class as they stand in the final
     and fan-out cells too.                             netlist.
H5   The flow's timer read setup 4.3 ps off  Serious    Every timing and skew target is the     Runs signoff_5 and signoff_1g2_3,
     the sign-off, and port register skew               sign-off's figure at the named corner   ``make clock-power``, and the skew
     can also be read as maximum minus                  and mode, and port register skew is     script's port register skew at FF.
     minimum.                                           its ``port_skew``. Clock power is the
                                                        clock group of one power report, the
                                                        same on both layouts.
J1   A spare flip-flop with its clock on a   Serious    Spare flops take a clock. A spare       Runs route_9, route_11, signoff_6
     tie cell is an unclocked register for              clock gate with a tied enable was       and signoff_1g2_4 (constraint
     the timer's setup check, which stops               tried first (run route_9), but the      check).
     the placement stages and the                       sign-off's timer carries the tied
     sign-off's constraint check.                       enable through it in both modes, and
                                                        every scan input or output that a
                                                        spare flop fed was unconstrained. The
                                                        spare flops hang on the core clock
                                                        tree instead (run route_11).
J2   Spares marked against change before     Serious    Combinational spares and ties are       Each stage's spare count (fixed
     the tree stop the tree builder on the              marked when placed. Spare flops are     and marked) in the flow's logs,
     clock pin, and the chain re-order                  marked after the tree and the           run route_11.
     connects SI pins again.                            re-order, before repair.
J3   With SI tied and the output open, the   Serious    Spare flops are stitched into the 16    The floorplan check in CI, and the
     spare flops are on no chain, which the             chains (734 and 735 flops). Their       scan shift simulation on the final
     floorplan check and the scan check of              clock, scan and output pins are exempt  netlist of run signoff_6.
     the final netlist fail.                            from the tie rule.
J4   A power bound of 1% over Release 1.2    Serious    Virus power and the clock group are     Runs route_9, route_11, route_12,
     lets the clock group pass Release                  held to Release 1.1's figures at each   signoff_6 and signoff_1g2_4 with
     1.1's 4.627 mW, which stays a target.              grade, with the spares' share stated.   ``make clock-power``, and the
                                                        The clock group was missed after three  pending list.
                                                        attempts (spare gates, core tree,
                                                        reg_clk tree) and is listed with its
                                                        best figure.
J5   A target missed after three attempts    Serious    Release 1.3 is then cut from the best   The README's release section.
     would leave the metal-only job without             routed database with spares, and the
     a frozen start.                                    README says what is not signed off.
K1   The write data of ``CONTROL[3]`` never  Serious    The bit is bit 0 of a new register,     ``make eco-difference`` (26
     reaches the core: synthesis removed                ``WINDOW_CONTROL`` at 0x11, whose       compare points), runs eco_3 and
     the unread write-data registers on                 write data bit 0 already reaches the    signoff_eco_1.
     both sides of the bridge, and no spare             core.
     flop sits on ``reg_clk``.
K2   A tag write outranks a clear, so        Serious    The bit resets ``tag_valid`` alone.     ``registers +then=window_control``
     folding the bit into the window clear              The 25 pins that take the core reset    (the sweep of the write's cycle),
     lets a way just written serve a hit in             in the tags' next-state gates move to   runs eco_3 and signoff_eco_1.
     the next cycle; gating the tag write               one new net, core reset AND NOT
     changes 24 clock-gate enables.                     ``window_disable``.
K3   The frozen table's ``layers`` lists     Serious    ``layers`` lists V6 to M9. The change   Frozen check of runs eco_2, eco_3
     what must not change, so listing the               routes on M2 to M4 and cuts back wires  and signoff_eco_1.
     change's layers fails every new wire.              up to M6.
K4   The locked cases expect the old         Serious    The patched bench reads patched copies  ``registers``, ``register_reset``
     ``ID``.                                            of ``registers`` and                    on the patched bench, run
                                                        ``register_reset`` in which only the    signoff_eco_1.
                                                        ``ID`` value changes.
K5   The frozen synthesis script writes      Serious    The patched RTL is synthesized in a     ``make eco-synth``; Release 1.3's
     Release 1.3's own files when run from              copy under ``build/eco/synth`` with     netlist unchanged byte for byte.
     the project root.                                  its own settings and constraints, and
                                                        the netlist must hold the new
                                                        register.
L1   Release 1.4's patched bench reads its   Serious    The bench reads ``tests/cases/`` again  ``make bench-checks-bad`` (``case-
     cases from the change's build tree,                and opens every case file before        files-bad``: a run of a missing
     and a missing case file only warns, so             reading it. A run whose case cannot be  case stops with 7 files missing),
     the program reads as empty and the run             read fails.                             in CI.
     passes with nothing tested.
L2   A fold of the bench alone breaks CI:    Serious    One commit applies and removes all      CI at commit b26f35b from an empty
     with the patches already in the tree               five patches, moves ``window_control``  build folder (15 min).
     the build's patch step stops.                      onto ``registers`` with ``+then``,
                                                        makes ``platte_agu.toml`` the default
                                                        again and withdraws the change's
                                                        configurations.
L3   A register-held spare gate enable       Serious    Only spares whose QN feeds another      ``signoff --only equiv`` on a
     still leaves a gated spare that feeds              spare are gated, and the last spare of  tree-stage candidate (6 of 6), the
     a design flop's scan input undecided               each run stays on the tree. A fix       sign-off runs of Release 1.5, and
     in the equivalence check.                          opens a gate by re-tying its enable     the spare check's ``spares-gates``
                                                        register's D.                           (``make spare-gates-bad``).
L4   The locked cases cannot see the cycle   Serious    Assertions in the register file and     ``make bench-checks-bad``
     rules of the window disable: an RTL                conflict unit tie the write's cycle C   (``window-check-bad``: a late
     that clears the tags a cycle late                  to clear tags at the end of C+1 and no  clear and a late register each
     passes every locked run.                           hit grant from C+2 on.                  stop the bench), in CI.
L5   ``window_control`` as a thirteenth run  Serious    It rides on ``registers`` with          The sign-off's bench item, 12 runs
     of a bench that takes twelve.                      ``+then``, as the new cases ride on     at both grades.
                                                        other runs. The locked ``tb/Makefile``
                                                        never runs them.
===  ======================================  =========  ======================================  ==================================

Names in literal type in the last column are runs of the testbench. The
pipeline model and the message model are the two Murphi models that
``make model`` checks.

Changes after freeze
====================

The RTL is frozen at commit a2f0a87. The table below lists each report that
asked for a change after the freeze, with the change and the runs that
cover it. Release 1.4's change was carried by patches, so the frozen RTL
stayed as it was until Release 1.5 took it into the RTL. Release 1.6
changes the RTL for the port faults.

===  ======================================  =======================================  ==================================
ID   Report                                  Change                                   Covered by
===  ======================================  =======================================  ==================================
F1   Run study_1g2: the Release 1.0 layout   Flow only. Every stage reads the 1.2     Run route_4 at 833.333 ps, and the
     misses the 1.2 GHz grade by 14.8 ps on  GHz constraints, and hold repair after   sign-off runs of both grades on
     17 endpoints, all launched behind a     the tree and on global routes keeps the  its layout.
     late clock-gate branch, three with a    setup margin. The RTL and the locked
     hold buffer at their head.              bench are unchanged.
F2   Run tree_1: the Release 1.1 tree        Flow only. An SRAM clock branch from     Runs route_5 to route_8, and the
     carries eleven SRAM buffers on its two  the root, chains ordered by leaf after   sign-off runs of both grades on
     trunk nets, scan chains cross leaves,   the tree, and hold repair of missing     the layout of route_8.
     and hold repair pads ends that meet     ends with BUFx2. The RTL and the locked
     it.                                     bench are unchanged.
F3   Spare cells for metal-only fixes        Flow only. 61 spare groups placed after  Runs route_9 to route_12,
     (specification, section "Spare          global placement, their flops hung on    signoff_6 and signoff_1g2_4, and
     cells").                                the core clock tree and stitched into    the spare check on the final
                                             the chains. The RTL and the locked       layout.
                                             bench are unchanged.
F4   Release 1.4: a window-disable bit and   A metal-only change of the frozen        Runs eco_1 to eco_3, signoff_eco_1
     ``ID`` 0x50410101 (specification,       layout: the RTL, model, bench and cases  and signoff_eco_1g2_1, and the
     section "Metal-only change of Release   change by patches in ``eco/``, which     patched bench.
     1.4").                                  the build applies to a copy. The frozen
                                             sources and locked cases are unchanged.
F5   Release 1.5: Release 1.4's window       The five patches of Release 1.4 are      Release 1.5's sign-off runs at both
     disable in the RTL (interface           applied to the RTL, model, bench, cases  grades, and the bench's window
     specification, sections 8.2 and 8.4).   and reset check and removed. ``ID``      checks.
                                             stays 0x50410101.
F6   Release 1.6: four faults at the ports   The fill port stays open for owed        Cases ``bist_filter_rows``,
     (a BIST request under a streamed        filter rows and holds one activation     ``reset_handshake``,
     layer, a filter clear under reading     beat in a hold register, the filter      ``deferred_clear``,
     descriptors, a core reset during a      clear waits for the descriptors taken    ``bist_owed_beat`` and
     register access, a beat at the          before it, and the register bridge       ``bist_request_edge``; runs
     request's edge).                        holds its acknowledge through a core     signoff_8 and signoff_1g2_6.
                                             reset. ``ID`` stays 0x50410101.
F7   Release 1.7: a second activation beat   With two activation beats kept, the      Parts 3 and 4 of
     among owed filter rows under a BIST     fill port opens for a filter row that    ``bist_owed_beat``; runs
     request closed the fill port, and the   the active descriptor waits for, and     signoff_9 and signoff_1g2_7.
     engine waited until a core reset.       pushes the older beat out before the
                                             test to make room. ``ID`` stays
                                             0x50410101.
===  ======================================  =======================================  ==================================
