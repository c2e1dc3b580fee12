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

Release 1.2 is **signed off at both grades** on the layout of commit
274c02b (run route_8). A clean checkout of that commit ran `make signoff`,
which rebuilt every stage from synthesis to GDS, once under each grade's
configuration, one after the other: SIGNOFF PASS for the 1.15 GHz grade (run signoff_5) and for
the 1.2 GHz grade (run signoff_1g2_3), with nothing pending. The
project's own scan shift, reset, SLVT and skew scripts passed on the same
final netlist, and the IR drop passes at each of the four bump-grid phases
at both grades (runs ir_phases_5 and ir_phases_1g2_3). The release runs
of both configurations are in the Release 1.2 section below. Later commits
change documents, records and scripts that only read the layout. The
figures in this file come from those runs.

Release 1.2 recovers the clock tree and the hold cells of Release 1.1 on the
same outline, netlist function and floorplan (runs tree_1 and route_5 to
route_8). The SRAM clocks have a branch of their own from the root, the
scan chains are ordered by clock leaf after the tree, and hold repair
mends only the ends under its margin with the smallest buffer. Skew fell
from 70.1 to 27.5 ps, the hold-repair cells from 6,829 to 2,054, and every
target of Release 1.1 still holds.

The clock tree of the core clock is drawn below over the floorplan, with
the trunk and the SRAM branch in orange (`make clock-picture`).

![Core clock tree: trunk, SRAM branch, tree buffers and clock gates](doc/clock_tree.png)

The map below gives the drop of every instance at the worst bump phase of
the 1.2 GHz grade, whose virus load is the larger (`make ir-map-all`; blue
is no drop, red the 2.4% limit).

![Static IR drop under the virus load at 1.2 GHz](doc/ir_map.png)

The placement density of the same layout, in 2.5 um bins with the macros
outlined, is below (`make doc-picture`).

![Placement density](doc/density.png)

The memory BIST over all twelve macros and the scan shift through all 16
chains pass on the final routed netlist: the sign-off's `gatesim` item
runs the bench's `bist` run on it from four starts, and the project's
`scan-shift` script shifts 128 bits through every chain (runs signoff_5
and signoff_1g2_3).

CI (`.ci/run`, which runs `make check`) passed in a fresh clone of commit
e836a6f with an empty `HOME` in 6 minutes 12 seconds, with no other run on
the machine. The flow changes of Release 1.2 lie after the placement that
CI runs.

RTL freeze is declared at commit a2f0a87, and the RTL is unchanged since.
The layouts of Releases 1.1 and 1.2 came from the flow alone, and the
design review's table of changes after freeze lists both.

Open items, none of which the sign-off command judges:

- One drawn mutant survives (the register bridge's `access_valid` without
  reset). No legal sequence at the ports tells it apart: the one case found
  moves by one core cycle the point at which a withdrawn register request is
  still carried out, which the interface leaves open. The verification plan
  lists the sequences tried.
- Power, IR drop and the paths into and out of the SRAMs are estimates,
  since the SRAM macros have typical views only and their power is the
  specification's estimate (3.5 mW each at 1.15 GHz, 3.65 mW at 1.2 GHz).
- The port paths keep 1,156 of the 2,054 hold-repair cells. An input's
  minimum delay counts from the reference register, and the timer gives
  no credit for the clock path that this register shares with the capture
  register, so the 5% derates on about 225 ps of insertion cost about 22 ps
  at SS. That cause was left as it is (run tree_1).
- The SRAM clocks sit 1.8 to 4.3 ps before the register mean at SS and 17.0
  to 18.8 ps at FF, near the window's late edge at SS, since their branch
  scales less with the corner than the register tree (run route_8).
- The DRC deck judged 205 of the die's 476 windows over four draws on
  this layout (runs signoff_5 and drc_seeds_2) and found no marker. The
  other 271 windows are unchecked, and the markers in 15 rules that stock
  blocks break too are counted, not judged.
- Nothing is pending: the project has no `signoff/pending` file.

## Targets

The table below gives each target of the specification and of the clock
tree and hold recovery with the measured result at each grade and the run
that gave it. Both grades are measured on the one layout of run route_8.
Timing and skew figures are the sign-off command's unless the project's
skew script is named.

