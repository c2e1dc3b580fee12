# Platte-AGU

Platte-AGU is the implicit-GEMM address engine and operand buffer of one
matrix core of a training accelerator. It takes 256-bit tile descriptors,
walks output pixels, filter taps and channel groups, and feeds a 64x32 BF16
weight-stationary array with one 1,024-bit activation vector and one 512-bit
filter vector per cycle, under credit, without expanding convolutions in
memory. Eight activation banks hold a 32 KB tile behind reuse windows and an
8x8 crossbar, and four filter banks hold a 256-row weight ring. It is one
flat block, `platte_agu`, in ASAP7 at 1.15 GHz with twelve
`fakeram_256x128` macros, laid out to GDS.

![Routed layout](doc/layout.png)

## Status

The design is **signed off** at commit 209154b: a clean checkout ran
`make signoff`, which rebuilt every stage from synthesis to GDS, and the
whole sign-off gave SIGNOFF PASS (run signoff_3 in `runs/`). The project's
own scan shift, reset, SLVT and skew scripts passed on the same final
netlist, and the IR drop passes at each of the four bump-grid phases (run
ir_phases_3). Later commits change documents only. The drop map of every
instance at the worst phase is below (`make ir-map`; blue is no drop, red
the 2.4% limit).

![Static IR drop under the virus load](doc/ir_map.png)

The memory BIST over all twelve macros and the scan shift through all 16
chains pass on the final routed netlist: the sign-off's `gatesim` item
runs the bench's `bist` run on it from four starts, and the project's
`scan-shift` script shifts 128 bits through every chain (both in run
signoff_3).

CI (`make check`) passed in a fresh clone of commit 140d7cf in 7 minutes
35 seconds.

RTL freeze is declared at commit a2f0a87, and the outline frozen with it is
a goal of the locked limits. Routed hold was brought back to the 10 ps that
the flow keeps after the clock tree (run route_3): the routed stages now
extract parasitics as the sign-off does, and the ECO retunes late SRAM
clocks and repairs hold to 12 ps.

Open items, none of which the sign-off command judges:

- One drawn mutant survives (the register bridge's `access_valid` without
  reset). No legal sequence at the ports tells it apart: the one case found
  moves by one core cycle the point at which a withdrawn register request is
  still carried out, which the interface leaves open. The verification plan
  lists the sequences tried.
- Power, IR drop and the paths into and out of the SRAMs are estimates,
  since the SRAM macros have typical views only and their power is the
  specification's estimate of 3.5 mW each.
- The DRC deck judged 96 of the die's 476 windows and left 67,279 markers
  in 13 rules that stock blocks break too unjudged, as its report says.
- Nothing is pending: the project has no `signoff/pending` file.

## Targets

The table below gives each target of the specification with the measured
result and the run that gave it. Sign-off figures are from run signoff_3
(commit 209154b), IR drop from run ir_phases_3 on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.15 GHz (869.565 ps) | setup slack +21.5 ps at SS, both modes | signoff_3 |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +13.5 ps at FF, +23.8 ps at SS, both modes | signoff_3 |
| Clock skew | 80 ps | 42.7 ps (sign-off); 45.6 ps at SS with the SRAM clock pins (own script), every SRAM clock 1.8 to 26.0 ps early | signoff_3 |
| Port budgets | 305 / 390 / 480 / 2,500 ps | met; port register skew 21.6 ps | signoff_3 |
| Throughput, 3x3 stride 1 | 58 vectors / 64 cycles | 64.0 at window depths 1, 2 and 3 (also 64.0 at 8, 16, 32 channels) | signoff_3 (bench), `make bench-depths` |
| Lane request to vector | 9 cycles | 6 cycles (assertion) | signoff_3 (bench) |
| IR drop per rail, virus load | 2.4% (3% at 1.25x) | 1.544% (10.8 mV, VSS) at the worst of four bump phases | ir_phases_3 |
| SLVT share | 25% of cells | 2.3% | own script, final netlist |
| Outline | 1.6:1, 50% start, at most 45,855 um2 | 270.864 x 169.290 um (45,854.6 um2), 49.99% | place_1, signoff_3 |
| Routing layers | M1-M7, one third of M7 free | M7 33.2% reserved, M8/M9 power only | signoff_3 |
| Scan | 16 balanced chains | 16 chains of 727-728 flops, shift simulation passes on the final netlist | signoff_3 (own script) |
| Memory BIST | all twelve macros | passes on the final netlist | signoff_3 (gatesim) |
| Cells | about 50,000 planned | 37,704 synthesized, 51,063 placed and routed | synth_depth, signoff_3 |
| DRC | no error beyond a stock block's | 0 in the 96 of 476 windows checked; 67,279 markers in 13 stock rules counted, not judged | signoff_3 |
| LVS | clean | clean (metal traced to cell pins, macros as LEF pins) | signoff_3 |

## Release 1.0

Release 1.0 is the layout of run signoff_3. The sign-off command's release
run (`signoff run signoff/platte_agu.toml --release`) gave SIGNOFF PASS on
it at commit 21a2464 with nothing pending (run release_1), so the release is
signed off. Later commits change documents only.

Closed: every target above, SIGNOFF PASS at commit 209154b, the BIST and
scan simulations on the final netlist, and the hand-off views with their
read-back check. Open: the items listed under Status, which the sign-off
does not judge.

From a clean checkout, with `build/` a link to an empty folder outside it,
`make handoff` builds the views into `build/handoff/`: GDS, LEF abstract,
Liberty at SS and FF (each corner written in a session of its own), the
netlist, SPEF, SDC for `func` and `shift`, and the drop map with the
per-instance voltages at the worst bump phase, with a SHA-256 manifest. It
runs `make views`, `make ir-map` and `checks/check_views.py`, which reads
the views back as the chip top would. `doc/integration.rst` is the chip
team's datasheet for the block, and `tools/README.rst` gives the tools, their
versions and the step each one runs.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed in `tools/README.rst`. Build output goes to `build/`,
which should be a link to a folder outside the checkout.

The test command, which CI runs, is:

    make check

It runs the design, testbench and mutant checks of the sign-off command,
the throughput runs at window depths 1 and 2, the flow through global
placement with its floorplan checks, equivalence of the placed netlist with
the RTL, and the early sign-off of constraints and taps. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs |
| `make bench-depths` | five runs at window depths 1 and 2, and the conv3x3 figure at each depth |
| `make model` | the protocol models of the conflict unit (outside CI) |
| `make place` | synthesis to detailed placement and its picture |
| `make views` | clock tree, routing, ECO, GDS and the hand-off views |
| `make signoff` | every stage, the whole sign-off and the own checks |
| `make ir-phases` | IR drop at each of the four bump-grid phases (`-j2` runs two at a time) |
| `make handoff` | the hand-off views, drop map, read-back check and manifest in `build/handoff/` |
| `make own-checks-bad` | every own check on its bad input, which must fail |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan, own checks, protocol models |
| `rtl/` | SystemVerilog RTL and the simulation models of the macro and clock gate |
| `tb/`, `model/`, `tests/` | testbench, reference model, test cases and unit tests |
| `models/` | Murphi models of the conflict unit |
| `constraints/`, `flow/` | constraints by mode and one script per flow stage |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `runs/` | table and records of the runs |
| `tools/` | tool commands, synthesis script and versions |
