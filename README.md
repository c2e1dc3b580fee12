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

Release 1.5 is under way: the window-disable change of Release 1.4 now
stands in the RTL, bench, model, cases and reset check, and the default
configurations are `signoff/platte_agu.toml` and
`signoff/platte_agu_1g2.toml` again. No layout of Release 1.5 is signed
off yet. Every figure below is Release 1.4's (commit fc3c71a) or older, and
the metal-only change's scripts stay at that commit.

Release 1.4 makes the block's first functional change after the base
layers were frozen: a window-disable bit (`WINDOW_CONTROL` at 0x11) and
`ID` 0x50410101, by a change of the metal layers of Release 1.3 alone. Its
18 gates and flip-flop are spare cells, and no cell was added, removed,
resized or moved. The change touches M1 to M6 and V1 to V5, and V6 to M9
are as they were. A clean checkout of commit ad3f37b ran `make signoff`,
which rebuilt Release 1.3's final database byte for byte, applied the
change and ran the change's configuration, once for each grade: SIGNOFF
PASS for the 1.15 GHz grade (run signoff_eco_1) and for the 1.2 GHz grade
(run signoff_eco_1g2_1). The sign-off proved the changed netlist equal to
the resynthesized patched RTL with no point undecided, and ran the patched
bench on the RTL and both netlists. The project's own scan shift, reset,
SLVT and spare scripts passed on the changed netlist and DEF, and the IR
drop passes at each of the four bump-grid phases at both grades (run
ir_phases_eco). The figures in this file come from those runs.

**Release 1.4 is not signed off in full**, as Release 1.3 is not. The clock
tree is frozen, so the clock group of the power report stays at Release
1.3's 4.786 mW at 1.15 GHz (`make clock-power` on run signoff_eco_1) and
4.978 mW at 1.2 GHz, over Release 1.1's 4.627 and 4.811 mW. The two rows
stand in `signoff/pending` as before. Release 1.2 is the last release
signed off in full.

Release 1.3's final database, the start of the change, has these MD5 sums
in the clean checkout's build: final DEF ade35cc190d9e4ea995e725b1ced2ca9,
final netlist 3346795171a4121f0dce30ee5eef94db. The changed DEF is
b4918028eb52f09c0824323a948acd6d and its netlist
01762800b20a4785193f90b93fa6e5ec. Both equal the working build's.

The metal-only change of Release 1.4 is drawn below over the whole block,
and again over the region of the spares in use at a finer scale (`make
eco-picture`). Nets routed again are cyan and nets cut back are magenta,
with a magenta cross on every pin that a net lost. A red dot marks the spare
flip-flop in use, yellow dots the spare gates in use and dim green dots the
other spare groups. In the close view each group in use is labelled with the
roles of its spares in use, and a net that runs on across the macros leaves
the view at its edge.

![Metal-only change of Release 1.4 over the whole block](doc/eco_change.png)

![Spares in use and the changed wires around them](doc/eco_change_zoom.png)

The clock tree of the core clock is drawn below, with the trunk and the
SRAM branch in orange (`make clock-picture`).

![Core clock tree: trunk, SRAM branch, tree buffers and clock gates](doc/clock_tree.png)

The map below gives the drop of every instance at the worst bump phase of
the 1.2 GHz grade, whose virus load is the larger, on Release 1.4's changed
layout (`make ir-map-all` in the clean checkout of commit ab0f5bc, from run
ir_phases_eco; blue is no drop, red the 2.4% limit). Every phase's drop
equals Release 1.3's to the third decimal.

![Static IR drop under the virus load at 1.2 GHz](doc/ir_map.png)

The placement density of the same layout, in 2.5 um bins with the macros
outlined, is below (`make doc-picture`).

![Placement density](doc/density.png)

The memory BIST over all twelve macros and the scan shift through all 16
chains, which keep their order and length, pass on the changed netlist:
the sign-off's `gatesim` item runs the patched bench's `bist` run on it
from four starts, and the project's `scan-shift` script shifts 128 bits
through every chain (runs signoff_eco_1 and signoff_eco_1g2_1).

CI (`.ci/run`, which runs `make check`) passed in a fresh clone of commit
a626ee1 with an empty `HOME` in 8 minutes 51 seconds, alone on the
machine (and at commit 0dd1075 in 10 minutes 58 seconds). It runs the design, bench, mutant and coverage items under the
change's configuration, the bench under the 1.2 GHz grade's, the runs at
window depths 1 and 2, the flow to global placement with the spares and
their check (which it also sees fail with a group removed), equivalence at
global placement and the early sign-off.