| Target | Limit | 1.15 GHz grade | 1.2 GHz grade | Run |
|---|---|---|---|---|
| Core clock | 869.565 / 833.333 ps | setup +66.1 ps at SS | setup +29.9 ps at SS (at least +25 ps) | signoff_5, signoff_1g2_3 |
| Shift mode | 10 ns | setup +1,589 ps at SS | same | signoff_5, signoff_1g2_3 |
| Hold, SS and FF, both modes | at least +14.1 ps, the top's margin | +15.0 ps at FF, +19.2 ps at SS | same | signoff_5, signoff_1g2_3 |
| Clock skew | 45 ps (80 ps limit) | 27.5 ps | same | signoff_5, signoff_1g2_3 |
| Skew with the SRAM pins | 70 ps, no SRAM clock after the register mean | 24.1 ps at SS, 34.2 ps at FF; SRAM clocks 1.8 to 4.3 ps early at SS, 17.0 to 18.8 ps at FF | same | own skew script |
| Port register skew | 25 ps at SS (5% of the period) | 6.9 ps at SS in `func` (own script: 10.7 ps at FF) | same | signoff_5, signoff_1g2_3 |
| Correlation, estimate to extraction | 15 ps per register | 6.2 ps at SS, 5.8 ps at FF | same | `make tree-study` on signoff_5's parasitics |
| Clock slew | 60 ps | 38.7 ps at TT | same | signoff_5, signoff_1g2_3 |
| Clock power, virus load | at most Release 1.1's | 4.583 mW (4.627 mW) | 4.765 mW (4.811 mW) | `make clock-power`, signoff_5, signoff_1g2_3 |
| Hold-repair cells | 4,100 and 40% less area than 6,829 cells, 540.7 um2 | 2,054 cells, 149.9 um2 | same | `make tree-study`, route_8 |
| Port budgets | 305 / 390 / 480 / 2,500 ps | met | met | signoff_5, signoff_1g2_3 |
| Throughput, 3x3 stride 1 | 58 vectors / 64 cycles | 64.0 at window depths 1, 2 and 3 (also 64.0 at 8, 16, 32 channels) | same | bench runs, `make bench-depths` |
| Lane request to vector | 9 cycles | 6 cycles (assertion) | same | bench runs |
| Virus power | at most Release 1.1's (62.6 / 65.3 mW) | 62.0 mW (SRAMs 42.2 mW) | 64.7 mW (SRAMs 44.1 mW) | signoff_5, signoff_1g2_3 |
| IR drop per rail, virus load | 2.4% (3% at 1.25x) | 1.395% (9.76 mV, VSS) at the worst of four bump phases | 1.449% (10.1 mV, VSS) at the worst of four bump phases | ir_phases_5, ir_phases_1g2_3 |
| SLVT share | 25% of cells | 2.9% | same | own script, final netlist |
| Outline | 1.6:1, 50% start, at most 45,855 um2 | 270.864 x 169.290 um (45,854.6 um2), 49.99% | same | place_1, signoff_5 |
| Routing layers | M1-M7, one third of M7 free | M7 33.2% reserved (1,404 of 4,232 tracks, no wire in them), M8/M9 power only | same | signoff_5 (routing), floorplan check in CI |
| Scan | 16 balanced chains | 16 chains of 727-728 flops, ordered by clock leaf; shift simulation passes on the final netlist | same | signoff_5 (own script) |
| Memory BIST | all twelve macros | passes on the final netlist | same | signoff_5, signoff_1g2_3 (gatesim) |
| Cells | fewer than Release 1.1's 53,047 | 38,252 synthesized, 47,389 placed and routed | same | signoff_5 |
| DRC | no error beyond a stock block's | 0 in the 96 windows of each run; 205 of 476 windows over four draws | same | signoff_5, signoff_1g2_3, drc_seeds_2 |
| LVS | clean | clean (metal traced to cell pins, macros as LEF pins) | same | signoff_5, signoff_1g2_3 |

## Release 1.2

Release 1.2 is the layout of run route_8 (commit 274c02b), signed off at
both grades. The sign-off command's release runs, `signoff run
signoff/platte_agu.toml --release` and `signoff run
signoff/platte_agu_1g2.toml --release`, gave SIGNOFF PASS under both, 29
items passed each and the record's 52 figures equal, at commit b69eaa0
with nothing pending (run release_3).

Closed: every target above at both grades, SIGNOFF PASS under both
configurations, the BIST and scan simulations on the final netlist, and the
hand-off views with their read-back check. Open: the items listed under
Status, which the sign-off does not judge.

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

From a clean checkout, with `build/` a link to an empty folder outside it,
`make handoff` builds the views into `build/handoff/`: GDS, LEF abstract,
Liberty at SS and FF (each corner written in a session of its own; the arcs
serve both grades), the netlist, SPEF, the functional SDC of each grade
(`platte_agu_func.sdc` at 1.15 GHz, `platte_agu_func_1g2.sdc` at 1.2 GHz),
the shift SDC, and the drop map with the per-instance voltages at the worst
bump phase of each grade, with a SHA-256 manifest. It runs `make views`,
`make ir-map-all` and `checks/check_views.py`, which reads the views back as
the chip top would. An IR phase runs again only when what it reads has
changed. `doc/integration.rst` is the chip team's datasheet for the block,
and `tools/README.rst` gives the tools, their versions and the step each
one runs.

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
1 and 2, the flow through global placement with its floorplan checks,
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
| `make handoff` | the hand-off views, drop maps, read-back check and manifest in `build/handoff/` |
| `make own-checks-bad` | every own check on its bad input, which must fail |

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
