#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_list.py  Signal pin places of a DEF, for the floorplan
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    start = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    end = text.find("\nEND PINS", start.end()) if start else -1
    if not units or end < 0:
        sys.exit(f"{args.def_file}: no UNITS or no PINS section")
    unit = int(units.group(1))

    pins = []
    for statement in re.split(r";\s*\n", text[start.end():end]):
        if "USE SIGNAL" not in statement and "USE CLOCK" not in statement:
            continue
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", statement)
        if not name or len(shapes) != 1 or not place:
            sys.exit(f"{args.def_file}: pin not read as one shape placed N: {statement.strip()[:100]}")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(place.group(2)), int(place.group(3))
        box = [x + int(x0), y + int(y0), x + int(x1), y + int(y1)]
        pins.append(" ".join([name.group(1).replace(chr(92), ""), layer] + [f"{v / unit:.3f}" for v in box]))
    declared = int(start.group(1))
    if not pins:
        sys.exit(f"{args.def_file}: no signal pins")
    for line in pins:
        print(line)
    print(f"{len(pins)} signal pins of {declared} read", file=sys.stderr)


if __name__ == "__main__":
    main()