RTL freeze is declared at commit a2f0a87, and the RTL is unchanged since.
The layouts of Releases 1.1 to 1.3 came from the flow alone. Release 1.4's
change to the RTL, model, bench and cases stands as patches in `eco/`,
which the build applies to a copy. The design review's table of changes
after freeze lists them.

Open items:

- The change routes new wires on M2 to M5, but the nets that it routes
  again lost their old wires up to M6, so M5, V5 and M6 are among the
  changed masks (specification section 16.4). Nine held nets that the
  router found in the way were routed again as well; run eco_3 names them.
- The equivalence check proves the changed netlist against the
  resynthesized patched RTL in full, but the RTL check rests 7 of 38,195
  compare points (rows of the descriptor queue) on random cycles, as for
  Release 1.3.
- Where a write of `WINDOW_CONTROL` lands against the grants comes from a
  build of the bench with a monitor inside the design, which is not
  committed. The committed bench sweeps the write over 24 cycles and checks
  every vector and the hit counts that the model predicts. A core reset
  during the write of the bit is not tested, and the exact `WINDOW_HITS`
  count across a change of the bit in traffic is only checked to stand still
  or to grow.
- A second draw of mutants (`--seed 2`) leaves two more survivors, in the
  descriptor queue and the step walker, in Release 1.3's design as well
  (run eco_bench).
- The spare check reads the DEF, which does not carry the mark against
  change that the flow gives the spares; it checks that they are fixed.
- The clock group misses Release 1.1's figure at both grades, as above.
  A spare clock gate with a tied enable cost the clock group only 2.8 uW,
  but the sign-off's timer carries the tied enable through the gate in both
  modes, so every scan input and output that a spare flop fed was
  unconstrained (run route_9). Hung on the core tree, the 122 spare flops
  cost the tree about 120 uW, since each stands apart and needs a wire of
  its own (run route_11). On the reg_clk tree their own cost fell to 30 uW,
  but the core tree came out 55 uW dearer (run route_12). The tree
  builder's answer to a small change of placement moves the clock group by
  more than the 44 uW of room.
- The spare lattice covers the bands, not the logic. Measured on this
  layout at 1.15 GHz (run spare_reach, specification section 15.5), every
  spare group has a functional cell within 20 um of its centre, so the
  clock power of isolated groups is 0 uW. All 122 spare flops cost
  304.3 uW: 169.6 uW of clock-pin internal power in the
  sequential group, and 134.7 uW of the clock group in pin charge
  (32.7 uW), wire that leads to them alone (63.0 uW) and the 13 tree
  buffers that clock only spare flops (39.0 uW). These are the first
  figures that a later release with new base layers would change.
- One drawn mutant survives (the register bridge's `access_valid` without
  reset). No legal sequence at the ports tells it apart: the one case found
  moves by one core cycle the point at which a withdrawn register request is
  still carried out, which the interface leaves open. The verification plan
  lists the sequences tried.
- Power, IR drop and the paths into and out of the SRAMs are estimates,
  since the SRAM macros have typical views only and their power is the
  specification's estimate (3.5 mW each at 1.15 GHz, 3.65 mW at 1.2 GHz).
- The port paths keep 1,389 of the 2,468 hold-repair cells. An input's
  minimum delay counts from the reference register, and the timer gives
  no credit for the clock path that this register shares with the capture
  register, so the 5% derates on the insertion cost about 22 ps at SS, as
  run tree_1 measured on Release 1.1.
- The SRAM clocks sit 11.3 to 16.4 ps before the register mean at SS and
  21.2 to 26.0 ps at FF, up to 6 ps earlier than the flow's window, since
  the tree with the spare flops came out later than the SRAM branch (run
  route_11). No SRAM clock is after the mean.
- The correlation between the tree stage's estimate and the sign-off's
  extraction is 13.8 ps at SS, near its 15 ps limit: one way of activation
  bank 3 came out 14 ps later routed than estimated (run route_11).
- The worst setup path at 1.2 GHz is still a skew path into the step
  walker, 38 ps of skew against it (run signoff_1g2_4).
