#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py  Threshold flavour shares of a netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z]\w*?)_ASAP7_75t_(SL|L|R)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Taps, fill and decaps hold no logic and leak next to nothing, so they
# would only dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, 0 to 1")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL  slvt-share  {error}")
        sys.exit(1)

    counts = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    for base, flavour, name in CELL.findall(text):
        if PHYSICAL.match(base):
            physical += 1
        else:
            counts[flavour] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL  slvt-share  no ASAP7 standard cells found in {args.netlist}")
        sys.exit(1)

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("SL", "L", "R"):
        print(f"{NAMES[flavour]:<8} {counts[flavour]:>8} {100 * counts[flavour] / cells:>6.1f}%")
    print(f"{'total':<8} {cells:>8}   ({physical} physical cells not counted)")

    share = counts["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}  slvt-share  {args.netlist}: SLVT {100 * share:.1f}% of {cells} cells, "
          f"limit {100 * args.limit:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
