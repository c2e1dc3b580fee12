#!/usr/bin/env python3
# ------------------------------------------------------------------
# remove_group.py  Copy of a DEF without one spare group
# ------------------------------------------------------------------
# Drops the components spare_gNN_* and their pins in NETS, and the nets
# left without pins, and corrects both counts. Routing stays as it is;
# the spare check reads no wires.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--group", type=int, required=True)
    args = parser.parse_args()

    prefix = f"spare_g{args.group:02d}_"
    pin = re.compile(r"\(\s*" + prefix + r"\w+\s+\S+\s*\)\s*")
    with open(args.def_file) as handle:
        lines = handle.read().split("\n")

    out, counts, removed = [], {}, {"COMPONENTS": 0, "NETS": 0}
    part, statement = None, []
    for line in lines:
        words = line.split()
        if part is None and len(words) == 3 and words[0] in removed and words[2] == ";":
            part = words[0]
            counts[part] = len(out)
            out.append(line)
            continue
        if part and line.startswith(f"END {part}"):
            part = None
        if part is None:
            out.append(line)
            continue
        statement.append(line)
        if not re.search(r"(?<!\\);\s*$", line):
            continue
        text = "\n".join(statement)
        statement = []
        if part == "COMPONENTS" and re.match(r"\s*-\s+" + prefix, text):
            removed[part] += 1
            continue
        if part == "NETS" and pin.search(text):
            text = pin.sub("", text)
            if not re.search(r"\(\s*\S+\s+\S+\s*\)", re.split(r"\s\+\s", text, 1)[0]):
                removed[part] += 1
                continue
        out.append(text)

    if removed["COMPONENTS"] == 0 or statement or len(counts) != 2:
        sys.exit(f"remove_group.py: no group {args.group:02d} in {args.def_file}, or its sections are unreadable")
    for part, index in counts.items():
        number = int(out[index].split()[1]) - removed[part]
        out[index] = f"{part} {number} ;"
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"remove_group.py: {args.output} without group {args.group:02d}: "
          f"{removed['COMPONENTS']} components and {removed['NETS']} nets removed")


if __name__ == "__main__":
    main()
