# Platte-AGU

Platte-AGU is the implicit-GEMM address engine and operand buffer of one
matrix core of a training accelerator. It takes 256-bit tile descriptors,
walks output pixels, filter taps and channel groups, and feeds a 64x32 BF16
weight-stationary array with one 1,024-bit activation vector and one 512-bit
filter vector per cycle, under credit, without expanding convolutions in
memory. Eight activation banks hold a 32 KB tile behind reuse windows and an
8x8 crossbar, and four filter banks hold a 256-row weight ring. It is one
flat block, `platte_agu`, in ASAP7 with twelve `fakeram_256x128` macros,
laid out to GDS. One layout serves two speed grades: 1.15 GHz and 1.2 GHz,
an eighth of the memory fabric's 9.2 and 9.6 Gb/s pin rates.

![Routed layout: macros, cells, M7 signal wires and the nine M7 stripes kept for the top level](doc/layout.png)

## Status

Release 1.7 is a new layout of the block with the RTL of commit c672917.
Under a BIST request its fill port keeps two activation beats for the
test's end, one in a hold register and one in the port register. With both
full it opens while the active descriptor waits for a filter row that is
not written, and in each such cycle writes the older kept beat to its lines
before the test, which overwrites them (interface specification, sections
6 and 8.3). The pins, outline and free M7 stripes are those of Releases 1.4
to 1.6, so the chip top takes the block where Release 1.6 stood.

