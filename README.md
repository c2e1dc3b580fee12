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

Release 1.1 is **signed off at both grades** on the layout of commit
e807f72 (run route_4). Clean checkouts ran `make signoff`, which rebuilt
every stage from synthesis to GDS, once under each grade's configuration:
SIGNOFF PASS for the 1.15 GHz grade at commit e807f72 (run signoff_4) and
for the 1.2 GHz grade at commit 98b4687 (run signoff_1g2_2), which changes
only the grade's SRAM power addition and leaves the layout equal byte for
byte. The project's own scan shift, reset, SLVT and skew scripts passed on
the same final netlist, and the IR drop passes at each of the four bump-grid
phases at both grades (runs ir_phases_4 and ir_phases_1g2). The release
runs of both configurations are in the Release 1.1 section below. Later
commits change documents, records and make targets only, and none changes
the layout. The figures in this file come from those runs.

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
`scan-shift` script shifts 128 bits through every chain (runs signoff_4
and signoff_1g2_2).

CI (`make check`) passed in a fresh clone of commit fdd1299 in 15 minutes
4 seconds, with a whole sign-off running beside it.

RTL freeze is declared at commit a2f0a87, and the RTL is unchanged since.
The layout of Release 1.1 came from the flow alone (runs study_1g2
and route_4): every stage now reads the 1.2 GHz constraints, and hold
repair after the clock tree keeps the setup margin. The design review's
table of changes after freeze lists it.

Open items, none of which the sign-off command judges:

- One drawn mutant survives (the register bridge's `access_valid` without
  reset). No legal sequence at the ports tells it apart: the one case found
  moves by one core cycle the point at which a withdrawn register request is
  still carried out, which the interface leaves open. The verification plan
  lists the sequences tried.
- Power, IR drop and the paths into and out of the SRAMs are estimates,
  since the SRAM macros have typical views only and their power is the
  specification's estimate (3.5 mW each at 1.15 GHz, 3.65 mW at 1.2 GHz).
- Clock skew grew on this layout: 70.1 ps at sign-off against 42.7 ps in
  Release 1.0, and 71.7 ps with the SRAM clock pins (limit 80 ps). The port
  registers' skew is 40.7 ps against 41.7 ps at 1.2 GHz. The latest
  registers hang below a weak tree cell near the root (`clkbuf_1_0_0_clk`,
  `BUFx4f`), whose branch takes 79.7 ps to the next tree cell at SS on the
  routed parasitics. The tree builder put the latest register at 243 ps,
  the routed layout at 291 ps. Both limits are met, with little to spare.
- The DRC deck judged 205 of the die's 476 windows over four draws (run
  drc_seeds) and found no marker. The 69,281 markers in 15 rules
  that stock blocks break too are counted, not judged.
- Nothing is pending: the project has no `signoff/pending` file.

## Targets

The table below gives each target of the specification with the measured
result at each grade and the run that gave it. Both grades are measured on
the one layout of run route_4.

| Target | Limit | 1.15 GHz grade | 1.2 GHz grade | Run |
|---|---|---|---|---|
| Core clock | 869.565 / 833.333 ps | setup +65.1 ps at SS | setup +28.9 ps at SS | signoff_4, signoff_1g2_2 |
| Shift mode | 10 ns | setup +1,586 ps at SS | same | signoff_4, signoff_1g2_2 |
| Hold, SS and FF, both modes | 0 ps (12 ps routed ECO target) | +14.1 ps at FF, +23.7 ps at SS | same | signoff_4, signoff_1g2_2 |
| Clock skew | 80 ps, no SRAM clock after the register mean | 70.1 ps (sign-off); 71.7 ps at SS with the SRAM pins, every SRAM clock 5.1 to 27.2 ps early (1.0 to 24.1 ps at FF) | same | signoff_4 and own script |
| Port register skew | 5% of the period | 40.7 ps of 43.5 ps | 40.7 ps of 41.7 ps | signoff_4, signoff_1g2_2 |
| Port budgets | 305 / 390 / 480 / 2,500 ps | met | met | signoff_4, signoff_1g2_2 |
| Throughput, 3x3 stride 1 | 58 vectors / 64 cycles | 64.0 at window depths 1, 2 and 3 (also 64.0 at 8, 16, 32 channels) | same | bench runs, `make bench-depths` |
| Lane request to vector | 9 cycles | 6 cycles (assertion) | same | bench runs |
| Virus power | - | 62.6 mW (SRAMs 42.2 mW) | 65.3 mW (SRAMs 44.1 mW) | signoff_4, signoff_1g2_2 |
| IR drop per rail, virus load | 2.4% (3% at 1.25x) | 1.468% (10.3 mV, VSS) at the worst of four bump phases | 1.526% (10.7 mV, VSS) at the worst of four bump phases | ir_phases_4, ir_phases_1g2 |
| SLVT share | 25% of cells | 2.4% | same | own script, final netlist |
| Outline | 1.6:1, 50% start, at most 45,855 um2 | 270.864 x 169.290 um (45,854.6 um2), 49.99% | same | place_1, signoff_4 |
| Routing layers | M1-M7, one third of M7 free | M7 33.2% reserved (1,404 of 4,232 tracks, no wire in them), M8/M9 power only | same | signoff_4 (routing), floorplan check in CI |
| Scan | 16 balanced chains | 16 chains of 727-728 flops, shift simulation passes on the final netlist | same | signoff_4 (own script) |
| Memory BIST | all twelve macros | passes on the final netlist | same | signoff_4, signoff_1g2_2 (gatesim) |
| Cells | about 50,000 planned | 38,252 synthesized, 53,047 placed and routed | same | signoff_4 |
| DRC | no error beyond a stock block's | 0 in the 96 windows of each run; 205 of 476 windows over four draws | same | signoff_4, drc_seeds |
| LVS | clean | clean (metal traced to cell pins, macros as LEF pins) | same | signoff_4, signoff_1g2_2 |

## Release 1.1

Release 1.1 is the layout of run route_4, signed off at both grades. The
sign-off command's release runs, `signoff run signoff/platte_agu.toml
--release` and `signoff run signoff/platte_agu_1g2.toml --release`, gave
SIGNOFF PASS under both, 29 items passed each, at commit 36b3913 with
nothing pending (run release_2).

Closed: every target above at both grades, SIGNOFF PASS under both
configurations, the BIST and scan simulations on the final netlist, and the
hand-off views with their read-back check. Open: the items listed under
Status, which the sign-off does not judge.

Against Release 1.0 the layout has 1,984 more cells (472 more hold
buffers), 150 um2 more cell area, 0.2 mW more virus power at 1.15 GHz and
0.076 points less IR drop; skew rose from 42.7 to 70.1 ps and SLVT from
2.3 to 2.4% (runs route_4, signoff_4).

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
| `make doc-picture` | the layout and density pictures of `doc/` |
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
