#!/usr/bin/env python3
# ------------------------------------------------------------------
# move_pin.py  Copy of a DEF with one pin on another net
# ------------------------------------------------------------------
# Wires stay as they are, because the spare check reads only the pins
# of each net.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pin", nargs=2, metavar=("INSTANCE", "PIN"), required=True)
    parser.add_argument("--net", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = text.find("\nEND NETS", start.end()) if start else -1
    if end < 0:
        sys.exit(f"move_pin.py: no NETS section in {args.def_file}")
    nets = text[start.end():end]

    # Old net
    instance, pin = args.pin
    found = list(re.finditer(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*", nets))
    if len(found) != 1:
        sys.exit(f"move_pin.py: {instance} {pin} is on {len(found)} nets of {args.def_file}, not one")
    window = nets[max(0, found[0].start() - 1000000):found[0].start()]
    heads = re.findall(r"^\s*-\s+(\S+)", window, re.M)
    if not heads:
        sys.exit(f"move_pin.py: no net name before {instance} {pin} in {args.def_file}")
    old = heads[-1]
    if old == args.net:
        sys.exit(f"move_pin.py: {instance} {pin} is on {args.net} already")
    nets = nets[:found[0].start()] + nets[found[0].end():]

    # New net
    target = list(re.finditer(rf"^(\s*-\s+{re.escape(args.net)})(\s)", nets, re.M))
    if len(target) != 1:
        sys.exit(f"move_pin.py: {len(target)} nets named {args.net} in {args.def_file}")
    nets = nets[:target[0].end(1)] + f" ( {instance} {pin} )" + nets[target[0].end(1):]

    with open(args.output, "w") as handle:
        handle.write(text[:start.end()] + nets + text[end:])
    print(f"move_pin.py: {args.output}: {instance} {pin} moved from {old} to {args.net}")


if __name__ == "__main__":
    main()
