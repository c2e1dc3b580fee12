#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_chain.py  Netlist copy with a broken scan chain
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks"))
from scan_chains import INSTANCE, Netlist, clean  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--position", type=int, default=300, help="flop of each chain, from scan_in")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--swap", type=int, nargs=2, metavar="CHAIN",
                       help="two chains of equal length exchange their tails")
    group.add_argument("--cut", type=int, metavar="CHAIN", help="one scan input left open")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = args.swap if args.swap else [args.cut]
    flops = []
    for chain in chains:
        order = netlist.trace(chain)[0]
        if args.position >= len(order):
            sys.exit(f"break_chain: chain {chain} has only {len(order)} flops")
        flops.append(order[args.position])
    scan_inputs = [netlist.cells[name][1]["SI"] for name in flops]
    if args.swap:
        changes = {flops[0]: scan_inputs[1], flops[1]: scan_inputs[0]}
    else:
        changes = {flops[0]: ""}

    with open(args.netlist) as handle:
        text = handle.read()
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        name = clean(match.group(2))
        if name not in changes:
            continue
        body = match.group(3)
        net = changes[name]
        if re.search(r"[^\w\[\]]", net):
            net = "\\" + net + " "
        body = re.sub(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".SI({net})", body)
        pieces.append(text[last:match.start(3)])
        pieces.append(body)
        last = match.end(3)
    pieces.append(text[last:])

    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    for name in flops:
        print(f"break_chain: {name}: scan input {'from ' + changes[name] if changes[name] else 'open'}")


if __name__ == "__main__":
    main()