**Release 1.7 is not signed off in full.** The sign-off command gives
SIGNOFF PASS at both grades, but the project's spare check fails its rule
on the design's size (52,069 cells, +9.88%, and 8,358.4 um2, +8.11%,
against Release 1.2's with a 2% tolerance; run signoff_9), so `make
signoff` ends with an error. The design counts as signed off only when one
`make signoff` run gives SIGNOFF PASS and every own script passes. Release
1.6 failed the same rule, and Release 1.2 is the last release signed off in
full.

A clean checkout of commit c672917 ran `make signoff SIGNOFF_FLAGS=--record`
under each grade's configuration, one after the other: SIGNOFF PASS at
1.15 GHz (run signoff_9) and at 1.2 GHz (run signoff_1g2_7). Its final DEF
and netlist equal those of the working build of run route_16 byte for byte.
The project's scan shift, four-state reset and SLVT scripts passed on the
final netlist after each, and the spare check passed every rule but the
design's size (below). The IR drop passes at each of the four bump phases
at both grades (runs ir_phases_9 and ir_phases_1g2_7, on that layout in the
working build). The sign-off command's release runs, `signoff run
signoff/platte_agu.toml --release` and `signoff run
signoff/platte_agu_1g2.toml --release`, gave SIGNOFF PASS under both, 29
items passed each and the record's 53 figures equal, in that checkout
brought to commit fd355d6 (run release_8), again at commit c0daa85,
whose bench has four more parts (run release_9), and at commit 5e2520c,
whose bench also checks the unnamed bits of every register read, on the
same layout built again from the committed files on a new machine (run
release_10). The figures in this file come from those runs unless a row
names another.

Closed: SIGNOFF PASS at both grades with `--record` from a clean checkout;
the bench parts of this behaviour (parts 3 to 8 of `bist_owed_beat`,
verification plan, section 10), of which every part but part 7 stops a
faulty RTL first (run record port_faults_2);
the fill port's overwrite assertion, seen to fail on a copy of the RTL
without the push (`make fill-check-bad`); the bench's check that every
register read returns 0 in the bits its register does not name (interface
specification, section 8.2), seen to fail on a copy whose `STATUS` bit 21
reads 1 (`make register-bits-bad`); every mutant of the default draw
caught (30 of 30 and 20 of 20); and every target in the table below but
the design's size.

Open at this release:

- **The design's size misses its target, by more than in Release 1.6.**
  The mends of Releases 1.6 and 1.7 add 795 flip-flops, and this layout
  has 1,025 more hold-repair cells than Release 1.6's, most on port input
  paths after the mean clock arrival rose by 22 ps. The design is 52,069
  cells (+9.88%) and 8,358.4 um2 (+8.11%) against Release 1.2's 47,389
  cells and 7,731.5 um2 with a 2% tolerance. The spare check's size rule
  fails, and `signoff/pending` lists it with the project's own key. `make
  signoff` therefore ends with an error after the sign-off and the other
  own checks have passed.
- An activation beat that a BIST request keeps is lost when the port
  pushes it out: with two activation beats kept and a filter row missing,
  the older one is written before the test, which overwrites its lines. A
  DMA that sends at most one activation beat among the filter rows still
  owed after the request loses none. A beat sent between the request's
  `reg_req` and `reg_ack` may be written before the test and lost too, and
  must be sent again.
- The bench's check of `fill_ready` with two kept beats is looser than the
  specification, since the ports do not show when a descriptor waits for a
  row. Whether a core reset during the test drops the kept beats cannot be
  seen at the ports, and the register reads after the two resets of
  `bist_owed_beat` were not seen to fail on a faulty copy of the RTL. No
  run reads `BIST_CONTROL`, so the check of unnamed register bits never
  judges it, and an unnamed bit that reads 1 only in states no run reaches
  would pass. `conv3x3`, `power_virus`, `packed_layers` and `protocol`
  read no `STATUS`.
- The RTL check rests 5 of 40,578 compare points (rows of the descriptor
  queue) on random cycles, as before; the equivalence check is a full
  proof. Mutant 6 of the second draw survives with a written reason.
- Power, IR drop and the paths into and out of the SRAM macros are
  estimates, since the macros have typical views only and their power is
  the specification's estimate. The DRC deck judges 96 of the die's 476
  windows in a run, and the 69,699 markers in rules that stock blocks break
  too are counted, not judged. LVS traces metal to cell pins. The kit has
  no antenna rules. The east-west abutment of two blocks is not checked.
- `make handoff` stops at the same size rule after the views, the drop
  maps, the read-back check and the spare list, so the copy to
  `build/handoff/` and its manifest are not made; the views stand in
  `build/route/views/`.
- The IR drop rose by 0.033 / 0.034 points against Release 1.6, and the
  clock tree's mean arrival by 22 ps; neither cause was studied.
- The scripts and patches of Release 1.4's metal-only change stand in
  `eco/`, outside the build and CI. They run at commit fc3c71a, whose
  Makefile includes `eco/eco.mk` and whose `signoff/` holds the change's
  configurations.

The routed layout is drawn above, the core clock tree below with the trunk
and the SRAM branch in orange (`make clock-picture`).

![Core clock tree: trunk, SRAM branch, tree buffers and clock gates](doc/clock_tree.png)

The spare groups and their place over the floorplan (`make spare-picture`):

![Spare groups over the floorplan](doc/spares.png)

The map below gives the drop of every instance at the worst bump phase of
the 1.2 GHz grade, whose virus load is the larger (`make ir-map-all` from
run ir_phases_1g2_7; blue is no drop, red the 2.4% limit).

![Static IR drop under the virus load at 1.2 GHz](doc/ir_map.png)

The placement density, in 2.5 um bins with the macros outlined (`make
doc-picture`):

![Placement density](doc/density.png)

CI (`.ci/run`, which runs `make check`) passed in a fresh clone of commit
5e2520c with an empty `HOME` in 5 minutes 25 seconds, and before that at
a43b72c in 5 minutes 41 seconds. It runs the
design, bench, mutant and coverage items, the bench under the 1.2 GHz
grade's configuration, the runs at window depths 1 and 2, the bench's own
checks on their bad inputs, the flow to global placement with its
floorplan and spare checks (which it also sees fail on their bad inputs),
equivalence at global placement and the early sign-off. In a clone outside the
work area its `lock` item finds no lock to compare and reports itself not
applicable; the record and release runs passed it. The CI run inherits
the machine's environment, where `FLOW_HOME` names the flow's platform
files; a run with the environment cleared stopped at synthesis for want of
it. Later commits change the documents and the run records only.

RTL freeze was declared at commit a2f0a87. Release 1.5 changed the RTL
once, to take in Release 1.4's window disable, Release 1.6 changed it for
the four port faults and Release 1.7 for the push of kept activation
beats. The design review's table of changes after freeze lists all three.

## Targets

The table below gives each target with the measured result at each grade
and the run that gave it. Both grades are measured on the one layout of
commit c672917. Timing and skew figures are the sign-off command's unless
the project's skew script or `make tree-study` is named. Spares are counted
apart.

| Target | Limit | 1.15 GHz grade | 1.2 GHz grade | Run |
|---|---|---|---|---|
| Core clock | 869.565 / 833.333 ps | setup +67.2 ps at SS | setup +31.0 ps at SS (at least +25 ps) | signoff_9, signoff_1g2_7 |
| Shift mode | 10 ns | setup +1,567.8 ps at SS | same | signoff_9, signoff_1g2_7 |
| Hold, SS and FF, both modes | at least +14.1 ps, the top's margin | +15.1 ps at FF, +23.4 ps at SS | same | signoff_9, signoff_1g2_7 |
| Clock skew | 45 ps (80 ps limit) | 31.2 ps | same | signoff_9, signoff_1g2_7 |
| Port register skew | 25 ps | 15.0 ps over every mode and corner; 11.9 ps in `func` at SS | same | signoff_9, signoff_1g2_7 |
| Skew with the SRAM pins | 70 ps, no SRAM clock after the register mean | 28.9 ps at SS, 40.0 ps at FF; SRAM clocks 4.7 to 11.0 ps early at SS, 19.8 to 25.1 ps at FF | same | own skew script |
| Correlation, estimate to extraction | 15 ps per register | 5.3 ps at SS, 3.6 ps at FF | same | `make tree-study` on signoff_9's parasitics |
| Clock slew | 60 ps | 40.7 ps at TT | same | signoff_9, signoff_1g2_7 |
| Clock group, virus load | at most Release 1.1's 4.627 / 4.811 mW | 4.484 mW | 4.664 mW | `make clock-power` on signoff_9, signoff_1g2_7 |
| Hold-repair cells | 4,100 and at most 60% of Release 1.1's 540.7 um2 (324.4 um2) | 2,958 cells, 215.7 um2 | same | `make tree-study` |
| Port budgets | 305 / 390 / 480 / 2,500 ps | met | met | signoff_9, signoff_1g2_7 |
| Throughput, 3x3 stride 1 | 58 vectors / 64 cycles, with `window_disable` at 0 | 64.0 (64.0 with the bit at 1 on the 8-channel 3x3 case, no target) | same | signoff_9 (bench) |
| Virus power | at most Release 1.4's 62.49 / 65.17 mW | 62.246 mW | 64.914 mW | signoff_9, signoff_1g2_7 |
| IR drop per rail, virus load | 2.4% at all four bump phases | 1.444% (10.1 mV, VSS, x0_y0) at the worst phase | 1.501% (10.5 mV, VSS, x0_y0) at the worst phase | ir_phases_9, ir_phases_1g2_7 |
| SLVT share | 25% of cells | 3.3% of 52,971 | same | own script, final netlist |
| Outline | 270.864 x 169.290 um, Release 1.4's | met (45,854.6 um2) | same | floorplan check on the final DEF |
| Routing layers | M1-M7, one third of M7 free | M7 33.18% reserved (1,404 of 4,232 tracks, no wire in them), M8/M9 power only | same | floorplan check on the final DEF, signoff_9 (routing) |
| Abstract | outline, pins, pin order and free M7 stripes of Release 1.4 | pins placed from the list taken from Release 1.4's layout, as in Release 1.5; the views check's 9 comparisons pass (outline, 2,440 pins, layers, the nine M7 stripes free, both Liberty views and the netlist's ports) | same | `make handoff` (views check) |
| Scan | 16 balanced chains | 16 chains of 785-786 flops with the 122 spare flops and 16 enable registers; shift simulation passes | same | signoff_9 (own script) |
| Four-state reset | no unknown control output after reset, the window bit included | passes on the RTL and the final netlist | same | signoff_9 (own script) |
| Memory BIST | all twelve macros | passes on the final netlist | same | signoff_9, signoff_1g2_7 (gatesim) |
| Design size, spares apart | within 2% of Release 1.2's 47,389 cells and 7,731.5 um2 | **52,069 cells (+9.88%), 8,358.4 um2 (+8.11%), missed** | same | spare check, signoff_9 |
| Spare mix | Release 1.3's | 61 of 61 groups complete | same | spare check, signoff_9 |
| Spare spread | a complete group within 20 um of every functional cell | worst 18.55 um | same | spare check, signoff_9 |
| Spare area | 1% to 2% of the design (77.3 to 154.6 um2) | 117.46 um2 with the 48 gate cells, 1.41% | same | spare check, signoff_9 |
| Entries for the spares | none unless its reason holds for the hardware | none | none | signoff_9, signoff_1g2_7 |
| DRC | no error beyond a stock block's | 0 in the 96 windows of the default draw; 69,699 stock-class markers counted, not judged | same | signoff_9, signoff_1g2_7 |
| LVS | clean | clean (metal traced to cell pins, macros as LEF pins) | same | signoff_9, signoff_1g2_7 |
| Antennas | - | not judged: the kit has no antenna rules | same | signoff_9 |

## Release 1.7

Release 1.7 is a new layout of the block, so the chip team orders every
mask again. Its RTL keeps Release 1.6's mends and changes the fill port
under a BIST request once more (interface specification, sections 6 and
8.3; integration notes, sections 5.3, 7.3 and 10). With two activation
beats kept, `fill_ready` opens only after the active descriptor has found
its next filter row unwritten, and in each such cycle the older kept beat
is written to its lines before the test. The register
map and `ID` 0x50410101 are those of Release 1.6, and the flow is
unchanged.

The table below gives what changed against Release 1.6.

| Figure | Release 1.6 (0e44b98) | Release 1.7 (c672917) |
|---|---|---|
| Masks | all, from a new placement and routing | all, from a new placement and routing |
| RTL | owed filter rows pass a BIST request, one activation beat in a hold register; a second closes the fill port | two activation beats kept; with both, the port opens for a missing filter row and pushes the older one out before the test; overwrite assertion in the fill port |
| Testbench | new cases of four port faults; held beats modelled | parts 3 to 8 of `bist_owed_beat` (pushes, core resets with kept beats, a descriptor as the test ends); two kept beats and the push modelled; `make fill-check-bad`; unnamed register bits checked on every read, `make register-bits-bad` (commit 5e2520c) |
| Flip-flops, spares apart | 12,430 | 12,431 |
| Cells placed and routed, spares apart | 50,478 | 52,069 |
| Standard-cell area, spares apart | 8,261.0 um2 | 8,358.4 um2 |
| Scan chains | 16 of 785-786 flops | 16 of 785-786 flops, lockup latches on chains 3 to 5 |
| Hold-repair cells | 1,933, 140.9 um2 | 2,958, 215.7 um2 |
| Setup at SS, 1.15 / 1.2 GHz | +80.2 / +43.9 ps | +67.2 / +31.0 ps |
| Hold at FF / SS | +14.6 / +21.7 ps | +15.1 / +23.4 ps |
| Clock skew (sign-off) | 25.9 ps | 31.2 ps |
| Mean clock arrival at SS | 228.2 ps | 250.6 ps |
| Port register skew, every mode | 13.2 ps | 15.0 ps |
| Skew with the SRAM pins, SS / FF | 32.8 / 37.1 ps | 28.9 / 40.0 ps |
| Correlation, SS / FF | 5.3 / 5.5 ps | 5.3 / 3.6 ps |
| Clock slew, TT | 44.7 ps | 40.7 ps |
| Virus power, 1.15 / 1.2 GHz | 62.214 / 64.881 mW | 62.246 / 64.914 mW |
| Clock group, 1.15 / 1.2 GHz | 4.535 / 4.718 mW | 4.484 / 4.664 mW |
| IR drop, worst phase, 1.15 / 1.2 GHz | 1.411 / 1.467% | 1.444 / 1.501% |
| SLVT share | 2.7% | 3.3% |
| Wire length | 578,490 um | 583,583 um |
| Coverage, lines / branches | 790 / 246 of 247 | 793 / 248 of 249 |
| Mutants caught, control mutants | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |

The floorplan check passes every item on the final DEF, the chain trace
included (16 chains, 12,569 scan flops), which stopped at a fork on chain
5 of Release 1.6's final DEF. `make -j2 handoff` in the working build of
run route_16, at commit c672917, wrote the views and the drop maps of both
grades to `build/route/views/`, passed the read-back check's 9 comparisons
and wrote the spare list, and then stopped at the spare check's size rule,
so `build/handoff/` and its manifest were not collected.
`doc/integration.rst`, section 10, says what the chip team gets; Release
1.6's section 10 stands at commit a79e27d.

## Release 1.6

Release 1.6 is a new layout of the block, so the chip team orders every
mask again. Its RTL mends four port faults (interface specification,
sections 1, 5, 6, 8.1 to 8.3 and 9.1; integration notes, sections 4, 5.2
and 7.3). The register map and `ID` 0x50410101 are those of Release 1.5.
The flow changed in three places, each found on a layout of this release
(run route_15): the tree stage removes leaf buffers that the tree builder
puts under a spare gate's buffer, the scan stitch inserts a synchronizer's
first stage ahead of its second stage without parting other pairs, and the
spare runs end where the spare path crosses the macro row. A clean
checkout of commit 0e44b98 gave SIGNOFF PASS with `--record` at both grades
(runs signoff_8 and signoff_1g2_6), the IR phases passed (runs ir_phases_8
and ir_phases_1g2_6), and the release runs passed at commit a79e27d (run
release_7), 29 items each and the record's 53 figures equal. The spare
check failed only its size rule, by 50,478 cells (+6.52%) and 8,261.0 um2
(+6.85%), so Release 1.6 is not signed off in full.

The table below gives what changed against Release 1.5.

| Figure | Release 1.5 (95def8e) | Release 1.6 (0e44b98) |
|---|---|---|
| Masks | all, from a new placement and routing | all, from a new placement and routing |
| RTL | window disable in the sources | the four port faults mended: owed filter rows pass a BIST request, a hold register of one activation beat, the deferred filter clear, the acknowledge held through a core reset |
| Testbench | 12 runs, cases chained with `+then` | the same 12 runs; new cases `bist_filter_rows`, `reset_handshake`, `deferred_clear`, `bist_owed_beat`, `bist_request_edge`; every run checks the shape of `reg_ack`; held beats modelled |
| Flip-flops, spares apart | 11,636 | 12,430 |
| Cells placed and routed, spares apart | 47,639 | 50,478 |
| Standard-cell area, spares apart | 7,783.4 um2 | 8,261.0 um2 |
| Scan chains | 16 of 735-736 flops | 16 of 785-786 flops |
| Hold-repair cells | 2,210, 161.2 um2 | 1,933, 140.9 um2 |
| Setup at SS, 1.15 / 1.2 GHz | +105.4 / +69.1 ps | +80.2 / +43.9 ps |
| Hold at FF / SS | +15.0 / +16.8 ps | +14.6 / +21.7 ps |
| Clock skew (sign-off) | 36.4 ps | 25.9 ps |
| Port register skew, every mode | 22.1 ps | 13.2 ps |
| Skew with the SRAM pins, SS / FF | 36.4 / 36.1 ps | 32.8 / 37.1 ps |
| Correlation, SS / FF | 28.4 / 28.0 ps | 5.3 / 5.5 ps |
| Clock slew, TT | 41.0 ps | 44.7 ps |
| Virus power, 1.15 / 1.2 GHz | 62.327 / 64.998 mW | 62.214 / 64.881 mW |
| Clock group, 1.15 / 1.2 GHz | 4.771 / 4.964 mW | 4.535 / 4.718 mW |
| IR drop, worst phase, 1.15 / 1.2 GHz | 1.400 / 1.455% | 1.411 / 1.467% |
| SLVT share | 4.8% | 2.7% |
| Wire length | 566,971 um | 578,490 um |
| Coverage, lines / branches | 747 / 224 of 225 | 790 / 246 of 247 |
| Mutants caught, control mutants | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 |

The equivalence check proves the final netlist against the synthesized
netlist of the RTL, with every register's next state, clock and reset
proved. `make -j2 handoff` in the clean checkout wrote the views and the
drop maps of both grades to `build/route/views/`, passed the read-back
check's 9 comparisons and wrote the spare list, and then stopped at the
spare check's size rule, so `build/handoff/` and its manifest were not
collected.

Releases 1.2 to 1.6 stay buildable from their commits: Release 1.6 from
commit a79e27d (SIGNOFF PASS in its release runs, run release_7, but not
signed off in full, since its spare check failed the size rule), Release
1.5 from commit 9f1b8c0 (run release_6), and the older ones as their sections below say. Their sign-off's `lock` item compares today's lock,
which the releases before 1.5 fail on 9 of 97 locked files (the two
register programs and seven files of `window_control`); each passed the
lock of its time in its release runs.

## Release 1.5

Release 1.5 is a new layout of the block, so the chip team orders every
mask again. It takes Release 1.4's window disable into the RTL (interface
specification, sections 8.2 and 8.4) with assertions of its cycle rules,
keeps `ID` at 0x50410101, whose low byte now stands for Release 1.4's
function and register map, and clocks 106 of the 122 spare flip-flops
through 16 spare clock gates that an enable register holds shut
(specification, section 15.3). The layout is that of commit 95def8e (run
route_14 on the placement of run route_13), and both configurations give
SIGNOFF PASS on it (runs signoff_7 and signoff_1g2_5). The sign-off
command's release runs, `signoff run signoff/platte_agu.toml --release`
and `signoff run signoff/platte_agu_1g2.toml --release`, gave SIGNOFF PASS
under both, 29 items passed each and the record's 53 figures equal, at
commit 9f1b8c0 (run release_6). The pending list's three rows use the
project's own keys, which the command does not judge. `make -j2 handoff`
in the working checkout, whose final DEF and netlist equal the clean
checkout's byte for byte, wrote the 16 views.

Closed: SIGNOFF PASS under both configurations with `--record`, from a
clean checkout; every figure of Release 1.4 at both grades but the clock
group and the correlation (the table under Targets): setup, hold, port
budgets, clock skew 36.4 ps, port skew 22.1 ps, skew with the SRAM pins,
clock slew, hold cells, IR drop at all four phases, SLVT, throughput, the
outline and M7, virus power under Release 1.4's; the spares' mix, spread
and area, with no entry for them; the design's size; the 16 chains, the
shift simulation, the four-state reset with the window bit and the BIST on
the final netlist; DRC and LVS; the tests for the gaps that Release 1.4
listed (assertions of section 8.4 in the RTL, a core reset during the
write, exact `WINDOW_HITS` counts where the interface fixes them, a failing
run on a missing case file, a written reason for each mutant survivor);
and the hand-off views with their read-back check. Open: the clock group
(4.771 and 4.964 mW) and the correlation (28.4 ps) at both grades, which
`signoff/pending` lists, so Release 1.5 is not signed off in full, and the
items under Status.

The spare gates cost 48 cells and 10.73 um2 beside the 854 spares (117.46
um2 in all, 1.51% of the design). A fix that uses a gated spare flip-flop
opens its run's gate by moving the enable register's D from its tie-high to
a tie-low net; run route_13 measured 13 to 28 uW of clock group for one
gate on an earlier layout. The spare flops behind a shut gate and the
gate's branch draw no clock power: the spare flops' cost fell
from 304.3 uW in Release 1.3 to 106.5 uW (run route_13, on an earlier
layout of this release).

The table below gives what changed against Release 1.4.

| Figure | Release 1.4 (eco_3) | Release 1.5 (95def8e) |
|---|---|---|
| Masks | Release 1.3's base, M1 to M6 and V1 to V5 changed | all, from a new placement and routing |
| RTL | Release 1.3's; the window disable by patches in `eco/` | the window disable in the sources, with assertions of section 8.4 |
| `ID` | 0x50410101 | 0x50410101 |
| Testbench (`tb/tb.sv`) | read its cases from the change's build tree | reads `tests/cases/`; a run whose case file cannot be read fails; a flagged read of `WINDOW_HITS` expects 0 while `WINDOW_CONTROL` last read 1; no check removed. New cases `window_reset`, `window_counts` and `kernel_widths` ride on existing runs |
| `window_control` | a run of the change's bench | rides on `registers` in both design files (`+then`) |
| Spare flip-flops | 122 on the core tree, 1 in use | 106 behind 16 spare clock gates, 16 on the tree, none in use |
| Spare cells | 854, 18 in use | 854 and 48 gate cells, none in use |
| Cells placed and routed, spares apart | 48,166 | 47,639 |
| Standard-cell area, spares apart | 7,810.0 um2 | 7,783.4 um2 |
| Scan chains | 16 of 734-735 flops | 16 of 735-736 flops |
| Hold-repair cells, tree / global route / ECO | 1,665 / 57 / 746 | 1,556 / 38 / 616 |
| Hold-repair cell area | 180.0 um2 | 161.2 um2 |
| Setup at SS, 1.15 / 1.2 GHz | +64.9 / +28.7 ps | +105.4 / +69.1 ps |
| Hold at FF / SS | +14.9 / +27.2 ps | +15.0 / +16.8 ps |
| Clock skew (sign-off) | 35.2 ps | 36.4 ps |
| Port register skew, every mode | 22.5 ps | 22.1 ps |
| Skew with the SRAM pins, SS / FF | 37.8 / 48.4 ps | 36.4 / 36.1 ps |
| Correlation, SS / FF | 13.8 / 12.9 ps | 28.4 / 28.0 ps |
| Clock slew, TT | 35.4 ps | 41.0 ps |
| Clock nets | the LEF's spacing | twice the spacing, every clock net |
| Virus power, 1.15 / 1.2 GHz | 62.489 / 65.167 mW | 62.327 / 64.998 mW |
| Clock group, 1.15 / 1.2 GHz | 4.786 / 4.978 mW | 4.771 / 4.964 mW |
| IR drop, worst phase, 1.15 / 1.2 GHz | 1.397 / 1.452% | 1.400 / 1.455% |
| SLVT share | 4.1% | 4.8% |
| Wire length | 560,738 um | 566,971 um |
| Coverage, lines / branches | 743 / 224 of 225 | 747 / 224 of 225 |
| Mutants caught, control mutants | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Abstract (LEF) | Release 1.3's | outline and all 2,440 pins with their shapes and order unchanged (the first 20,996 lines equal); obstructions follow the new wiring; the nine M7 stripes stay free |

The equivalence check proves the final netlist against the synthesized
netlist of the folded RTL, with every register's next state, clock and
reset proved. `make handoff` builds Release 1.5's views as for Release 1.3
(16 files and a manifest; the read-back check's 9 comparisons pass), and
the spare list names the spare gates, enable registers and ties beside the
groups. `doc/integration.rst` at commit 9f1b8c0, section 10, says what the chip team got.

Releases 1.2 to 1.4 stay buildable from their commits (below). Their
sign-off's `lock` item compares today's lock, in which `registers` and
`register_reset` expect the new `ID` and `window_control` is a new case:
run at commits fc3c71a, fc92b15 and 9d57a7d, `signoff run
signoff/platte_agu.toml --only lock` fails on 9 of 97 locked files (the two
register programs and seven files of `window_control`). Each was signed
off under the lock of its time, with the `lock` item passing: Release 1.2
in run release_3 at commit b69eaa0, Release 1.3 in run release_4 at commit
df8a02c and Release 1.4 in run release_5 at commit ab0f5bc.

## Release 1.4

Release 1.4 is Release 1.3's layout with a metal-only functional change:
`WINDOW_CONTROL` at 0x11, whose bit 0 `window_disable` turns the reuse
windows off, and `ID` 0x50410101 (interface specification, sections 8.2 and
8.4; specification, section 16). The layout is that of run eco_3, built at
commit ad3f37b. Both of the change's configurations, `platte_agu_eco.toml`
and `platte_agu_eco_1g2.toml`, give SIGNOFF PASS on it (runs signoff_eco_1
and signoff_eco_1g2_1). Each includes its grade's locked limits and nothing
else locked, and holds a `[frozen]` table that starts from Release 1.3's
final DEF. The sign-off command's release runs under both, `signoff run
signoff/platte_agu_eco.toml --release` and `signoff run
signoff/platte_agu_eco_1g2.toml --release`, gave SIGNOFF PASS, 30 items
passed each and the record's 53 figures equal, on the layout rebuilt in a
clean checkout of commit ab0f5bc (run release_5). The pending list's two
rows use the project's own keys, which the command does not judge. In the
same checkout the IR drop passed at each of the four bump phases at both
grades (run ir_phases_eco), and `make -j2 handoff` wrote Release 1.4's 16
views with their manifest; its read-back check (9 comparisons) and its
spare check, which marks the 18 spares in use, passed.

Release 1.4 was built and run through the sign-off at commit fc3c71a, whose Makefile,
`eco/` scripts and configurations this section names; they are not in later
commits. Its metal-only change is drawn below over the whole block,
and again over the region of the spares in use at a finer scale (`make
eco-picture`). Nets routed again are cyan and nets cut back are magenta,
with a magenta cross on every pin that a net lost. A red dot marks the spare
flip-flop in use, yellow dots the spare gates in use and dim green dots the
other spare groups. In the close view each group in use is labelled with the
roles of its spares in use, and a net that runs on across the macros leaves
the view at its edge.

![Metal-only change of Release 1.4 over the whole block](doc/eco_change.png)

![Spares in use and the changed wires around them](doc/eco_change_zoom.png)

Closed: SIGNOFF PASS under both of the change's configurations, with the
equivalence to the resynthesized patched RTL, the RTL check, the frozen
table and its goals and the patched bench; every figure of Release 1.3 at
both grades but the clock group; the tests of the change on the patched
bench; mutants and coverage on the patched RTL (no new survivor, coverage
up); the scan chains' order and length, the shift simulation, the
four-state reset with the new bit and the BIST on the changed netlist; the
spare check with the spares in use; DRC and LVS; and the hand-off views of
the changed layout. Open: the clock group at both grades, which the frozen
tree keeps at Release 1.3's figures and `signoff/pending` lists, and the
items under Status.

The table below gives what changed against Release 1.3.

| Figure | Release 1.3 (route_11) | Release 1.4 (eco_3) |
|---|---|---|
| `ID` | 0x50410100 | 0x50410101 |
| `WINDOW_CONTROL` | none (reads 0) | bit 0 `window_disable`, reset 0 |
| Spares in use | 0 | 18 of 854 (one flip-flop, 17 gates in groups 16, 17, 18 and 20) |
| Cells added, removed, resized, moved | - | 0, 0, 0, 0 |
| Nets connected or disconnected | - | 43 (17 new), 77 connections made, 60 broken |
| Nets routed again | - | 52 (nine moved for room) |
| Mask layers changed | - | M1 to M6, V1 to V5 |
| Wire length, vias | 559,970 um, 550,989 | 560,738 um, 551,390 |
| Setup at SS, 1.15 / 1.2 GHz | +64.9 / +28.7 ps | +64.9 / +28.7 ps |
| Hold at FF / SS | +15.0 / +27.2 ps | +14.9 / +27.2 ps |
| Virus power, 1.15 / 1.2 GHz | 62.488 / 65.166 mW | 62.489 / 65.167 mW |
| IR drop, worst phase, 1.15 / 1.2 GHz | 1.397 / 1.452% | 1.397 / 1.452% |
| Coverage, lines / branches | 740 / 221 of 222 | 743 / 224 of 225 |
| Mutants caught, control mutants | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| 3x3 layer, bit at 0 / 1 | 64.0 / - | 64.0 / 64.0 vectors per 64 cycles |

`make signoff` rebuilds Release 1.3's final database from a clean checkout
with the frozen flow, byte for byte, applies the change (`eco/`: patched sources, resynthesis
in a copy, spare plan, connections, routing with every other wire held,
GDS, netlist and views) and runs the change's configuration, then the own
checks on the changed netlist. `make signoff SIGNOFF_CONFIG=$(GRADE_CONFIG)`
does the same at 1.2 GHz. `make handoff` builds Release 1.4's views from
the changed layout: the LEF, pins and constraints are Release 1.3's, and
the GDS, netlist, SPEF, timing views, drop maps and the spare list, which
marks the spares in use, are the change's. `doc/integration.rst`, section 9,
lists the mask layers to order again and how the change was proved.

Release 1.3's own configurations still judge the unchanged base in the
same build: `make signoff SIGNOFF_CONFIG=signoff/platte_agu.toml` (and
`signoff/platte_agu_1g2.toml`). Release 1.3 also stays buildable from its
commit:

    git worktree add ../platte-agu-1.3 fc92b15
    mkdir -p /var/cache/platte-agu-1.3
    ln -s /var/cache/platte-agu-1.3 ../platte-agu-1.3/build
    cd ../platte-agu-1.3 && make signoff

Release 1.4 stays buildable from its commit in the same way, and `make
signoff` there rebuilds Release 1.3's base, applies the change and runs the
change's configuration (`make signoff
SIGNOFF_CONFIG=signoff/platte_agu_eco_1g2.toml` for the 1.2 GHz grade):

    git worktree add ../platte-agu-1.4 fc3c71a
    mkdir -p /var/cache/platte-agu-1.4
    ln -s /var/cache/platte-agu-1.4 ../platte-agu-1.4/build
    cd ../platte-agu-1.4 && make signoff

The metal-only change's scripts (`eco/`, its configurations and make
targets) stay at that commit; Release 1.5 does not carry them (see
Building and testing).

## Release 1.3

Release 1.3 is the layout of run route_11 (commit 0633d72), with 61 spare
groups for metal-only fixes. Both configurations give SIGNOFF PASS on it
(runs signoff_6 and signoff_1g2_4). A clean checkout of that commit ran `make
signoff`, which rebuilt every stage from synthesis to GDS, once under each
grade's configuration, with no exception, allowance or entry added for the
spares, and the IR drop passed at each of the four bump-grid phases at both
grades (runs ir_phases_6 and ir_phases_1g2_4). The clock group, 4.786 mW
at 1.15 GHz and 4.978 mW at 1.2 GHz, missed Release 1.1's figure after
three attempts (runs route_9, route_11 and route_12).

Each group holds two scan flip-flops, two inverters, two buffers, NAND2,
NOR2, AO21, OA21, AO22 and XNOR2, all RVT and at the smallest drive but
for the second inverter and buffer, with a low and a high tie shared by the
group's inputs. Every functional cell has a
complete group within 20 um (worst 18.55 um). The spares take 106.7 um2,
1.37% of the design's own 7,810.0 um2, and are counted apart everywhere
below. The spare flip-flops hang on the core clock tree and sit in the 16
scan chains. The spare picture under Status shows the groups over
Release 1.5's floorplan, where they stand at the same places.

The sign-off command's release runs, `signoff run signoff/platte_agu.toml
--release` and `signoff run signoff/platte_agu_1g2.toml --release`, gave SIGNOFF PASS under both, 29
items passed each and the record's 52 figures equal, at commit df8a02c
(run release_4). The pending list's two rows use the project's own keys,
which the command does not judge, so the release is not signed off in
full.

Closed: every target of Release 1.2 at both grades except the clock group,
the spare targets (mix, spread, area, ties and clocks, chains, design size
spares apart), SIGNOFF PASS under both configurations, the BIST and scan
simulations on the final netlist, and the hand-off views with their
read-back check and the spare list. Open: the clock group at both grades,
listed in `signoff/pending`, and the open items that Release 1.4 still
lists under Status.

The table below compares Release 1.3 with Release 1.2 on the same outline.

| Figure | Release 1.2 (route_8) | Release 1.3 (route_11) |
|---|---|---|
| Spare cells | none | 854 in 61 groups, 106.7 um2 |
| Cells placed and routed, spares apart | 47,389 | 48,166 |
| Standard-cell area, spares apart | 7,731.5 um2 | 7,810.0 um2 |
| Scan chains | 16 of 727-728 flops | 16 of 734-735 flops |
| Hold-repair cells, tree / global route / ECO | 1,544 / 57 / 453 | 1,665 / 57 / 746 |
| Hold-repair cell area | 149.9 um2 | 180.0 um2 |
| Setup at SS, 1.15 / 1.2 GHz | +66.1 / +29.9 ps | +64.9 / +28.7 ps |
| Hold at FF / SS | +15.0 / +19.2 ps | +15.0 / +27.2 ps |
| Clock skew (sign-off) | 27.5 ps | 35.2 ps |
| Skew with the SRAM pins, SS / FF | 24.1 / 34.2 ps | 37.8 / 48.4 ps |
| Port register skew, every mode | 15.4 ps | 22.5 ps |
| Correlation, SS / FF | 6.2 / 5.8 ps | 13.8 / 12.9 ps |
| Virus power, 1.15 / 1.2 GHz | 62.0 / 64.7 mW | 62.5 / 65.2 mW |
| Clock group, 1.15 / 1.2 GHz | 4.583 / 4.765 mW | 4.786 / 4.978 mW |
| IR drop, worst phase, 1.15 / 1.2 GHz | 1.395 / 1.449% | 1.397 / 1.452% |
| SLVT share | 2.9% | 4.1% |

The clock group is that of the timer's power report under the sign-off's
virus activity (`make clock-power`): clock buffers, the SRAM clock
buffers and the clock gates, without the flip-flops' and SRAMs' clock pins,
which count in the sequential and macro groups. The spare flops' own clock
pins draw 169.6 uW at 1.15 GHz in the sequential group. Their share of the
clock group, read from the sign-off's parasitics, is 134.7 uW (run
spare_reach). The tree's cells drew 118.7 uW more than with the spare gates
of run route_9, whose gated nets stayed still.

From a clean checkout, with `build/` a link to an empty folder outside it,
`make` rebuilds this release's final database byte for byte: the final DEF
and netlist of the clean checkout's runs equal those of the working build.
`make handoff` builds the views into `build/handoff/`: GDS, LEF abstract,
Liberty at SS and FF (each corner written in a session of its own; the arcs
serve both grades), the netlist, SPEF, the functional SDC of each grade
(`platte_agu_func.sdc` at 1.15 GHz, `platte_agu_func_1g2.sdc` at 1.2 GHz),
the shift SDC, the drop map with the per-instance voltages at the worst
bump phase of each grade, and the spare list (`platte_agu_spares.csv`:
each spare's cell, function, group and place), with a SHA-256 manifest. It
runs `make views`, `make ir-map-all`, the spare check and
`checks/check_views.py`, which reads the views back as the chip top would.
`doc/integration.rst` is the chip team's datasheet for the block, and
`tools/README.rst` gives the tools, their versions and the step each one
runs.

Release 1.2 stays buildable from its commit, and is the last release
signed off in full:

    git worktree add ../platte-agu-1.2 9d57a7d
    mkdir -p /var/cache/platte-agu-1.2
    cd ../platte-agu-1.2 && ln -s /var/cache/platte-agu-1.2 build
    make views        # or make signoff

A clean checkout of commit 9d57a7d ran `make views` during this release
and gave the figures of run route_8 again: +29.8 ps of setup and +15.1 ps
of hold on the flow's extraction, 47,389 cells and a design area of 24,660
um2. No checksum of the Release 1.2 DEF was kept, so the rebuild is
compared by these figures. Its final DEF has MD5 sum
01eb7a45efaf6142a2f44e9cb3d6cdce.

## Release 1.2

Release 1.2 is the layout of run route_8 (commit 274c02b), signed off at
both grades. The sign-off command's release runs, `signoff run
signoff/platte_agu.toml --release` and `signoff run
signoff/platte_agu_1g2.toml --release`, gave SIGNOFF PASS under both, 29
items passed each and the record's 52 figures equal, at commit b69eaa0
with nothing pending (run release_3).

Closed: every target above at both grades, SIGNOFF PASS under both
configurations, the BIST and scan simulations on the final netlist, and the
hand-off views with their read-back check. Open: the surviving mutant, the
estimated SRAM views and power, the port-path hold cells, the SRAM clocks
near the window's late edge at SS and the unjudged DRC windows, none of
which the sign-off judges.

The table below compares Release 1.2 with Release 1.1 on the same outline.

| Figure | Release 1.1 (route_4) | Release 1.2 (route_8) |
|---|---|---|
| Cells placed and routed | 53,047 | 47,389 |
| Design area (flow; macros and taps included) | 25,125 um2 | 24,660 um2 |
| Hold-repair cells, tree / global route / ECO | 2,857 / 1,788 / 2,184 | 1,544 / 57 / 453 |
| Hold-repair cells by class: scan, port, flop, SRAM, synchronizer | 4,239 / 1,654 / 931 / 2 / 3 | 328 / 1,156 / 569 / 0 / 1 |
| Hold-repair cell area | 540.7 um2 | 149.9 um2 |
| Setup at SS, 1.15 / 1.2 GHz | +65.1 / +28.9 ps | +66.1 / +29.9 ps |
| Hold at FF / SS | +14.1 / +23.7 ps | +15.0 / +19.2 ps |
| Clock skew (sign-off) | 70.1 ps | 27.5 ps |
| Skew with the SRAM pins, SS / FF | 71.7 / 36.8 ps | 24.1 / 34.2 ps |
| Port register skew, `func` SS | 40.7 ps | 6.9 ps |
| Correlation, SS / FF | 14.6 / 8.9 ps | 6.2 / 5.8 ps |
| Mean register arrival, SS | 246.9 ps | 226.6 ps |
| Virus power, 1.15 / 1.2 GHz | 62.6 / 65.3 mW | 62.0 / 64.7 mW |
| Clock group, 1.15 / 1.2 GHz | 4.627 / 4.811 mW | 4.583 / 4.765 mW |
| IR drop, worst phase, 1.15 / 1.2 GHz | 1.468 / 1.526% | 1.395 / 1.449% |
| SLVT share | 2.4% | 2.9% |

The clock group is that of the timer's power report under the sign-off's
virus activity (`make clock-power`): clock buffers, the SRAM clock
buffers and the clock gates, without the flip-flops' and SRAMs' clock pins,
which count in the sequential and macro groups.

Its hand-off views were built by `make handoff` as those of Release 1.3
are, without the spare list.

## Release 1.1

Release 1.1 is the layout of run route_4 (commit e807f72), signed off at
both grades (runs signoff_4, signoff_1g2_2 and release_2, the last at
commit 36b3913). Its skew was 70.1 ps and it had 6,829 hold-repair cells.
It stays buildable from its commit:

    git worktree add ../platte-agu-1.1 fad9a18
    mkdir -p /var/cache/platte-agu-1.1
    cd ../platte-agu-1.1 && ln -s /var/cache/platte-agu-1.1 build
    make views        # or make signoff

Commit fad9a18 is the last of Release 1.1 and holds both grades' locked
limits, so its sign-off runs as it did then. A clean checkout of it ran
`make views` during this release and gave the same final DEF and netlist,
byte for byte, as the build of its release runs, on which its clock tree
and hold cells were read (run tree_1).

## Release 1.0

Release 1.0 is the layout of commit 209154b, signed off at 1.15 GHz alone
(runs signoff_3 and release_1, the latter at commit 21a2464). It stays
buildable from its commit:

    git worktree add ../platte-agu-1.0 21a2464
    mkdir -p /var/cache/platte-agu-1.0
    cd ../platte-agu-1.0 && ln -s /var/cache/platte-agu-1.0 build
    make views        # or make signoff

That commit's flow reads the 1.15 GHz constraints throughout. The limits of
the 1.2 GHz grade were locked after it, so its sign-off's `lock` item
reports `signoff/platte_agu_1g2.limits.toml` as missing unless that file is
copied in from a later commit. Nothing else in its build depends on later
commits. It has not been rebuilt since run release_1, with the tool
versions that `tools/README.rst` gives.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed in `tools/README.rst`. Build output goes to `build/`,
which should be a link to a folder outside the checkout.

The test command, which CI runs, is:

    make check

It runs the design, testbench and mutant checks of the sign-off command,
the bench again at the 1.2 GHz period, the throughput runs at window depths
1 and 2, the bench's own checks on their bad inputs (`make bench-checks-bad`), the
flow through global placement with its floorplan and spare checks,
equivalence of the placed netlist with the RTL, and the early sign-off of
constraints and taps under the 1.2 GHz grade, which drives the flow. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve runs of the locked testbench Makefile, which runs one case each; the cases that the design files chain with `+then` (`window_control`, `window_reset`, `window_counts`, `kernel_widths`, `bist_filter_rows`, `reset_handshake`, `deferred_clear`, `bist_owed_beat`, `bist_request_edge`) run only in the sign-off's bench |
| `make bench-checks-bad` | the window-disable assertions stopping two late copies of the RTL, the fill port's overwrite assertion failing on a copy without the push, the bench's check of unnamed register bits stopping a copy whose `STATUS` bit 21 reads 1, and a run of a missing case failing |
| `make bench-depths` | five runs at window depths 1 and 2, and the conv3x3 figure at each depth |
| `make model` | the protocol models of the conflict unit (outside CI) |
| `make place` | synthesis to detailed placement and its picture |
| `make views` | clock tree, routing, ECO, GDS and the hand-off views |
| `make signoff` | every stage, the whole sign-off of the 1.15 GHz grade and the own checks; `SIGNOFF_CONFIG=signoff/platte_agu_1g2.toml` for the 1.2 GHz grade, `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv` |
| `make ir-phases` | IR drop at each of the four bump-grid phases of one grade (`ir-phases-all` for both, `-j2` runs two at a time) |
| `make timing-study` | every setup path under `STUDY_SLACK_PS` at SS, grouped by unit and cause |
| `make tree-study` | the clock tree level by level, the correlation of each register's offset between the tree stage's estimate and an extraction (`TREE_SPEF_DIR` for the sign-off's), and the hold cells by stage and class |
| `make clock-power` | the timer's power by group under a whole sign-off run's virus activity (`POWER_RUN`) |
| `make doc-picture` | the layout and density pictures of `doc/` |
| `make clock-picture` | the clock tree picture of `doc/` |
| `make spare-picture` | the picture of the spare groups over the floorplan in `doc/` |
| `make spare-check` | the spares of a DEF (`SPARE_DEF`, the final one by default): mix, ties, the spare clock gates and their runs, spread, area and the design's size; `SPARE_LIST` writes the spare list; `make spare-gates-bad` sees the gate check fail with every spare flop behind one gate |
| `make tree-power` | the clock network of a stage (`TREE_STAGE`, the tree stage by default; `STAGE_SPEF` for routed parasitics) by kind under a whole sign-off run's virus activity (`POWER_RUN`) |
| `make spare-reach` | the spare groups with no functional cell within 20 um, and the spare flops' clock power under a whole sign-off run's virus activity (`POWER_RUN`, `SPARE_DEF`), in `build/checks/spare_reach/`; `make spare-reach-bad` sees it fail on a DEF without a group and a SPEF without a spare clock net |
| `make spare-sites` | writes the spare groups' centres again with their generator (about five minutes) |
| `make handoff` | the hand-off views, drop maps, read-back check and manifest in `build/handoff/` |
| `make own-checks-bad` | every own check on its bad input, which must fail |

The scripts and patches of Release 1.4's metal-only change (the change's
plan, routing of the changed nets, its pictures and checks) stand in
`eco/`, outside the build and CI. They run at commit fc3c71a, whose
Makefile includes `eco/eco.mk` and whose `signoff/` holds the change's
configurations; `tools/eco_diff.mk` is its gate-level difference. A later
fix on this release's base layers starts from them there, and must keep the
wires of the nets that gain pins and route only their new branches: Release
1.4 routed such nets again whole, and lost wires up to M6 with it.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan, own checks, protocol models |
| `rtl/` | SystemVerilog RTL and the simulation models of the macro and clock gate |
| `tb/`, `model/`, `tests/` | testbench, reference model, test cases and unit tests |
| `models/` | Murphi models of the conflict unit |
| `constraints/`, `flow/` | constraints by mode and grade, and one script per flow stage |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades, locked limits and bump feed points |
| `runs/` | table and records of the runs |
| `tools/` | tool commands, synthesis script and versions |
