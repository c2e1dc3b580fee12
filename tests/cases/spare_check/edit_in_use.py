#!/usr/bin/env python3
# ------------------------------------------------------------------
# edit_in_use.py  Copy of a spares-in-use list, one entry swapped
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("in_use")
    parser.add_argument("output")
    parser.add_argument("--drop", required=True, help="listed spare to leave out")
    parser.add_argument("--add", required=True, help="unused spare to list")
    args = parser.parse_args()

    with open(args.in_use) as handle:
        lines = handle.read().splitlines()
    names = [line.split("\t")[0] for line in lines]
    group = re.match(r"spare_g(\d+)_\w+$", args.add)
    if names.count(args.drop) != 1 or args.add in names or not group:
        sys.exit(f"edit_in_use.py: {args.drop} is not listed once in {args.in_use}, "
                 f"or {args.add} is listed or no spare name")

    kept = [line for line, name in zip(lines, names) if name != args.drop]
    kept.append(f"{args.add}\t{int(group.group(1))}\tlisted without any change of its wiring")
    with open(args.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"edit_in_use.py: {args.output}: {args.drop} left out, {args.add} added")


if __name__ == "__main__":
    main()