- The DRC deck judges 96 of the die's 476 windows in a run. Seven draws on
  the changed layout (the default and seeds 1 to 6, run drc_seeds_eco)
  judged 245 windows and found no marker. The change touches 33 windows,
  of which 23 were judged; the other 10, 8 of them in the macro band where
  the moved core reset net runs up a channel, were never drawn (`make
  eco-drc-reach`). The markers in the rules that stock blocks break too are
  counted, not judged.

## Targets

The table below gives each target of the specification, of the clock tree
and hold recovery, of the spare plan and of the metal-only change, with the
measured result at each grade and the run that gave it. Both grades are
measured on the one changed layout of run eco_3. Timing and skew figures
are the sign-off command's unless the project's skew script is named, which
runs on Release 1.3's layout, whose clock tree the change keeps. Spares are
counted apart.

| Target | Limit | 1.15 GHz grade | 1.2 GHz grade | Run |
|---|---|---|---|---|
| Core clock | 869.565 / 833.333 ps | setup +64.9 ps at SS | setup +28.7 ps at SS (at least +25 ps) | signoff_eco_1, signoff_eco_1g2_1 |
| Shift mode | 10 ns | setup +1,598 ps at SS | same | signoff_eco_1, signoff_eco_1g2_1 |
| Hold, SS and FF, both modes | at least +14.1 ps, the top's margin | +14.9 ps at FF, +27.2 ps at SS | same | signoff_eco_1, signoff_eco_1g2_1 |
| Clock skew | 45 ps (80 ps limit) | 35.2 ps | same | signoff_eco_1, signoff_eco_1g2_1 |
| Skew with the SRAM pins | 70 ps, no SRAM clock after the register mean | 37.8 ps at SS, 48.4 ps at FF; SRAM clocks 11.3 to 16.4 ps early at SS, 21.2 to 26.0 ps at FF | same | own skew script |
| Port register skew | 25 ps at SS | 10.4 ps at SS in `func` (own script); 22.5 ps over every mode and corner | same | signoff_eco_1, signoff_eco_1g2_1 |
| Correlation, estimate to extraction | 15 ps per register | 13.8 ps at SS, 12.9 ps at FF | same | `make tree-study` on signoff_6's parasitics |
| Clock slew | 60 ps | 35.4 ps at TT | same | signoff_eco_1, signoff_eco_1g2_1 |
| Clock group, virus load | at most Release 1.1's (4.627 / 4.811 mW) | **4.786 mW, missed** (frozen tree) | **4.978 mW, missed** (Release 1.3's, frozen tree) | `make clock-power`, signoff_eco_1, signoff_6, signoff_1g2_4 |
| Hold-repair cells | 4,100 and at most 60% of Release 1.1's 540.7 um2 | 2,468 cells, 180.0 um2 | same | `make tree-study`, route_11 |
| Port budgets | 305 / 390 / 480 / 2,500 ps | met | met | signoff_eco_1, signoff_eco_1g2_1 |
| Throughput, 3x3 stride 1 | 58 vectors / 64 cycles | 64.0 at window depths 1, 2 and 3 (also 64.0 at 8, 16, 32 channels); 64.0 with `window_disable` at 1 (no target) | same | bench runs, `make bench-depths`, signoff_eco_1 |
| Lane request to vector | 9 cycles | 6 cycles (assertion) | same | bench runs |
| Virus power | within 0.1 mW of Release 1.3's 62.5 / 65.2 mW | 62.489 mW (62.488 in Release 1.3) | 65.167 mW (65.166) | signoff_eco_1, signoff_eco_1g2_1 |
| IR drop per rail, virus load | 2.4% (3% at 1.25x) | 1.397% (9.78 mV, VSS) at the worst of four bump phases | 1.452% (10.2 mV, VSS) at the worst of four bump phases | ir_phases_eco |
| SLVT share | 25% of cells | 4.1% | same | own script, final netlist |
| Outline | 1.6:1, 50% start, at most 45,855 um2 | 270.864 x 169.290 um (45,854.6 um2), 49.99% | same | place_1, signoff_6 |
| Routing layers | M1-M7, one third of M7 free | M7 33.2% reserved (1,404 of 4,232 tracks, no wire in them), M8/M9 power only | same | signoff_6 (routing), floorplan check |
| Scan | 16 balanced chains, order and length kept by the change | 16 chains of 734-735 flops with the 122 spare flops, as in Release 1.3; shift simulation passes on the changed netlist | same | signoff_eco_1 (own script) |
| Memory BIST | all twelve macros | passes on the changed netlist | same | signoff_eco_1, signoff_eco_1g2_1 (gatesim) |
| Design size, spares apart | within 2% of Release 1.2's 47,389 cells and 7,731.5 um2 | 48,166 cells (+1.64%), 7,810.0 um2 (+1.02%) | same | spare check, signoff_6 |
| Spare mix | two scan flops, two inverters, two buffers, NAND2, NOR2, AND-OR, OR-AND, 2:1 select, XOR2 or XNOR2 | 61 of 61 groups complete, as planned | same | spare check, signoff_6 |
| Spare spread | a complete group within 20 um of every functional cell | worst 18.55 um | same | spare check, signoff_6 |
| Spare area | 1% to 2% of 7,731.5 um2 (77.3 to 154.6 um2) | 106.7 um2 | same | spare check, signoff_6 |
| Entries for the spares | none unless a check asks | none | none | signoff_6, signoff_1g2_4 |
| DRC | no error beyond a stock block's | 0 in the 96 windows of each run; 0 in 245 windows over seven draws, 23 of the change's 33 windows among them | same | signoff_eco_1, signoff_eco_1g2_1, drc_seeds_eco |
| LVS | clean | clean (metal traced to cell pins, macros as LEF pins) | same | signoff_eco_1, signoff_eco_1g2_1 |
| Change: equivalence | the resynthesized patched RTL, no point undecided | proved | proved | signoff_eco_1, signoff_eco_1g2_1 (equiv) |
| Change: frozen base layers | no cell added, removed, resized or moved; ports, clock tree, base layers, pins, pin order, outline kept; V6 to M9 unchanged | met (0, 0, 0, 0) | met | signoff_eco_1, signoff_eco_1g2_1 (frozen, goals) |
| Change: nets routed again | at most 86, twice the 43 nets connected or disconnected | 52 | 52 | signoff_eco_1, signoff_eco_1g2_1 |
| Change: layers | M1 to M6 at most | M1 to M6, V1 to V5 (new wires on M2 to M4) | same | eco_3 |
| Change: spares in use | spares of the plan only, the rest tied, fixed and marked | 18 in use, the other 836 tied and fixed | same | spare check, signoff_eco_1 |
| Antennas | - | not judged: the kit has no antenna rules | same | signoff_eco_1 |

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
scan chains. The picture below shows the groups over the floorplan (`make
spare-picture`).

