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

The design is **signed off**: the whole sign-off run gave SIGNOFF PASS on
the routed layout built at commit a2f0a87 (run signoff_2 in `runs/`), and
the project's own scan shift, reset, SLVT and skew scripts pass on the final
netlist. The IR drop passes at each of the four bump-grid phases (run
ir_phases), and the drop map of every instance at the worst phase is below
(`make ir-map`; blue is no drop, red the 2.4% limit).

![Static IR drop under the virus load](doc/ir_map.png)

A fresh clone rebuilt the same final DEF and netlist bit for bit with
`make views`, and CI (`make check`) passed on it in 9 minutes.

RTL freeze is declared at commit a2f0a87: from there on an RTL change needs
a reason from a report, a review or a failing test.

Open items, none of which the sign-off command judges:

- One drawn mutant survives (a register-bridge access strobe without
  reset). It only moves by one core cycle the phase at which a withdrawn
  register request is still carried out, which the interface leaves open.
- Hold at the fast corner has 4.9 ps of margin, on the fill-data path into
  the SRAM write-data pins, whose timing views are typical only.
- Power and IR figures are estimates, since the SRAM macros have typical
  views and their power is the customer's estimate of 3.5 mW each.

## Targets

The table below gives each target of the specification with the measured
result and the run that gave it. Sign-off figures are from run signoff_2,
except IR drop, which is from run ir_phases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.15 GHz (869.565 ps) | setup slack +20.9 ps at SS, both modes | signoff_2 |
| Hold, SS and FF | 0 ps, 8 ps uncertainty | +4.9 ps (FF) | signoff_2 |
| Clock skew | 80 ps | 42.0 ps (sign-off); 48.0 ps at SS with the SRAM clock pins (own script), every SRAM clock 0.5 to 25.8 ps early | signoff_2 |
| Port budgets | 305 / 390 / 480 / 2,500 ps | met; port register skew 21.3 ps | signoff_2 |
| Throughput, 3x3 stride 1 | 58 vectors / 64 cycles | 64.0 (also 64.0 at 8, 16, 32 channels) | signoff_2 (bench) |
| Lane request to vector | 9 cycles | 6 cycles (assertion) | signoff_2 (bench) |
| IR drop per rail, virus load | 2.4% (3% at 1.25x) | 1.53% (10.7 mV, VSS) at the worst of four bump phases | ir_phases |
| SLVT share | 25% of cells | 2.4% | own script, final netlist |
| Outline | 1.6:1, 50% start | 270.864 x 169.290 um, 49.99% | place_1 |
| Routing layers | M1-M7, one third of M7 free | M7 33.2% reserved, M8/M9 power only | signoff_2 |
| Scan | 16 balanced chains | 16 chains of 727-728 flops, shift simulation passes | own script |
| Cells | about 50,000 planned | 37,704 synthesized, 48,859 placed and routed | synth_depth, signoff_2 |
| DRC, LVS | no error beyond a stock block's | 0, 0 | signoff_2 |

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
and the tools listed in `tools/README.rst`. Build output goes to `build/`,
which should be a link to a folder outside the checkout.

The test command, which CI runs, is:

    make check

It runs the design, testbench and mutant checks of the sign-off command,
the flow through global placement with its floorplan checks, equivalence of
the placed netlist with the RTL, and the early sign-off of constraints and
taps. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs |
| `make model` | the protocol models of the conflict unit (outside CI) |
| `make place` | synthesis to detailed placement and its picture |
| `make views` | clock tree, routing, ECO, GDS and the hand-off views |
| `make signoff` | every stage, the whole sign-off and the own checks |
| `make ir-phases` | IR drop at each of the four bump-grid phases |
| `make own-checks-bad` | every own check on its bad input, which must fail |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, own checks, protocol models |
| `rtl/` | SystemVerilog RTL and the simulation models of the macro and clock gate |
| `tb/`, `model/`, `tests/` | testbench, reference model, test cases and unit tests |
| `models/` | Murphi models of the conflict unit |
| `constraints/`, `flow/` | constraints by mode and one script per flow stage |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `runs/` | table and records of the runs |
| `tools/` | tool commands, synthesis script and versions |
