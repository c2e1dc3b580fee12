#!/usr/bin/env python3
# ------------------------------------------------------------------
# strip_netlist.py  Netlist copy without physical cells or ports
# ------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[],
                        help="output port that becomes an internal wire")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"FAIL  strip_netlist: {error}")

    # Module header
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"FAIL  strip_netlist: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.drop_output:
        if name not in ports:
            sys.exit(f"FAIL  strip_netlist: {args.top} has no port {name}")
    kept = [port for port in ports if port not in args.drop_output]
    text = (text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):])

    # Port declarations become wires
    for name in args.drop_output:
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"FAIL  strip_netlist: no output declaration of {name}")

    # Cells without function
    lines = text.split("\n")
    kept_lines = [line for line in lines if not PHYSICAL.match(line)]
    removed = len(lines) - len(kept_lines)

    with open(args.output, "w") as handle:
        handle.write("\n".join(kept_lines))
    print(f"strip_netlist: {args.output}: {len(args.drop_output)} ports made wires, "
          f"{removed} physical cells removed")


if __name__ == "__main__":
    main()
