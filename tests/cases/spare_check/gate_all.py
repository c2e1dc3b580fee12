#!/usr/bin/env python3
# ------------------------------------------------------------------
# gate_all.py  Copy of a DEF with every spare flop behind one gate
# ------------------------------------------------------------------
# Moves the CLK pin of each spare flop spare_gNN_flopM onto the net of
# one spare clock gate, so that the last spare of every run, which
# feeds a design flop, is gated too. Routing stays as it is; the spare
# check reads no wires.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, help="net of the spare clock gate, e.g. spare_clock_00")
    args = parser.parse_args()

    pin = re.compile(r"\(\s*(spare_g\d+_flop\d+)\s+CLK\s*\)\s*")
    with open(args.def_file) as handle:
        text = handle.read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = text.find("\nEND NETS", start.end()) if start else -1
    if end < 0:
        sys.exit(f"{args.def_file}: no NETS section")
    statements = re.split(r"(?<=;)", text[start.end():end])

    moved, target = [], None
    for index, statement in enumerate(statements):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        if name.group(1) == args.net:
            target = index
            continue
        found = pin.findall(statement)
        if found:
            moved += found
            statements[index] = pin.sub("", statement)
    if target is None or not moved:
        sys.exit(f"{args.def_file}: no net {args.net}, or no spare flop clock pin")
    head, tail = re.split(r"(?=\s\+\s|;)", statements[target], 1)
    statements[target] = head + "".join(f" ( {flop} CLK )" for flop in moved) + tail
    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + "".join(statements) + text[end:])
    print(f"{len(moved)} spare flop clock pins moved onto {args.net}")


if __name__ == "__main__":
    main()
