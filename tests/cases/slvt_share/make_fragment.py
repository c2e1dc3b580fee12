#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_fragment.py  Netlist fragment with a chosen SLVT count
# ------------------------------------------------------------------

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--cells", type=int, default=100)
    parser.add_argument("--slvt", type=int, required=True)
    args = parser.parse_args()

    lines = ["module fragment (input a, output y);", " wire [%d:0] n;" % args.cells, " assign n[0] = a;"]
    for index in range(args.cells):
        flavour = "SL" if index < args.slvt else ("L" if index % 2 else "R")
        lines.append(f" INVx1_ASAP7_75t_{flavour} inverter_{index} (.A(n[{index}]), .Y(n[{index + 1}]));")
    lines.append(" TAPCELL_ASAP7_75t_R tap_0 ();")
    lines.append(f" assign y = n[{args.cells}];")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