![Spare groups over the floorplan](doc/spares.png)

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
1 and 2, the flow through global placement with its floorplan and spare checks,
equivalence of the placed netlist with the RTL, and the early sign-off of
constraints and taps under the 1.2 GHz grade, which drives the flow. Other
targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs |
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
| `make spare-check` | the spares of a DEF (`SPARE_DEF`, the final one by default): mix, ties, spread, area and the design's size; `SPARE_LIST` writes the spare list. After a metal-only change, `SPARE_IN_USE` names the list of spares brought into use (`build/eco/spares_in_use.tsv`), whose connections are then listed and judged apart from the tied spares; `make spare-check-in-use-bad` sees the check fail on a list without one of them and on a DEF with an unused spare wired to a design net |
| `make eco-picture` | the metal-only change in `doc/eco_change.png` and the region of the spares in use in `doc/eco_change_zoom.png`, from the changed DEF and the lists under `build/eco`; `make eco-picture-bad` sees it fail on lists that name a spare, a changed net and a cut-back net that the DEF lacks, and a spare in use that the DEF leaves tied |
| `make spare-reach` | the spare groups with no functional cell within 20 um, and the spare flops' clock power under a whole sign-off run's virus activity (`POWER_RUN`, `SPARE_DEF`), in `build/checks/spare_reach/`; `make spare-reach-bad` sees it fail on a DEF without a group and a SPEF without a spare clock net |
| `make spare-sites` | writes the spare groups' centres again with their generator (about five minutes) |
| `make handoff` | the hand-off views, drop maps, read-back check and manifest in `build/handoff/` |
| `make own-checks-bad` | every own check on its bad input, which must fail |
| `make eco-own-checks-bad` | the checks of the metal-only change on their bad inputs, which must fail: `spare-check-in-use-bad`, `eco-picture-bad` and `eco-drc-reach-bad`; they need the routed change, so CI does not run them |
| `make eco-drc-reach` | the windows of the die that the change's wires and spares touch, and how many of them the sign-off's DRC runs named in `DRC_RUNS` judged (`eco/drc_reach.py`, with `flow/drc_windows.py`'s windows) |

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
