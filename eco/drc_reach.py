#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_reach.py  Windows of the die that the change touches, and which
#               of them the sign-off's DRC draws judged
# ------------------------------------------------------------------
"""The sign-off's DRC deck judges a draw of the die's 28 x 17 windows in a
run. This script lists the windows that hold a wire or via that the
change added or removed (every routing element of a net that differs
between the start and the changed DEF, old and new) or a spare in use,
and counts those that the given DRC runs judged. The windows of a run are
found as flow/drc_windows.py finds them, from its window clips.

    drc_reach.py --start DEF --final DEF --spares TSV RUN_FOLDER [...]

Exits 1 on a DEF or list that it cannot read, or a run folder without
clips; it does not judge the count.
"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
from splice import Unusable, nets_section, statements  # noqa: E402
import drc_windows  # noqa: E402


def units_and_die(text, path):
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unusable(f"{path}: no UNITS or no two-point DIEAREA")
    return int(units.group(1)), [int(value) for value in die.groups()]


def elements(statement):
    routing = statement.partition("+ ROUTED")[2].rstrip().rstrip(";")
    return {text.strip() for text in re.split(r"\bNEW\b", routing) if text.strip()}


def element_box(text):
    """Bounding box of one routing element in DEF units"""
    xs, ys = [], []
    last = None
    for group in re.findall(r"\(([^)]*)\)", text):
        words = group.split()
        if len(words) in (2, 3):
            x = last[0] if words[0] == "*" else int(words[0])
            y = last[1] if words[1] == "*" else int(words[1])
            if x is None or y is None:
                raise Unusable(f"'*' with no point before it in: {text}")
            last = (x, y)
            xs.append(x)
            ys.append(y)
        elif len(words) == 4 and last is not None:
            continue  # RECT offsets around the last point
        else:
            raise Unusable(f"unparsed point ({group}) in: {text}")
    if not xs:
        raise Unusable(f"no point in: {text}")
    return min(xs), min(ys), max(xs), max(ys)


class Grid:
    def __init__(self, die):
        self.left, self.bottom, right, top = die
        self.step_x = (right - self.left) / drc_windows.COLUMNS
        self.step_y = (top - self.bottom) / drc_windows.ROWS

    def index(self, x, y):
        column = min(int((x - self.left) / self.step_x), drc_windows.COLUMNS - 1)
        row = min(int((y - self.bottom) / self.step_y), drc_windows.ROWS - 1)
        return max(column, 0), max(row, 0)

    def cover(self, box):
        first = self.index(box[0], box[1])
        last = self.index(box[2], box[3])
        return {(column, row) for column in range(first[0], last[0] + 1)
                for row in range(first[1], last[1] + 1)}


def spare_places(text, path, names):
    found = {}
    for name in names:
        match = re.search(r"^\s*- " + re.escape(name) + r"\s+\S+.*?\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          text, re.M)
        if not match:
            raise Unusable(f"{path}: no placed component {name}")
        found[name] = (int(match.group(1)), int(match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--spares", required=True, help="spares in use, first column the instance")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    old_text, new_text = open(args.start).read(), open(args.final).read()
    units, die = units_and_die(new_text, args.final)
    if units_and_die(old_text, args.start) != (units, die):
        raise Unusable("the two DEFs differ in units or die")
    grid = Grid(die)

    start, end = nets_section(old_text, args.start)
    old, _ = statements(old_text[start:end])
    start, end = nets_section(new_text, args.final)
    new, _ = statements(new_text[start:end])

    touched = set()
    nets = 0
    for name in sorted(set(old) | set(new)):
        before, after = elements(old.get(name, "")), elements(new.get(name, ""))
        changed = before ^ after
        if not changed:
            continue
        nets += 1
        for text in changed:
            touched |= grid.cover(element_box(text))

    with open(args.spares) as handle:
        names = [line.split("\t")[0] for line in handle
                 if line.strip() and not line.startswith("#") and not line.startswith("instance\t")]
    if not names:
        raise Unusable(f"{args.spares}: no spares")
    for x, y in spare_places(new_text, args.final, names).values():
        touched.add(grid.index(x, y))

    print(f"drc_reach: {nets} nets with changed wires and {len(names)} spares in use lie in "
          f"{len(touched)} of {drc_windows.COLUMNS * drc_windows.ROWS} windows")
    union = set()
    for folder in args.runs:
        judged, clips = drc_windows.windows(folder)
        hit = judged & touched
        union |= hit
        print(f"drc_reach: {folder}: {len(judged)} windows judged, {len(hit)} of them touched by the change")
    missed = sorted(touched - union)
    print(f"drc_reach: {len(union)} of the {len(touched)} touched windows judged by the runs given; "
          f"not judged (column, row): {' '.join(f'({c},{r})' for c, r in missed) or 'none'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unusable, OSError, ValueError) as error:
        print(f"drc_reach: {error}", file=sys.stderr)
        sys.exit(1)
